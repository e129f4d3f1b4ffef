Release note
============

Release 2.2
-----------

Release 2.2 mends three faults of the RTL and lays out all four levels
afresh: the channel, ``venc2`` (1080p50) and ``venc2_p60`` (1080p60), and the
four-SRAM window derivative, ``venc2_w4`` and ``venc2_w4_p60``. Release 2.2 is
commit ``4ada98e``. ``make signoff SIGNOFF_ARGS=--release`` for all four
grades, one after the other from one clean checkout of that commit, gave
SIGNOFF PASS for every level (run record Release runs, Release 2.2), and the
kit's extra DRC rules, which a release run leaves out, passed on all four
layouts.

What your chip must change
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Take the new views of every level. The outlines, pins and taps come from
  the same floorplan and pin scripts as releases 2.0 (channel) and 2.1
  (derivative), so a chip floorplan stays as it is, but the cells, wiring,
  obstructions, timing views and parasitics are new.
- An AHB-Lite master reset by ``hresetn`` may now start its first transfer
  in the cycle after the release. A transfer sampled at the first or second
  ``hclk`` edge after ``hresetn`` rises gets wait states until the slave's
  own reset ends and is then served, or answered with ERROR while the core
  is in reset. Release 2.1 answered it with a zero-wait OKAY and dropped it.
- ``INPUT_HELD`` stays clear while a new frame's first beat waits untaken
  inside an open frame, for a free window half or behind the fill of a
  macroblock. Release 2.1 set it there.
- The scan chains hold 1,008 flops in chains 0 to 2 and 1,007 in the others
  in the channel, and 965 in every chain of the derivative. Take the chains
  from the netlist, as before.

Changes
~~~~~~~

- The AHB slave parks a transfer taken while its synchronized reset still
  acts and decides it as a new transfer when that reset ends.
- The pixel input leaves out of the hold event a beat that carries
  ``pix_tuser``, which AXI4-Stream keeps stable while the beat waits.
- The RTL's window turnaround check rests from ``bist_hold`` until the next
  core reset, so BIST mode entered during traffic no longer stops a
  simulation. The netlist does not change by it.
- The testbench checks each mend, takes its time in ps from a module of its
  own so that its clearing-cycle trials match in sign-off's simulator, and
  checks that a write's data is taken in the first cycle of the data phase.
- The channel's 1080p50 clock tree is built from cells of size 4 and up, as
  the 1080p60 grade's was, and both 1080p60 grades repair the design once
  more after the global route's timing repair, with 30% of each pin's
  capacitance limit kept free.

Measured figures
~~~~~~~~~~~~~~~~

.. table::

   ======================================  ================  ================  ================  ================
   Figure                                  ``venc2``         ``venc2_p60``     ``venc2_w4``      ``venc2_w4_p60``
   ======================================  ================  ================  ================  ================
   Setup / hold slack, worst (ns)          +0.531 / +0.054   +0.076 / +0.073   +0.521 / +0.067   +0.006 / +0.075
   Register skew / insertion, slow (ns)    0.262 / 2.658     0.325 / 2.605     0.238 / 2.536     0.186 / 2.437
   Static drop at 1.2 x power-virus power  6.03 mV           7.36 mV           5.38 mV           6.31 mV
   Power virus, typical (mW, estimate)     157.02            184.12            129.20            151.89
   Standard cells, spares included         56,390            57,037            52,924            53,741
   Standard-cell area (um2)                964,796           970,290           916,319           925,036
   Utilization without spares / spares     55.8% / 0.48      56.2% / 0.48      55.5% / 0.45      56.0% / 0.48
   ======================================  ================  ================  ================  ================

Against release 2.0 the channel's standard cells are 3,733 um2 (1080p50) and
497 um2 (1080p60) smaller, and against release 2.1 the derivative's are
8,617 um2 smaller (1080p50) and 2,167 um2 larger (1080p60).

Limits
~~~~~~

- The limits of releases 2.0 and 2.1 hold unchanged.
- The 1080p60 grades meet timing with little margin: +0.076 ns in the
  channel (the window's read select into its read data,
  ``u_window.wrd_coef[33]``) and +0.006 ns in the derivative (the
  quantizer's queue pointer into the run-level coder's entries).

Release 2.1
-----------

Release 2.1 adds a derivative of the channel for a capture chip that needs it
in less area, levels ``venc2_w4`` (1080p50) and ``venc2_w4_p60`` (1080p60).
The derivative codes exactly as release 2.0 does, cycle for cycle at every
port, but holds the coefficient window in four
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` instead of eight 512x64, so it has nine
SRAMs and a single-row floorplan 79.38 um lower. Release 2.0's channel,
levels ``venc2`` and ``venc2_p60``, stays the main product and is unchanged:
the same RTL without the derivative's define rebuilds its layouts key for
key. Release 2.1 is commit ``4d9a119``. ``make signoff
SIGNOFF_ARGS=--release`` for all four grades, one after the other from one
clean checkout of that commit, gave SIGNOFF PASS for ``venc2``,
``venc2_p60``, ``venc2_w4`` and ``venc2_w4_p60`` (run record Release runs,
Release 2.1), and the kit's extra DRC rules passed on both derivative layouts.

What your chip must change to take the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The block is 3,288.96 x 1,031.94 um (3,394,009 um2) where release 2.0 is
  3,288.96 x 1,111.32 um, so four stacked channels give back 317.52 um of
  height.
- The north pins and taps keep their x and move down with the north edge, the
  taps' centres to y 1,015.60 um. The south pins and taps are unchanged.
- The west and east pins keep their order at new y: the pixel pins at y
  236.46 to 679.14 um and the bitstream pins at y 296.52 to 594.72 um.
- The memory BIST tests nine SRAMs, and ``bist_done`` rises 20,488 ``clk``
  cycles after ``bist_start`` where release 2.0 takes 10,248. Lengthen the
  tester's wait.
- Inside the block the four window SRAMs stand in one row along the north
  edge at x 9.60, 799.68, 1,704.80 and 2,494.88 um (y 684.14 um), and the
  tables and FIFOs along the south edge (VENC integration notes, Release 2.1).
- Both grades of the derivative keep one outline, pin set and tap set (``make
  handoff-check-grades GRADE=w4``). They are not interchangeable with release
  2.0's views.

Changes
~~~~~~~

- One RTL serves both products. The define ``VENC_WINDOW_1024`` selects the
  four-SRAM window: a bank plan that keeps the two coefficients of every DCT
  pair in different banks (bank ``i[1]``, in groups 9 and 12 ``i[1] XOR
  i[0]``), input flops for each SRAM, a new wrapper
  ``venc_sram_sp1024x64``, and a BIST with the FIFO on a third engine.
- The base configuration synthesizes to release 2.0's netlists byte for byte,
  and its layouts, netlists and GDS carry release 2.0's keys.
- The derivative's port trace equals release 2.0's RTL at every port and unit
  boundary but the window's SRAM side in every cycle of all twelve bench runs
  at both periods, with ``bist_done`` exactly 10,240 cycles later (``make
  port-trace-w4``); a window March that stops at word 511 is refused.
- New checks: the bank plan (``make bank-plan``), the March at every SRAM's
  BIST pins (``make bist-check``), and a bench case that reaches bit 4 of the
  rate controller's budget (``tests/cases/rate_edge``).
- CI runs each grade's steps in a job of its own, side by side.

Measured figures
~~~~~~~~~~~~~~~~

.. table::

   ================================================  =========================  =========================
   Figure                                            1080p50 (``venc2_w4``)     1080p60 (``venc2_w4_p60``)
   ================================================  =========================  =========================
   Setup / hold slack, worst                         +0.395 / +0.063 ns         +0.277 / +0.058 ns
   Register skew / insertion, slow corner            0.212 / 2.503 ns           0.136 / 2.429 ns
   SRAM clock lead, slow corner                      0.994 to 1.045 ns          window 1.361 to 1.395 ns,
                                                                                others 0.976 to 1.034 ns
   Static drop at 1.2 x power-virus power            5.68 mV                    5.98 mV
   Power, virus / sustained / idle, typical          130.70 / 78.98 /           150.93 / 91.23 /
                                                     2.36 mW (estimates)        2.44 mW (estimates)
   Standard cells, spares included                   53,381, 924,936 um2        53,555, 922,869 um2
   Utilization without spares / spares               56.0% / 0.46 points        55.9% / 0.46 points
   Die                                               3,288.96 x 1,031.94 um,    the same outline
                                                     3,394,009 um2
   Memory BIST, ``bist_start`` to ``bist_done``      20,488 cycles              20,488 cycles
   DRC main and extra rules, LVS, strict antenna     0 / 0 / 0 / 0              0 / 0 / 0 / 0
   ================================================  =========================  =========================

Against release 2.0's layouts the standard cells are 43,593 um2 (1080p50) and
47,918 um2 (1080p60) smaller, and the power virus draws 27.3 and 33.4 mW less
at the typical corner (VENC channel specification, Layout area of the
derivative).

Limits
~~~~~~

- Release 2.0's limits hold for the derivative, with the die at most
  3,460,000 um2. By design it departs from the requirements' eight window
  SRAMs and thirteen BIST targets.
- A release run leaves out the kit's extra DRC rules on a block of over
  10,000 cells. They passed on the derivative's layouts, equal to the release
  runs', in runs of their own; the channel's layouts are release 2.0's, on
  which they passed before.
- The port trace leaves the unit boundaries out while the memory BIST holds
  the channel and until the next core reset, and compares the BIST run up to
  the synchronized ``bist_start``.
- Three mutants of sign-off's draw survive in the derivative's BIST logic
  beside the channel's three in the rate controller. They change nothing at a
  port in the locked bench, and ``make bist-check`` refuses them.

Release 2.0
-----------

Release 2.0 is the channel's second generation: a new layout of both grades
from RTL, levels ``venc2`` (1080p50) and ``venc2_p60`` (1080p60), in an outline
52.92 um lower than release 1.4's. The function, throughput, fixed latencies,
test, thirteen SRAMs, ports, clocks and modes are those of release 1.4, and
the two late status bits are now ordinary RTL. Release 2.0 is commit
``6b0679a``. ``make signoff SIGNOFF_ARGS=--release`` and ``make signoff
GRADE=p60 SIGNOFF_ARGS=--release`` from one clean checkout of that commit gave
SIGNOFF PASS for ``venc2`` and ``venc2_p60`` (run record Release runs,
Release 2.0), and the kit's extra DRC rules passed on both layouts.

What your chip must change
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The block is 3,288.96 x 1,111.32 um (3,655,087 um2) where release 1.4 is
  3,288.96 x 1,164.24 um, so the four stacked channels give back 211.68 um of
  height. Close up the rows by that.
- The north pins, the north taps and the TopMetal1 ``VDD`` bus move down with
  the north edge. Their x and the pins' order are unchanged, and the taps'
  centres stand at y 1,094.98 um. The south edge is unchanged.
- The west (pixel) and east (bitstream) pins keep their order over the shorter
  edges, at new y positions. Take them from the abstract.
- Every clock gate's test enable is ``scan_en`` alone in both grades, so an
  ATPG setup needs no exception for the pixel input's gate (release 1.4,
  1080p60 grade). The chains hold 1,008 and 1,007 flops.
- Take the new views of both grades. Both grades keep one outline, pin set
  and tap set (``make handoff-check-grades``).

Changes
~~~~~~~

- ``STATUS`` bits 4 (``FIFO_FULL``) and 5 (``INPUT_HELD``) are in the RTL.
  The ``INPUT_HELD`` event flop samples the hold on the ungated clock, and the
  pixel input's clock request is release 1.2's again. The merged RTL's port
  trace equals release 1.4's patched RTL in every cycle of all twelve bench
  runs at both periods (``make port-trace``), the equivalence checker proves
  the two equal with the pixel gate taken as a wire (``make
  equiv-release14``), and the 31 mutants of releases 1.3 and 1.4, with one
  more, are killed by the bench (``make late-mutants``).
- Area recovery in the RTL (VENC channel specification, Registers and
  arithmetic of the units): one bank of activity records in the analyzer,
  the rate controller's budget from the held product with the window sums
  read through the analyzer's port, shared SRAM input flops and 13-bit
  coefficients in the window, the quantizer's table address from its read
  marks, and the DCT's shortest adder graphs. Together 35,141 um2 (4.4%) and
  475 registers less at synthesis, every port cycle kept (run record Area
  recovery in the RTL).
- Area recovery in the flow: tie cells in groups of 16 with their nets held
  from the placement's repair on, and spare groups placed by a stage of the
  base flow (40 groups, 680 cells), so no spare-base level is needed for a
  later metal-only change.
- The band between the window rows holds the FIFOs side by side on its south
  side and the three tables abutted on its north side, with 15 um pin-edge
  keep-outs at the window SRAMs and 30 um at the band SRAMs.
- Releases 1.0 to 1.4 build from their own commits with ``make release``,
  which compares their keys with the table of releases.

Measured figures
~~~~~~~~~~~~~~~~

.. table::

   ================================================  =====================  =====================
   Figure                                            1080p50 (``venc2``)    1080p60 (``venc2_p60``)
   ================================================  =====================  =====================
   Setup / hold slack, worst                         +0.371 / +0.093 ns     +0.426 / +0.089 ns
   Register skew / insertion, slow corner            0.319 / 2.809 ns       0.289 / 2.504 ns
   Static drop at 1.2 x power-virus power            6.13 mV                7.41 mV
   Power, virus / sustained / idle, typical          158.03 / 78.64 /       184.28 / 91.35 /
                                                     3.02 mW (estimates)    3.18 mW (estimates)
   Standard cells, spares included                   56,671, 968,529 um2    56,709, 970,787 um2
   Utilization without spares / spares               56.1% / 0.49 points    56.2% / 0.49 points
   Die                                               3,288.96 x 1,111.32    the same outline
                                                     um, 3,655,087 um2
   DRC main and extra rules, LVS, strict antenna     0 / 0 / 0 / 0          0 / 0 / 0 / 0
   ================================================  =====================  =====================

Limits
~~~~~~

- The limits of release 1.x hold for both grades, with the die at most
  3,668,000 um2.
- A release run leaves out the kit's extra DRC rules on a block of over
  10,000 cells. They passed on layouts equal to the release runs', in runs of
  their own (run record Release runs, Release 2.0).
- The equivalence of the merged RTL with release 1.4's takes the pixel
  input's clock gate as a wire. The recovered RTL rests on the port trace of
  every bench run and the unit proofs, not on a whole-channel proof.
- Three mutants of sign-off's draw survive in the rate controller, one of them
  in the area recovery's new logic (run record Area recovery in the RTL).

Release 1.4
-----------

Release 1.4 of the VENC channel is commit ``a15a7f0``. It adds bit 5
of ``STATUS``, ``INPUT_HELD``, which is set in every cycle in which the pixel
input holds back a beat inside a frame, so that your driver learns that the
channel held the frame-store reader back (integration notes, Status of the
pixel input). It gives each grade spare cells in its base layers and makes the
new bit on them as a metal-only change, so that later changes can follow after
the chip has committed its base masks. Releases 1.0 to 1.3 are frozen:
``make`` still rebuilds release 1.2's layouts and release 1.3's ECO layouts
byte for byte and then makes the two new levels on them.
``make signoff SIGNOFF_ARGS=--release`` and ``make signoff GRADE=p60
SIGNOFF_ARGS=--release`` from one clean checkout of that commit gave SIGNOFF
PASS for all four levels of each grade (run record Release runs, Release
1.4), and the kit's extra DRC rules passed on both metal-only layouts. The
first candidate, commit ``0c98f04``, lacked the sign-off record row of the
1080p60 metal-only ECO. No pin, tap or outline changed, so a chip takes release 1.4 by swapping
the block's views.

Changes
~~~~~~~

- The spare base (``flow/spare/``, levels ``venc_spare`` and
  ``venc_p60_spare``) places 39 groups of 17 spare cells in the fill space of
  release 1.3's ECO layout, nine each around the pixel input, the register
  bank with the AHB slave, and the packer with the output FIFO, and twelve
  across the rest of the band. A group is kept only where a trial route
  reaches every pin with every other net held. Only the tie nets are routed,
  on Metal1 and Metal2, and fill is redone only at the groups' sites. The map
  of the spares is a hand-off view (``venc_spares.txt``), for information
  (integration notes, Spare cells).
- The RTL and testbench changes are a second pair of patches in ``eco/``,
  applied after release 1.3's. The pixel input registers the hold in a flop
  of its own, and its clock request gains the hold and the pending event; the
  register bank takes the event as the sticky bit, a term of its clock
  request and one more leg of read data bit 5. The testbench patch adds
  ``+test=input_held`` and ``+then=NAME``, and sign-off's twelfth bench run is
  ``+test=fifo_full +then=input_held``.
- The metal-only ECO (``flow/metal/``, levels ``venc_metal`` and
  ``venc_p60_metal``) maps the change onto named spare cells by a table of
  each grade, proves the mapped netlist equal to the synthesized patched RTL,
  and routes it by branches: each net whose pins changed keeps its wiring and
  loses or gains only branches on Metal1 to Metal4, with every other net held.
  No cell or fill cell is added, removed or moved.
- Each level has its own sign-off configuration with the grade's locked
  limits and a ``[frozen]`` table that starts from the level before
  (``base_layers`` for the metal-only ECO), and goals on every worst setup and
  hold slack per mode and corner. ``make spare-compare``, ``make
  metal-compare`` and ``make metal-check`` compare and check the layouts,
  ``make metal-mutants`` kills 18 mutants of the new logic, and the floorplan
  check reads the map of the spares.

Measured figures
~~~~~~~~~~~~~~~~

.. table::

   ==============================================  ========================  ==========================
   Figure                                          1080p50 (``venc_metal``)  1080p60 (``venc_p60_metal``)
   ==============================================  ========================  ==========================
   Spare groups / cells / share of utilization     39 / 663 / 0.45 points    39 / 663 / 0.45 points
   Spare cells used by ``INPUT_HELD``              27                        27
   Changed nets that kept their wiring / new       27 / 22                   26 / 23
   Cells or fill added, removed, moved             0                         0
   Setup slack, slow corner (spare base)           +0.272 (+0.272) ns        +0.011 (+0.011) ns
   Hold slack, fast corner (spare base)            +0.076 (+0.076) ns        +0.089 (+0.089) ns
   ``shift`` setup slack, slow corner (spare)      +18.460 (+18.464) ns      +18.548 (+18.548) ns
   Power virus, typical                            160.58 mW (estimate)      188.91 mW (estimate)
   ==============================================  ========================  ==========================

The figures are those of runs ``metal-p50-1``, ``metal-p60-1``,
``spare-p50-1`` and ``spare-p60-1``; the release runs of both grades rebuilt
the same layouts byte for byte.

Limits
~~~~~~

- The kit's extra DRC rules ran in runs of their own, since a release run
  leaves them out on a block of this size. They passed on both spare bases and
  both metal-only layouts.
- The tie route left a redundant ring on Metal1 in three spare tie nets. The
  router's wiring check reports them, and DRC and LVS pass.
- In the 1080p60 grade the pixel input's new request term enters its clock
  gate at the test enable, since the path into the functional enable had no
  slack for it. The gate takes both as enable terms, and the equivalence check
  and scan see the same function. It is the one gate whose test enable is not
  ``scan_en`` alone, so your ATPG setup must take that pin from the netlist
  (integration notes, Scan).

Release 1.3
-----------

Release 1.3 of the VENC channel is commit ``079777d``. It adds bit 4 of
``STATUS``, ``FIFO_FULL``, which is set in every cycle in which the output
FIFO holds the packer back because it is full, of words or of frame marks,
so that your driver learns that the bitstream DMA held the channel back
(integration notes, DMA stalls). The change is an ECO on the frozen routed
layout of each grade, levels ``venc_eco`` and ``venc_p60_eco``. Releases 1.0
to 1.2 are frozen: ``make`` still rebuilds release 1.2's layouts byte for
byte and then makes the ECO on them. ``make signoff SIGNOFF_ARGS=--release``
from a clean checkout of that commit gave SIGNOFF PASS for the frozen layout
and the ECO of each grade, one grade after the other (run record Release
runs, Release 1.3). No pin, tap or outline changed, so a chip takes release
1.3 by swapping the block's views.

Changes
~~~~~~~

- The RTL and testbench changes are patches in ``eco/``, which ``make``
  applies to a copy in ``build/eco/src``: the FIFO registers its held-back
  event in a new flop beside its frame-sent event, and the register bank
  takes it as the sticky bit's set and as a term of its clock-gate request.
  On the read path the bit is one more leg of read data bit 4.
- The testbench patch adds ``+test=fifo_full``. Every earlier run passes
  unchanged on the patched copy, the runs take under 40 seconds together, and
  the power-virus window stays 8,290 cycles. ``make eco-mutants`` shows the
  run killing all 13 mutants of the new logic, and ``make gating-check
  ECO=1`` includes it, with the probe patched to count the new event.
- The ECO is a script on the frozen routed database (``flow/eco/``): the
  patched RTL is synthesized, given the frozen scan chains with each new flop
  ahead of a flop of its own unit and clock, and brought into the routed
  design by the router's netlist update, which adds only the changed cones.
  Every frozen cell stays locked while the new cells go into free sites, and
  the nets whose pins changed are routed on Metal1 to Metal4 with every other
  net held as special wiring. Fill and the GDS follow as in the flow.
- Each grade's ECO has its own sign-off configuration with the grade's
  locked limits, a ``[frozen]`` table that starts from the frozen DEF, and
  goals on the worst setup and hold slack. ``make eco-compare`` compares the
  two DEFs, ``make eco-paths`` lists the paths through the new cells, and
  ``make antenna-strict`` runs the kit's antenna deck made stricter at run
  time.

Measured figures
~~~~~~~~~~~~~~~~

.. table::

   ==============================================  ======================  ======================
   Figure                                          1080p50 (``venc_eco``)  1080p60 (``venc_p60_eco``)
   ==============================================  ======================  ======================
   Cells added / removed / moved                   15 / 1 / 0              16 / 4 / 0
   Nets rerouted, all with changed pins            36                      46
   Setup slack, slow corner (frozen layout)        +0.273 (+0.274) ns      +0.011 (+0.012) ns
   Hold slack, fast corner (frozen layout)         +0.076 (+0.076) ns      +0.089 (+0.089) ns
   ``shift`` setup slack, slow corner (frozen)     +18.464 (+18.579) ns    +18.548 (+18.547) ns
   Skew / insertion, slow corner                   0.231 / 2.812 ns        0.163 / 2.300 ns
   Power-virus power                               160.57 mW               188.89 mW
   Drop at 1.2 times that power, VDD / VSS         6.16 / 6.71 mV          7.16 / 7.56 mV
   Utilization                                     56.5%                   56.9%
   Strict antenna deck on the final GDS            no marker               no marker
   ==============================================  ======================  ======================

Limits
~~~~~~

- The limits of release 1.2 hold for both grades.
- A release run leaves out the kit's extra DRC rules on a block of over
  10,000 cells. They passed on both ECO databases outside the release runs,
  in runs ``eco-p50-1`` and ``eco-p60-1``.
- The 1080p50 grade's ``shift`` setup slack at the slow corner fell by
  114.7 ps, to +18.464 ns of its 40 ns period: the gates' common opening net,
  which the new clock-request gate joined, was routed anew below Metal5. Every
  other worst slack of either grade moved by less than 2 ps.
- Nine nets of the 1080p50 grade and eleven of the 1080p60 grade that crossed
  on Metal5 and whose pins changed now run on Metal1 to Metal4. They are
  listed under ``[frozen]``; Metal5 gained no wire, and the grid's straps are
  unchanged.
- Releases 1.0 to 1.2 read 0 in bit 4, and no register tells the releases
  apart.

Open items
~~~~~~~~~~

- Global routing of the 1080p50 grade's frozen layout still ends with two
  gcell edges one track over the adjusted capacity (``signoff/pending``).
- The fix for the ``shift`` path above, which would keep the frozen Metal5
  wires of changed nets, was not tried.

Release 1.2
-----------

Release 1.2 of the VENC channel is commit ``8326e4b``. It adds the 1080p60
grade, level ``venc_p60``, with ``clk`` at 135 MHz in the outline, pins and
taps of the 1080p50 grade, so that a chip takes either grade by swapping its
views. Both grades come from one RTL, unchanged since release 1.1, and
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit
gave SIGNOFF PASS for each, one after the other (run record Release runs,
Release 1.2). The 1080p50 grade's layout is that of releases 1.0 and 1.1, with
the final DEF and netlist equal byte for byte.

Changes
~~~~~~~

- ``make ... GRADE=p60`` builds the 1080p60 grade in ``build/p60`` from
  ``signoff/venc_p60.toml``, ``design_p60.json``, the constraints
  ``constraints/venc_p60_*.sdc`` and the flow settings ``flow/p60/config.mk``.
  Without ``GRADE`` every target builds the 1080p50 grade as before.
  ``make ci`` runs the flow through placement for both grades.
- The 1080p60 grade's clock tree is built from inverters and buffers of size
  4 and up with repeaters up to 240 um apart. With the 1080p50 grade's
  settings its slow-corner insertion was 3.05 ns, over the 3.0 ns limit (run
  record 1080p60 grade: closure).
- The scan and BIST ports' functional budget, which the specification leaves
  to the project, is 3.0 ns in the 1080p60 grade and 4.35 ns in the 1080p50
  grade (run record 1080p60 grade: the released layout at 7.407 ns).
- The timing views carry the model writer's late clock-to-output arcs as
  written. Release 1.1 set them to the early arcs where both came from one
  path, which made the setup slack of some outputs up to 1.6 ps optimistic.
  The late arcs stand up to 6.0 ps above the flat layout's path, so the
  outputs' setup slack through the views is pessimistic by up to 5.6 ps
  (integration notes, Timing with the views). ``make handoff-check`` reads
  each view back with an asymmetric tolerance: a port may have up to 10 ps
  less slack through the views than in the flat layout and at most 5 ps more.
- ``make clock-report`` and ``build/flow/final/venc.spef`` use the hand-off
  extraction of each corner, which equals sign-off's. The router's own file,
  used before, put the slow corner's insertion 115 ps too low (run record
  Parasitics of the clock report).
- ``make handoff-check-grades`` compares the two grades' abstracts for outline,
  pins and taps. The 1080p60 grade places every signal pin where the 1080p50
  grade's abstract has it (``make pin-positions``).
- ``make endpoint-slack`` lists every endpoint under 1.5 ns of slack by unit,
  with a histogram, in each mode at the slow and fast corners.
- The integration notes state the temperature basis of the current limits
  (105 C, 11 years) beside the slow corner's 125 C, and give the 1080p60
  grade's tap currents, power and interface slacks.
- Synthesis fails where a line of the constraints could not be run, which the
  synthesis tool reports only as a warning before mapping for area.

Measured figures
~~~~~~~~~~~~~~~~

The 1080p50 grade's figures are those of release 1.1. The 1080p60 grade's
release run gave:

.. table::

   ==============================================  ==============================================
   Figure                                          1080p60 grade (``venc_p60``)
   ==============================================  ==============================================
   Setup / hold slack                              +0.012 ns (slow) / +0.089 ns (fast)
   Skew / insertion, slow corner                   0.163 ns / 2.300 ns
   SRAM clock lead, slow corner                    0.876 to 0.971 ns
   Power-virus power                               188.87 mW
   Drop at 1.2 times that power                    7.16 mV (VDD), 7.56 mV (VSS)
   Current density, worst block segment / tap      0.363 (Metal5) / 0.593 of a 3 x 3 TopVia2 array
   Cells, synthesized / placed                     47,198 / 59,224
   Cell area, utilization                          1,019,127 um2, 56.9%
   Power, virus / sustained / idle, typical        188.89 / 95.87 / 3.32 mW (estimates)
   Power-virus rate                                259.1 cycles a macroblock (275.7 at most)
   ==============================================  ==============================================

Limits
~~~~~~

- The limits of release 1.1 below hold for both grades, except that the late
  clock-to-output arcs of the views are now as the writer gave them.
- A release run leaves out the kit's extra DRC rules on a block of over 10,000
  cells. They passed on the 1080p50 grade's database outside the release
  runs, in run ``closure-1``. For the 1080p60 grade they passed in run
  ``p60-2`` on the layout before its pins were fixed, and run ``p60-3`` holds
  them for the released layout (run record 1080p60 grade: closure).
- The 1080p60 grade's setup margin is thin: +0.012 ns at the slow corner, on
  the packer's merge from the coder's queue, since its pins stand where the
  1080p50 grade's placement put them. Neither grade was timed at any clock
  other than its own.
- The testbench's clocks at 135 MHz and 75 MHz stand nearly in the ratio 9 to
  5, so the phases at which the clock-domain crossings are crossed drift
  slowly and are swept sparsely in the 1080p60 grade's runs. The crossings are
  signed off structurally in both grades.

Open items
~~~~~~~~~~

- Global routing of the 1080p50 grade still ends with two gcell edges one
  track over the adjusted capacity, while detailed routing ends with no
  violation (``signoff/pending``). The 1080p60 grade's global routing ends
  with no overflow.
- Mutants that survive the three draws are listed with their reasons in the
  run record Mutants, and the RTL is unchanged since those draws.
- The strict antenna deck, dynamic IR, RMS and peak current limits, and glitch
  power were not run for either grade.

Release 1.1
-----------

Release 1.1 of the VENC channel is commit ``8d79eb7``. It closes what release
1.0 left open for chip integration and in its testbench, and leaves the layout
as it was. ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
that commit gave SIGNOFF PASS (30 checks) in 19 minutes 18 seconds, and every
project check passed on the same database, the current-density check included.
``make handoff`` and ``make handoff-check`` then passed on that build (run
record Release runs, Release 1.1).

The synthesized netlist, the final DEF and the final netlist are equal byte for
byte to those of release 1.0, so every layout figure of release 1.0 holds. The
RTL differs only in two testbench assertions, which synthesis drops.

Changes
~~~~~~~

- ``make em-check`` judges the current of every grid segment, via array and
  tap at 1.2 times the power-virus power against the kit's limits, which hold
  for 11 years at 105 C. It runs in ``make signoff``. Nothing is over: the
  worst block segment is at 0.311 of its limit (a Metal5 strap), and a tap's
  TopVia2 array, which the chip draws, would be at 0.503 (run record Current
  density of the power grid). The grid did not change.
- The hand-off views hold a timing view of each mode (``func``, ``shift``,
  ``bist``) at each corner, named ``venc_<mode>_<corner>.lib``, in place of
  the ``func`` views named by corner. ``shift`` carries the scan chains'
  ports, ``scan_en`` and ``test_mode``, and the asynchronous inputs keep the
  bound that the flat layout times them by. In a top with one copy every port
  came within 1.6 ps of the flat layout, in every mode at every corner.
- The hand-off SPEF is extracted as sign-off extracts it. Release 1.0's
  files came from the router's own extractor and held 2.7% more capacitance,
  up to 28.7% more on a clock net. Every net over 10 fF now matches sign-off's
  within 0.001%, and ``make handoff-check`` compares them net by net. The
  release 1.0 Liberty, SPEF and SDC files should be replaced, since they rest
  on the old extraction.
- ``make power-table`` gives the power of one channel at the typical and slow
  corners for the power virus (160.55 mW typical), the sustained workload at
  the full rate (81.73 mW) and an idle channel with both clocks running
  (3.07 mW), split into internal, switching, leakage, clock and SRAM power.
  Each figure is an estimate from a simulation without cell delays.
- ``make gating-check`` (in ``make ci``) checks with a probe inside the
  channel that every clock gate closes within the edges that the
  specification now gives for its unit, after reset and after the end of
  traffic. Every gate closes as specified. The check refuses each of three
  hand-made copies of the RTL with a gate forced open, which sign-off's mutant
  draws leave alive.
- Two RTL assertions (the quantizer's coefficient latency and the top's window
  turnaround) fired before reset in runs from a random start state. They now
  check only after the first core reset.
- The large-frame rate case checks every window of its frame and every word
  against the model, where it checked the first three windows.
- The three mutant draws and coverage were run again after the last test
  change: 30 of 30 (18 of 20 in control logic), 26 of 30 (17 of 20) and 30 of
  30 (19 of 20), and 99.56% of lines and 99.28% of branches covered.

Measured figures
~~~~~~~~~~~~~~~~

Sign-off gave the figures of release 1.0 (setup slack +0.274 ns, hold slack
+0.076 ns, power-virus power 160.54 mW, worst drop 6.16 mV and 6.71 mV). The
new figures of the release run:

.. table::

   ==============================================  ==============================================
   Figure                                          Value
   ==============================================  ==============================================
   Current density, worst block segment            0.311 of the limit (Metal5, 1.37 mA on 2.2 um)
   Current density, taps                           0.155 to 0.503 of a 3 x 3 TopVia2 array
   Timing views against the flat layout            within 1.6 ps, every mode and corner
   Hand-off SPEF against sign-off's                0 nets over 1%, largest 0.0005%
   Power, virus / sustained / idle, typical        160.55 / 81.73 / 3.07 mW (estimates)
   Power, virus / sustained / idle, slow           130.03 / 66.08 / 2.55 mW (estimates)
   ==============================================  ==============================================

Limits
~~~~~~

- The limits of release 1.0 below hold, except that the timing views now
  cover every mode. The views carry no SDC of their own: you take each mode's
  hand-off SDC and leave out what names the inside of the block, as the
  integration notes say.
- The late clock-to-output arcs of the views are set to the early ones where
  both come from one path, because the writer put them up to 6.1 ps above the
  flat layout's. This rests on the read-back of this layout alone.
- The current limits are for 105 C, and the slow corner is at 125 C. The kit
  gives no derating, and none is applied.
- The idle power is that of a channel at its reset values, without tables or
  settings loaded.

Open items
~~~~~~~~~~

- Global routing still ends with two gcell edges one track over the adjusted
  capacity at the north band macros' pin-edge corners, while detailed routing
  ends with no violation (``signoff/pending``).
- Mutants that survive the three draws are listed with their reasons in the
  run record Mutants. The three that force a clock gate open are caught by
  ``make gating-check`` but still survive sign-off's own draw, which runs the
  testbench alone.
- The strict antenna deck, dynamic IR, RMS and peak current limits, and glitch
  power were not run.

Release 1.0
-----------


Release 1.0 of the VENC channel is commit ``c892a01``. It is one hardened
block for the capture chip, built and signed off from this repository alone.
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit
gave SIGNOFF PASS in 17 minutes 20 seconds, and the project's own checks
passed on the same database (run record Release runs). The closure run of
the same design (commit ``ab25490``, run record Closure) gave SIGNOFF PASS
with the kit's extra DRC rules, which a release of over 10,000 cells leaves
out, on a byte-identical database.

Contents
~~~~~~~~

- The RTL of the channel, its testbench, the bit-exact reference model and the
  generated test cases.
- The constraints of the modes ``func``, ``shift`` and ``bist``, and the whole
  flow from synthesis to GDS, with the floorplan, power grid, scan, clock tree
  and routing scripts.
- The hand-off views that ``make handoff`` builds: GDS, abstract LEF, netlist,
  Liberty views and SPEF at the slow, typical and fast corners, and the SDC of
  each mode. The integration notes tell you how to place, supply, time and
  test the block.

Changes since the first signed-off layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Frames under rate control now arrive complete at their size whatever the
  error of the last window's estimate. The coder reserves the shortest coding
  of every block still to come and ends blocks early when the bits left reach
  that reserve, and ``STATUS`` bit 3 (``SHORTENED``) reports it. Every window
  now aims at 15/16 of its share, and the mean frame fill of the model's 40
  test pictures rose from 0.903 to 0.953.
- The activity register ``ACT`` is 18 bits wide, as its range needs.
- The power-virus power is taken over one steady frame period, 160.5 mW
  against 110.4 mW for the whole run before.
- The TopMetal1 edge buses are split into parts of 21.34 um and 11 um, so the
  kit's extra DRC rules pass.

Measured figures
~~~~~~~~~~~~~~~~

Figures of the closure run (run record Closure). The release run rebuilt the
same database and gave the same sign-off figures.

.. table::

   ==========================================  ==========================================
   Figure                                      Value
   ==========================================  ==========================================
   Setup slack, slow corner                    +0.274 ns (``func``, ``bist``), +18.58 ns
                                               (``shift``)
   Hold slack, fast corner                     +0.076 ns
   Register skew and insertion delay           0.229 ns and 2.81 ns at most
   Power-virus power                           160.54 mW
   Worst drop at 1.2 x that power              6.16 mV (``VDD``), 6.71 mV (``VSS``)
   Die                                         3,288.96 x 1,164.24 um
   Routed utilization                          56.5%
   Cells                                       47,028 synthesized, 59,116 placed
   ==========================================  ==========================================

Limits
~~~~~~

- A frame must hold at least 291 bits for each macroblock after its header
  (with the default end-of-block code) for the size guarantee to hold. Below
  that, the packer drops the tail and sets ``OVERRUN``. A frame whose busy
  content comes first can have blocks ended early although it would fit.
- The code and quantizer tables are written only while the channel is
  drained, and the guarantee holds only for DC table entries of 18 bits or
  less.
- The timing views hold the ``func`` mode alone. Time scan shift and the
  asynchronous inputs flat with the netlist, SPEF and SDC.
- Copies of the block may not abut. Leave a channel between them.
- The drop and the tap currents rest on a simulated workload without cell
  delays, and the SPEF of the slow and fast corners is one extraction scaled
  in capacitance.

Open items
~~~~~~~~~~

- Global routing ends with two gcell edges one track over the adjusted
  capacity at the north band macros' pin-edge corners, while detailed routing
  ends with no violation (``signoff/pending``).
- The strict copy of the kit's antenna deck was not run on the GDS.
- Mutants that survive the three draws are listed with their reasons in the
  run record Mutants. Three of them force a clock gate open, which nothing in
  the testbench checks.
