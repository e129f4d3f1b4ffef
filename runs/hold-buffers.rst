Hold buffers against release 1.4 (nohold-..., order-w4-...)
===========================================================

Release 2.0's 1080p50 layout holds 699 hold buffers (6,109 um2) against the 502 (4,099 um2) of
release 1.4's metal-only layout (run record Release 2.0: first layout of both grades, section Area
against release 1.4). The derivative's first layouts (runs *w4-p50-1* and *w4-p60-1*) hold 91
(715 um2) and 17 (147 um2), so the growth did not carry over to the four-SRAM window. This record
traces where the hold buffers of each layout come from and why release 2.0's grew. The figures come
from the generated tables Standard-cell area of level venc2_w4 and of level venc2_w4_p60, from those
of levels venc_metal, venc2 and venc2_p60, and from the runs below.

Runs
----

Every layout was rebuilt in one build folder from commit ``0073708``. Release 2.0's two layouts came
out with the DEF keys of runs *v2-p50-1* and *v2-p60-1*, and the derivative's with the cells of runs
*w4-p50-1* and *w4-p60-1*. Release 1.4's first level (release
1.2's layout, on which the later levels change no hold buffer) was built with ``make final`` in a
copy of commit ``a15a7f0`` (run *hold-1.4*). Its DEF key equals the release table's, and its 502
hold buffers are those of the metal-only layout.

The *nohold* runs repeat the clock tree and global route stages of each layout in a scratch folder,
from the level's own placement, with ``HOLD_SLACK_MARGIN`` at -10 ns, so that neither stage adds a
hold buffer. Each was then timed at the fast corner with the flow constraints on its global route.
The tree is built before any repair, so these trees equal those of the real layouts. The stage of
each hold buffer comes from the names present in each stage's database, and its class from the
rules of ``make area-breakdown``.

Where the buffers come from
---------------------------

.. table:: Hold buffers by the stage that added them, cells (area in um2)

   ================  ==========  ============  ============  ===============
   Layout            Placement   Clock trees   Global route  Total
   ================  ==========  ============  ============  ===============
   Release 1.4       36          200           266           502 (4,099)
   Release 2.0       12          114           573           699 (6,109)
   2.0, 1080p60      8           70            33            111 (918)
   ``venc2_w4``      4           23            64            91 (715)
   ``venc2_w4_p60``  3           9             5             17 (147)
   ================  ==========  ============  ============  ===============

Release 1.4 lost two of its placement buffers in later repair. The placement hook asks for setup
repair only, but the router's setup repair also pads hold there, under ideal clocks, mostly at SRAM
inputs that the early SRAM branch later relieves. The clock tree stage repairs on estimated wires
with the 0.1 ns margin. The global route stage repairs what its own wires show. Release 2.0's
growth is all in the last stage: 573 buffers for 294 endpoints, where release 1.4 needed 266.

.. table:: Endpoints under the 0.1 ns margin on the global route with no hold repair, fast corner (runs *nohold-...*)

   ==================  ============  ============  ============  ============  ================
   Class               Release 1.4   Release 2.0   2.0, 1080p60  ``venc2_w4``  ``venc2_w4_p60``
   ==================  ============  ============  ============  ============  ================
   Scan shift          78 / 0.79     220 / 7.34    18 / 0.65     44 / 0.72     7 / 0.12
   SRAM input          18 / 0.58     37 / 2.01     9 / 0.10      1 / 0.01      1 / 0.00
   SRAM BIST input     1 / 0.04      36 / 1.08     0             1 / 0.01      0
   Register input      2 / 0.04      34 / 0.76     1 / 0.01      4 / 0.04      0
   Output port         28 / 0.16     0             0             28 / 0.31     0
   Worst hold slack    +0.023 ns     -0.004 ns     +0.040 ns     +0.029 ns     +0.049 ns
   ==================  ============  ============  ============  ============  ================

Each entry gives the endpoints and the sum of their shortfalls from 0.1 ns, in ns. Release 2.0 falls
short by 11.2 ns in all, release 1.4 by 1.6 ns.

Scan shift
----------

Every scan link that falls under the margin, in every layout, joins two flops behind different clock
gates. Stitching by location makes such a link wherever a chain's strip passes from one unit into
another: 1,070 of 8,520 links in release 1.4, 968 of 8,049 in release 2.0 and 875 of 7,710 in
``venc2_w4``. The failing links are short (28 um on average in release 2.0, 25 um in release 1.4),
so the chain's path on the die is not at fault. The two clock paths part within about 0.2 ns of the
port, so about 0.85 ns of each is not shared, and the 5% derates on that part cost 0.088 ns of hold
slack in both releases.

What grew is the skew between the gated trees on the global route. There the window, code and FIFO
trees of release 2.0 reach their flops 0.060, 0.060 and 0.051 ns after the mean register arrival of
1.028 ns, and the DCT and pixel trees 0.012 and 0.017 ns before it: a spread of 0.077 ns, against
0.039 ns in release 1.4 and 0.030 ns in ``venc2_w4``. On the clock tree stage's own estimate the
same trees of release 2.0 lay within 0.033 ns, so that stage's repair saw nothing at these links.
Between the two stages the window tree got 0.046 ns later inside its own levels, the code tree 0.034
ns and the FIFO tree 0.022 ns, while the trees at the west end got about 0.03 ns earlier. Of the 218
failing links of release 2.0, 151 capture in the window tree (from the rate controller 45, the
quantizer 34, the DCT 22, the pixel input 22) and 57 in the code tree.

The 1080p60 grade of release 2.0 has the same floorplan and the same spread (0.080 ns), but its
register tree of fewer, stronger stages leaves only 0.65 ns unshared (0.068 ns of derate), and 18
of its links fell under the margin.

SRAM and BIST inputs
--------------------

Release 2.0's 75 hold buffers at the table SRAMs' ``A_DIN`` delay the quantizer's registers into
``u_sram_qt``, and its 74 at BIST inputs delay the BIST address copies, mostly into ``u_sram_qt``,
``u_sram_fifo_lo`` and the window SRAMs ``a2`` and ``b2`` (33 of 36 endpoints), which stand at x
1,705 to 1,805 um. On the global route the SRAM branch to the tables, both FIFOs and the window
SRAMs ``a2``, ``a3``, ``b2`` and ``b3``, from x 1,705 um east, arrives 0.023 to 0.072 ns later than
on the clock tree stage's estimate (``u_sram_qt`` +0.072 ns), while the register trees that launch
into them arrive about 0.03 ns earlier. In release 1.4 and in the derivative every SRAM's clock
arrives 0.006 to 0.064 ns earlier on the global route, as the registers' do.

The branch's nets east of the channel take detours on the global route, for example::

   clknet_7_3__f_sram_clock    box  691 um   routed 1,051 um
   clknet_7_10__f_sram_clock   box  698 um   routed   994 um
   clknet_7_9__f_sram_clock    box  583 um   routed   763 um
   clknet_leaf_14_sram_clock   box  533 um   routed   756 um

That part of the band lies between the abutted table group (y 710 um) and the FIFOs (y 283 um),
which release 2.0 placed there, and release 2.0's global route is fuller: 26.0% of the resources
against 23.8%, its tightest gcell at 112% at x 3,082, y 720 um against 98%, and 16 edges of overflow
after the first route against 1. The window, code and FIFO trees run through the same region.

Register inputs and the classes that shrank
-------------------------------------------

Release 2.0's register-input buffers are mostly the DCT's outputs into the window's input registers
(25 of 34 endpoints), captured in the late window tree. Release 1.4 needed 94 buffers at the window
SRAMs' ``A_DIN`` and ``A_BM``, most of them added at placement and at the clock tree stage. On that
stage's estimate its window SRAMs were clocked 0.68 to 0.76 ns after the port, later than release
2.0's (0.66 to 0.72 ns), and the global route then brought them up to 0.064 ns earlier. The
output-port class follows the output registers' arrival against the port budgets' reference
register, described with the trial below.

The hold margin is 0.1 ns in both releases, and the tie groups of 16 hold no timed path, so neither
moved the count. Release 2.0's repair also put more buffers in series: 214 of its 495 delayed pins
sit behind two to four buffers, against 73 of 554 in release 1.4, since its shortfalls are larger.

The derivative
--------------

The single-row floorplan leaves no such region. On the global route every SRAM of ``venc2_w4``
arrives 0.025 to 0.056 ns earlier than on the clock tree estimate and every gated tree within 0.03
ns of the others, with the window tree latest at +0.032 ns. Its tree leaves 0.65 to 0.69 ns of the
failing links' paths unshared. What remains is 67 scan buffers (494 um2), from links between gated
trees under the derate, 14 at SRAM inputs (142 um2, three of them from placement), 7 at register
inputs and 3 at BIST inputs.

A scan link between two gated trees is the one cause here that a flow change can remove, by ordering
each chain's core flops by clock gate after stitching. The trial (commit ``8b6f6e9``) added a hook
of the derivative's own, ``flow/w4/scan_stitch.tcl``, and one setting in its configuration. The
common stitching script and the base levels were untouched. Each chain keeps its members, its clock
domains, its lockup latch and its last flop, and visits its gates in the order that the location
stitching first reached them. The links between gates fell from 873 to 35 and the chains' length
from 277.0 to 275.6 mm at global placement. In the second trial both grades passed the scan shift
simulation through all eight chains, the placed and routed floorplan checks and sign-off's slack,
electrical and clock checks.

The first trial layout of the 1080p60 grade (*order-w4-p60-1*) failed sign-off's electrical check,
because the clock tree stage's setup repair removed the port buffer of ``pix_tvalid``. The
derivative's placement hook holds only the buffers that it inserts itself, and placement had kept
that one. The second trial held every port buffer as well.

.. table:: Chains ordered by clock gate against the first layout

   ==================================  ============  ================  ============  ================
   Figure                              *w4-p50-1*    *order-w4-p50-2*  *w4-p60-1*    *order-w4-p60-2*
   ==================================  ============  ================  ============  ================
   Hold buffers                        91 (715)      84 (675)          17 (147)      48 (450)
   Of these, scan shift                67 (494)      2 (22)            13 (94)       2 (29)
   Of these, output port ``bs_tdata``  0             50 (363)          0             36 (261)
   Of these, register input            7 (51)        22 (160)          0             0
   Of these, SRAM and BIST inputs      17 (171)      10 (130)          4 (53)        10 (159)
   Cells, spares included (um2)        919,654       917,181           922,147       921,575
   Routed utilization without spares   55.7%         55.5%             55.9%         55.8%
   Setup WNS, slow corner              +0.903 ns     +0.594 ns         +0.246 ns     +0.053 ns
   Hold WNS, fast corner               +0.071 ns     +0.060 ns         +0.079 ns     +0.086 ns
   Global-route overflow, first route  5             3                 5             8
   Global-route wire length            4.138 m       4.075 m           4.155 m       4.128 m
   Detailed-route violations           0             0                 0             0
   ==================================  ============  ================  ============  ================

Hold buffer counts are cells with their area in um2. The trials with the chain order alone
(*order-w4-p50-1*, *order-w4-p60-1*) ended with 63 (526 um2) and 84 (728 um2), 29 and 71 of them on
``bs_tdata``, at +0.861 and +0.165 ns of setup slack.

The scan class went as expected, but output-port buffers took its place. The output ports' budgets
count from the register nearest the mean clock arrival when the constraints were last read, at the
clock tree stage, and the global route stage repairs against that same register. In the first
layouts it sat in the FIFO's tree or at the mean, and the ``bs_tdata`` registers arrived within
0.010 ns of it. In the trials it fell in the DCT, code or run-level coder trees, and the ``bs_tdata``
registers arrived 0.012 to 0.039 ns before it. Before repair the ``bs_tdata`` paths lie about 0.01
ns either side of the margin (28 of the 64 under it in run *nohold-w4-p50*, none in the first
layout's own global route), so such a shift decides whether each bit gets a buffer. The setup slack
fell by 0.31 ns (1080p50, the window's read select) and 0.19 ns (1080p60, the DCT's column sums).
These are functional paths, but every flop's output also drives the next scan input, so the new
order changes the load of launching flops and the placement that follows. The cause of the loss was
not traced.

The trial saved no hold-buffer area on balance and cost setup margin on the tighter grade, so it was
taken back out (commit ``82d6619``), together with the held port buffers. The derivative keeps its
first layout's flow.

Not traced
----------

- Which of release 2.0's changes (the smaller outline, the tables' and FIFOs' places, the tie groups
  of 16) fills the east of the band. No scratch layout of release 2.0 with one of them undone was
  run, and release 2.0's flow was not changed, since its layouts are released.
- Why the clock tree stage's estimate of the branch east of the channel falls short, beyond the
  detours listed.
- Release 1.4's 1080p60 grade, which was not rebuilt for this trace.
- The setup loss of the trials.
- The placement stage's hold buffers under ideal clocks (4 in ``venc2_w4``, 12 in release 2.0).
- The trials ran sign-off's placement, slack, electrical and clock groups and the project's scan,
  floorplan and utilization checks only, with no DRC, LVS, antenna, IR or netlist simulation.

Open in the derivative's flow: a port buffer that placement keeps is not held through the later
repairs, and the 1080p60 trial lost the one of ``pix_tvalid`` at the clock tree stage. The first
layouts kept every port buffer.
