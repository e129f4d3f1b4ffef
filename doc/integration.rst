Integration notes
=================

The VENC channel is delivered as one hardened block, ``venc``, for the capture
chip, which carries four copies stacked north to south. This page gives what
you need to place, supply, time and test it at the chip level.

Release 2.0 is the channel's second generation, levels ``venc2`` (1080p50)
and ``venc2_p60`` (1080p60), a new layout of both grades from RTL that holds
``FIFO_FULL`` and ``INPUT_HELD`` and is 52.92 um lower than release 1.4. Its
views are in ``build/venc2/handoff`` and ``build/venc2_p60/handoff`` under
the file names below. The section Release 2.0 gives what changes for you and
its figures, each with the run that made it. The other figures of this page
are those of releases 1.0 to 1.4, as marked, and each of those releases
builds from its own commit (``make release``).

Release 2.1 adds a derivative of release 2.0's channel with the coefficient
window in four larger SRAMs, levels ``venc2_w4`` and ``venc2_w4_p60``, in an
outline 79.38 um lower. The section Release 2.1: four-SRAM window derivative
gives what changes for you.

Release 2.2 lays out all four levels afresh from RTL with three faults
mended, in the outlines, pins and taps of releases 2.0 and 2.1. The section
Release 2.2 gives what changes for you and its figures, which replace those
of releases 2.0 and 2.1 for every level.

Release 1.3 adds ``STATUS`` bit 4, ``FIFO_FULL`` (see DMA stalls), as an
ECO on the frozen layouts of both grades, levels ``venc_eco`` and
``venc_p60_eco``. Its views are in ``build/eco/handoff`` and
``build/p60/eco/handoff`` under the file names below, with the same outline,
pins and taps as release 1.2, so you take it by swapping the views. Figures
marked *release-1.3* come from its release run (run record Release runs,
Release 1.3), ``make signoff SIGNOFF_ARGS=--release`` for each grade from a
clean checkout of commit ``079777d`` followed by the hand-off, power and
current targets with ``ECO=1``. Where the ECO changed a figure of this page,
the section Release 1.3 gives it; every other figure holds for the ECO's
layouts too.

Release 1.4 adds ``STATUS`` bit 5, ``INPUT_HELD`` (see Status of the pixel
input). Each grade first gets spare cells in the fill space of its release 1.3
layout, levels ``venc_spare`` and ``venc_p60_spare``, and the bit is then
built on those spares by a change of the metal and via masks alone, levels
``venc_metal`` and ``venc_p60_metal``. The views of release 1.4 are those of
the metal-only levels, in ``build/metal/handoff`` and
``build/p60/metal/handoff`` under the file names below. They keep the outline,
pins and taps of release 1.3, so you take release 1.4 by swapping the views.
The section Release 1.4 gives what else changes for you.

Figures marked *release-1.2-p60* are of the 1080p60 grade and come from its
release 1.2 run (run record Release runs): ``make signoff GRADE=p60
SIGNOFF_ARGS=--release`` from a clean checkout of commit ``8326e4b``, followed
by the hand-off, power and current targets with ``GRADE=p60`` on the same
build. Every other figure is of the 1080p50 grade. The release 1.2 run of that
grade, from the same commit, rebuilt the database of releases 1.0 and 1.1 with
the final DEF and netlist equal byte for byte, so their figures hold for it.
Figures marked *release-1.1* come from the release 1.1 run (run record
Release runs): ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
commit ``8d79eb7``, followed by ``make handoff``, ``make handoff-check``,
``make handoff-interface-slack`` and ``make power-table`` on the same build.
Figures marked *closure-1* come from the closure run (run record Closure):
``make signoff`` from a clean checkout of commit ``ab25490``. Both runs, and
the release 1.0 run of commit ``c892a01``, built the same database, with the
final DEF and netlist equal byte for byte, so the figures of one hold for the
others. Figures marked *views-1* come from a trial on the release 1.0 build
(run record Hand-off views).

Grades
------

The channel comes in two grades, built from one RTL into one outline with the
same pins and taps. Pick the grade by the video rate that your chip captures:

.. table::

   ============  ============  =========  ==================================================
   Grade         Level         ``clk``    Chips
   ============  ============  =========  ==================================================
   1080p50       ``venc``      115 MHz    Up to 1080p50, 8,160 macroblocks 50 times a second
                                          (104.4 MHz at the sustained rate)
   1080p60       ``venc_p60``  135 MHz    1080p60, 8,160 macroblocks 60 times a second
                                          (125.3 MHz at the sustained rate)
   ============  ============  =========  ==================================================

A chip that captures 1080p60 needs the 1080p60 grade. A chip that captures up
to 1080p50 can take either, but the 1080p60 grade draws about 18% more power
under the same traffic, since it runs every clocked cell faster. Each grade is signed off at its own clock only, so do not run
the 1080p50 grade above 115 MHz.

The grades differ only in what follows. Everything else on this page holds
for both, with the 1080p60 grade's views in ``build/p60/handoff`` under the same
file names, and its figures marked *release-1.2-p60*.

- ``clk`` is 7.407 ns in ``func`` and ``bist``. ``shift`` stays at 40 ns.
- The block's clock tree is shorter: the mean arrival at the registers is
  2.081 ns at the slow corner, 1.318 ns typical and 0.901 ns fast (with
  sign-off's parasitics). Your tree must allow for the grade's own insertion
  delay, which its views carry.
- The scan and BIST ports have a functional budget of 3.0 ns, where the
  1080p50 grade has 4.35 ns (half of its period). In ``func`` and ``bist``
  these ports carry no traffic.
- Power, tap currents and the drop rise with the clock, as the tables below
  give.

.. table:: Interface slack of the 1080p60 grade (*release-1.2-p60*, ``make handoff-interface-slack GRADE=p60``)

   ========================  ==========  ===========  ==========
   Interface                 Budget      Setup slack  Hold slack
   ========================  ==========  ===========  ==========
   Pixel input               3.5 ns      +0.639 ns    +0.108 ns
   Bitstream output          4.3 ns      +0.574 ns    +0.080 ns
   AHB-Lite                  6.0 ns      +4.694 ns    +0.115 ns
   Scan, in ``shift``        16 ns       +21.142 ns   +0.047 ns
   BIST results, ``func``    3.0 ns      +1.762 ns    +0.478 ns
   ========================  ==========  ===========  ==========

.. table:: Power of one channel of the 1080p60 grade in mW (*release-1.2-p60*, ``make power-table GRADE=p60``)

   ====================  =======  ======  =====  ======  ==========  ========
   Workload              Corner   Total   Clock  SRAM    4 channels  Kind
   ====================  =======  ======  =====  ======  ==========  ========
   Power virus           typical  188.89  20.39  102.18  755.5       Estimate
   Power virus           slow     152.96  16.36  82.30   611.8       Estimate
   Sustained, full rate  typical  95.87   15.89  31.22   383.5       Estimate
   Sustained, full rate  slow     77.50   12.75  24.87   310.0       Estimate
   Idle, clocks running  typical  3.32    2.72   0.13    13.3        Estimate
   Idle, clocks running  slow     2.76    2.18   0.16    11.0        Estimate
   ====================  =======  ======  =====  ======  ==========  ========

.. table:: Tap currents of the 1080p60 grade at 1.2 times its power-virus power (*release-1.2-p60*, ``make em-check GRADE=p60``)

   ====  ==========  =================  ============  ==========  =====
   Rail  Edge        Position (um)      Current (mA)  Limit (mA)  Ratio
   ====  ==========  =================  ============  ==========  =====
   VDD   north       554.56, 1147.90    52.25         90          0.581
   VDD   north       1644.48, 1147.90   50.47         90          0.561
   VDD   north       2734.40, 1147.90   52.97         90          0.589
   VDD   south       1099.52, 16.34     16.40         90          0.182
   VDD   south       2189.44, 16.34     16.79         90          0.187
   VSS   south       554.56, 16.34      52.16         90          0.580
   VSS   south       1644.48, 16.34     49.72         90          0.552
   VSS   south       2734.40, 16.34     53.34         90          0.593
   VSS   north       1120.14, 1147.90   16.84         90          0.187
   VSS   north       2209.99, 1147.90   16.79         90          0.187
   ====  ==========  =================  ============  ==========  =====

The power, the drop and the tap currents come from the grade's own power-virus
window at 135 MHz, which is the 1080p50 grade's window of 8,290 cycles at the
shorter period. Each rail carries 188.9 mA in all at 1.2 times the 188.87 mW of
sign-off's power check, and the worst segment of the block's own grid uses
0.363 of its limit (a Metal5 strap). The worst tap uses 0.593 of its 3 x 3 TopVia2 array, and the
block's own drop is at most 7.16 mV on ``VDD`` and 7.56 mV on ``VSS``,
against 24 mV. The limits are those of the Supply section, at 105 C.

Release 2.0
-----------

Release 2.0 keeps the width, the pins and their order, the ten taps' x and
the TopMetal1 edge buses of release 1.4, and lowers the die from 1,164.24 um
to 1,111.32 um, so four stacked channels give back 211.68 um of the chip's
height. What your floorplan and routing must change:

- The outline is 3,288.96 x 1,111.32 um. The north pins and the north taps
  keep their x and stand at the new north edge, the taps' centres at y
  1,094.98 um where release 1.4 had 1,147.90 um. The south pins and taps are
  unchanged.
- The west (pixel) and east (bitstream) pins keep their order, but they are
  spread over the shorter edge, so their y changes. Take them from the
  abstract.
- Inside the block the band SRAMs moved (VENC channel specification,
  Floorplan), which changes nothing at the abstract but the obstructions.
- ``STATUS`` bits 4 and 5 behave as in release 1.4 (see DMA stalls and Status
  of the pixel input). Every clock gate's test enable is ``scan_en`` alone in
  both grades, so the 1080p60 exception of release 1.4 (see Scan) is gone.
- The eight scan chains hold 1,008 flops in chain 0 and 1,007 in the others.
- Forty groups of spare cells (680 cells) are part of the base layout of both
  grades, and their map is handed off as in release 1.4 (see Spare cells).

.. table:: Figures of release 2.0

   ================================================  ============================  ============================
   Figure                                            1080p50 (``venc2``)           1080p60 (``venc2_p60``)
   ================================================  ============================  ============================
   Setup slack, ``func`` and ``bist``, slow corner   +0.371 ns                     +0.426 ns
   Hold slack, fast corner                           +0.093 ns                     +0.089 ns
   ``shift`` setup slack, slow corner                +18.514 ns                    +19.055 ns
   Register skew / insertion, slow corner            0.319 / 2.809 ns              0.289 / 2.504 ns
   Register skew / insertion, fast corner            0.080 / 1.154 ns              0.097 / 1.037 ns
   Cells placed, spares included                     56,671                        56,709
   Standard-cell utilization, spares beside          56.1%, spares 0.49 points     56.2%, spares 0.49 points
   ================================================  ============================  ============================

The slacks are sign-off's with its own extraction (runs ``v2-p50-1`` and
``v2-p60-1``), and skew and insertion are measured with the hand-off
parasitics of the same layouts (``make clock-report``). The release runs of
both grades (*release-2.0*, run record Release runs, Release 2.0) built the
same layouts byte for byte, so these figures hold for them.

.. table:: Interface slack of release 2.0 (*release-2.0*, ``make handoff-interface-slack``)

   ========================  ==========  =====================  =====================
   Interface                 Budget      1080p50 setup / hold   1080p60 setup / hold
   ========================  ==========  =====================  =====================
   Pixel input               3.5 ns      +1.262 / +0.112 ns     +0.858 / +0.082 ns
   Bitstream output          4.3 ns      +1.260 / +0.105 ns     +0.527 / +0.099 ns
   AHB-Lite                  6.0 ns      +4.741 / +0.119 ns     +4.844 / +0.115 ns
   Scan, in ``shift``        16 ns       +20.219 / +0.048 ns    +20.067 / +0.070 ns
   BIST results, ``func``    4.35 / 3.0  +2.372 / +0.235 ns     +2.534 / +0.283 ns
   ========================  ==========  =====================  =====================

.. table:: Power of one channel of release 2.0 in mW (*release-2.0*, ``make power-table``, estimates)

   ====================  =======  =======  ==========  =======  ==========
   Workload              Corner   1080p50  4 channels  1080p60  4 channels
   ====================  =======  =======  ==========  =======  ==========
   Power virus           typical  158.03   632.1       184.28   737.1
   Power virus           slow     128.02   512.1       149.26   597.0
   Sustained, full rate  typical  78.64    314.6       91.35    365.4
   Idle, clocks running  typical  3.02     12.1        3.18     12.7
   ====================  =======  =======  ==========  =======  ==========

The static drop at 1.2 times the power-virus power is at most 6.13 mV on
``VDD`` and 6.07 mV on ``VSS`` in the 1080p50 grade and 7.03 and 7.41 mV in
the 1080p60 grade (``make ir-maps``, limit 24 mV), and ``make em-check``
passed on both.

Release 2.1: four-SRAM window derivative
----------------------------------------

Release 2.1 adds a derivative of release 2.0's channel for a chip that needs
less area, levels ``venc2_w4`` (1080p50) and ``venc2_w4_p60`` (1080p60). It
holds the coefficient window in four 1024x64 SRAMs instead of eight 512x64,
so it has nine SRAMs and a lower outline, and it codes the same stream in the
same cycles (VENC channel specification, Four-SRAM window derivative). Both
grades share one outline. Release 2.0's channel stays as it is, and a chip
takes one or the other. The derivative keeps release 2.0's width, ports, pin
order, clocks, modes, budgets and TopMetal1 edge buses. What your floorplan,
routing and test must change:

- The outline is 3,288.96 x 1,031.94 um, 79.38 um lower than release 2.0's,
  so four stacked channels give back 317.52 um of the chip's height.
- The north pins and taps keep their x and stand at the new north edge, the
  taps' centres at y 1,015.60 um where release 2.0 has 1,094.98 um. The south
  pins and taps are unchanged.
- The west and east pins keep their order. The pixel pins lie at y 236.46 to
  679.14 um and the bitstream pins at y 296.52 to 594.72 um, both on Metal3.
- The memory BIST tests nine SRAMs, and ``bist_done`` rises 20,488 ``clk``
  cycles after ``bist_start`` rises, within one cycle of synchronizer delay.
  The rest of the sequence in Memory BIST holds.
- Inside the block the macros stand as below, which changes nothing at the
  abstract but the obstructions.

.. table:: Macro places of release 2.1, lower-left corner in um

   ==========================  ===================================  ===========  ============
   Macros                      x                                    y            Pins face
   ==========================  ===================================  ===========  ============
   ``u_sram_win_a0``, ``a1``,  9.60, 799.68, 1,704.80, 2,494.88     684.14       south
   ``b0``, ``b1``
   ``u_sram_qt``, ``ct0``,     323.04, 745.28, 1,167.52             11.34        north
   ``ct1``
   ``u_sram_fifo_lo``,         1,902.78, 2,593.87                   11.34        north
   ``u_sram_fifo_hi``
   ==========================  ===================================  ===========  ============

.. table:: Supply taps of release 2.1, centres in um

   ====  =====  ==========================  ========
   Rail  Edge   x                           y
   ====  =====  ==========================  ========
   VDD   north  554.56, 1,644.48, 2,734.40  1,015.60
   VDD   south  1,099.52, 2,189.44          16.34
   VSS   south  554.56, 1,644.48, 2,734.40  16.34
   VSS   north  1,120.14, 2,209.99          1,015.60
   ====  =====  ==========================  ========

Measured figures
~~~~~~~~~~~~~~~~

The figures come from the release runs of both grades (*release-2.1-w4* and
*release-2.1-w4-p60*, run record Release runs, Release 2.1) and the checks
that followed them on the same build. Power and the drop are estimates, as
for the channel (Estimates).

.. table:: Figures of release 2.1's derivative

   ================================================  ============================  ============================
   Figure                                            1080p50 (``venc2_w4``)        1080p60 (``venc2_w4_p60``)
   ================================================  ============================  ============================
   Setup / hold slack, worst                         +0.395 / +0.063 ns            +0.277 / +0.058 ns
   ``shift`` setup slack, slow corner                +18.292 ns                    +19.092 ns
   Register skew / insertion, slow corner            0.212 / 2.503 ns              0.136 / 2.429 ns
   SRAM clock lead, slow corner                      0.994 to 1.045 ns, every      window 1.361 to 1.395 ns,
                                                     SRAM                          others 0.976 to 1.034 ns
   Pixel input setup / hold slack                    +1.323 / +0.113 ns            +0.416 / +0.170 ns
   Bitstream output setup / hold slack               +1.332 / +0.092 ns            +0.602 / +0.082 ns
   AHB-Lite setup / hold slack                       +4.390 / +0.124 ns            +4.099 / +0.117 ns
   Static drop at 1.2 x power-virus power            5.68 mV                       5.98 mV
   Power, virus / sustained / idle, typical          130.70 / 78.98 / 2.36 mW      150.93 / 91.23 / 2.44 mW
                                                     (estimates)                   (estimates)
   Cells placed, spares included                     53,381                        53,555
   Utilization without spares / spares               56.0% / 0.46 points           55.9% / 0.46 points
   Scan chains                                       8 of 964 and 965 flops        8 of 964 and 965 flops
   ================================================  ============================  ============================

Release 2.2
-----------

Release 2.2 keeps every outline, pin and tap of releases 2.0 (channel) and
2.1 (derivative), placed by the same scripts, so your floorplan and routing
stay as they are. Take the new views of the level you use: the cells,
wiring, obstructions, timing views and parasitics are new. What else changes
for you:

- A transfer sampled at the first or second ``hclk`` edge after ``hresetn``
  rises is served after wait states, or gets ERROR while the core is in
  reset (VENC interface description, Resets). A master reset by ``hresetn``
  may therefore start at once.
- ``INPUT_HELD`` stays clear while a new frame's first beat waits untaken
  inside an open frame (see Status of the pixel input).
- The channel's scan chains hold 1,008 flops in chains 0 to 2 and 1,007 in
  the others, and the derivative's 965 in each.
- The spare groups number 39 in both channel grades, 35 in ``venc2_w4`` and
  38 in ``venc2_w4_p60``, and their maps are handed off as before (see Spare
  cells).

.. table:: Figures of release 2.2 (release runs, run record Release runs, Release 2.2)

   ===============================================  =====================  =====================  =====================  =====================
   Figure                                           ``venc2``              ``venc2_p60``          ``venc2_w4``           ``venc2_w4_p60``
   ===============================================  =====================  =====================  =====================  =====================
   Setup slack, ``func`` and ``bist``, slow corner  +0.531 ns              +0.076 ns              +0.521 ns              +0.006 ns
   Hold slack, fast corner                          +0.054 ns              +0.073 ns              +0.067 ns              +0.075 ns
   ``shift`` setup slack, slow corner               +18.19 ns              +18.99 ns              +18.20 ns              +18.80 ns
   Register skew / insertion, slow corner           0.262 / 2.658          0.325 / 2.605          0.238 / 2.536          0.186 / 2.437
   Register skew / insertion, fast corner           0.068 / 1.104          0.152 / 1.158          0.063 / 1.073          0.064 / 1.044
   Pixel input setup / hold                         +1.583 / +0.070        +0.366 / +0.078        +1.238 / +0.096        +0.049 / +0.151
   Bitstream output setup / hold                    +1.201 / +0.095        +0.432 / +0.089        +1.049 / +0.125        +0.325 / +0.256
   AHB-Lite setup / hold                            +4.784 / +0.118        +4.746 / +0.119        +4.565 / +0.126        +4.633 / +0.133
   Power virus / sustained / idle, typical, mW      157.02 / 78.07 / 3.24  184.12 / 91.36 / 3.26  129.20 / 78.17 / 2.80  151.89 / 91.64 / 2.46
   Static drop, 1.2 x power-virus power             6.03 mV                7.36 mV                5.38 mV                6.31 mV
   Cells placed, spares included                    56,390                 57,037                 52,924                 53,741
   ===============================================  =====================  =====================  =====================  =====================

Slacks, skew and insertion are in ns, the clock figures from ``make
clock-report`` on sign-off's parasitics. The interface slacks are ``make
handoff-interface-slack`` at the ports' budgets (3.5 ns pixel input, 4.3 ns
bitstream, 6.0 ns AHB-Lite), the power ``make power-table`` (estimates) and
the drop ``make ir-maps`` (worst rail, limit 24 mV) on the release builds. ``make em-check`` passed on
all four levels, and sign-off's DRC with the kit's extra rules found no marker
on any of them.

Release 1.3
-----------

The ECO added 15 cells to the 1080p50 grade and 16 to the 1080p60 grade,
moved none, and rerouted only the nets whose pins changed. Its figures, marked
*release-1.3*, equal release 1.2's within the rounding of this page, except
these:

.. table::

   ================================================  ======================  ======================
   Figure                                            1080p50 (``venc_eco``)  1080p60 (``venc_p60_eco``)
   ================================================  ======================  ======================
   Setup / hold slack, worst                         +0.273 / +0.076 ns      +0.011 / +0.089 ns
   ``shift`` setup slack, slow corner                +18.464 ns              +18.548 ns
   Register skew / insertion, slow corner            0.231 / 2.812 ns        0.163 / 2.300 ns
   Power, virus / sustained / idle, typical          160.58 / 81.73 / 3.07   188.91 / 95.87 / 3.32
                                                     mW (estimates)          mW (estimates)
   Pixel input setup / hold slack                    1.135 / 0.076 ns        0.639 / 0.108 ns
   Bitstream output setup / hold slack               1.386 / 0.090 ns        0.574 / 0.080 ns
   AHB-Lite setup / hold slack                       4.824 / 0.110 ns        4.694 / 0.115 ns
   ================================================  ======================  ======================

The tap currents and the drop are those of release 1.2 to within 0.05 mA and
0.01 mV. Chains 5 and 7 hold 1,067 flops each and the others 1,066, so the
scan pattern for release 1.3 is one bit longer on those two chains (Scan).

Release 1.4
-----------

Release 1.4 moves no cell of release 1.3 and changes no pin, tap or outline.
Each grade gains 39 groups of spare cells where fill stood (see Spare cells),
and ``INPUT_HELD`` uses 27 of those cells, joined by new wiring on Metal1 to
Metal4. ``make handoff-check-grades ECO=metal`` compares the abstracts of both
grades with each other and with release 1.3's. The figures of release 1.4's
layouts (runs ``metal-p50-1`` and ``metal-p60-1``, sign-off's own) equal
release 1.3's within the rounding of this page, except these:

.. table::

   ================================================  ==========================  ==============================
   Figure                                            1080p50 (``venc_metal``)    1080p60 (``venc_p60_metal``)
   ================================================  ==========================  ==============================
   Setup / hold slack, worst                         +0.272 / +0.076 ns          +0.011 / +0.089 ns
   ``shift`` setup slack, slow corner                +18.460 ns                  +18.548 ns
   Power-virus power, typical                        160.58 mW (estimate)        188.91 mW (estimate)
   Cells placed, spares included                     59,793                      59,899
   ================================================  ==========================  ==============================

The spares draw only leakage. Figures marked *release-1.3* elsewhere on this
page hold for release 1.4's layouts to the same rounding.

The two spare flops that the bit uses join chains that held 1,066 flops,
chains 3 and 4 in the 1080p50 grade and chains 4 and 6 in the 1080p60 grade.
Four chains then hold 1,067 flops, so the scan pattern for release 1.4 is one
bit longer on those two chains than for release 1.3 (Scan).

Deliverables
------------

``make handoff`` builds every view from a clean checkout into
``build/handoff``, and ``make handoff-check`` reads each of them back (see the
run record Hand-off views, Read-back).

.. table::

   =============  ================================================  ================================================
   View           File in ``build/handoff``                         Content
   =============  ================================================  ================================================
   Layout         ``venc.gds``                                      Merged, SRAMs and standard cells included
   Abstract       ``venc.lef``                                      Outline, signal pins, supply taps, obstructions
   Netlist        ``venc.v``                                        Final, with scan chains, lockup latches, tie
                                                                    cells and antenna diodes, without fill
   Timing views   ``venc_<mode>_<corner>.lib``                      One for each of ``func``, ``shift`` and ``bist``
                                                                    at the slow, typical and fast corners, with
                                                                    leakage
   Parasitics     ``venc_slow.spef``, ``_typical``, ``_fast``       Sign-off's three RC corners
   Constraints    ``venc_func.sdc``, ``_shift``, ``_bist``          Every budget resolved to a number
   IR drop maps   ``runs/ir/`` (in the repository)                  One for each rail; release 2.0's in
                                                                    ``runs/ir/venc2`` and ``venc2_p60``, copied
                                                                    from its release runs (``make ir-maps``)
   Spare map      ``venc_spares.txt``                               From release 1.4, for information (Spare
                                                                    cells)
   =============  ================================================  ================================================

``views.txt`` in the same folder names the layout and commit of the views and
gives each file's size. Up to release 1.0 the views held ``func`` alone, as
``venc_slow.lib``, ``venc_typical.lib`` and ``venc_fast.lib``. Those names are
no longer written: the same views are now ``venc_func_slow.lib``,
``venc_func_typical.lib`` and ``venc_func_fast.lib``.

Outline and placement
---------------------

The block is a rectangle of 3,288.96 um by 1,164.24 um with its origin at the
lower left corner. Place every copy unrotated (orientation N). The views were
checked in that orientation only. A copy flipped about its horizontal axis
would put the AHB pins and the ``VDD`` taps on its south edge.

No edge may abut another copy or any other block. A 24 um ``VDD`` bus on
TopMetal1 runs along the north edge up to the outline, and a ``VSS`` bus along
the south edge, so the north edge of one copy against the south edge of the
next would short the rails. The north and south edges also carry the AHB,
clock, reset, scan and BIST pins, which your routing must reach from outside
the outline. Leave a channel between the copies that holds at least the
TopMetal1 spacing (1.64 um) and the routes to those pins. The west edge faces
the frame-store reader and the east edge the DMA.

The abstract closes Metal1 to Metal5 and TopMetal1 over the whole outline. Your
router may use TopMetal2 over the block and nothing else, and reaches the
supply only at the ten taps.

Interfaces
----------

Every signal pin is a 0.2 um wide pin at the outline. The budgets are the
specification's and count from the mean clock arrival at the block's
registers. The slack is the worst of the interface's ports in the flat layout
with the hand-off SDC and SPEF (*release-1.1*, ``make handoff-interface-slack``),
setup at the slow corner and hold at the fast corner.

.. table::

   ========================  ======  ======  =====  ======================  ======  ==========  ===========  ==========
   Interface                 Edge    Layer   Pins   Position (um)           Clock   Budget      Setup slack  Hold slack
   ========================  ======  ======  =====  ======================  ======  ==========  ===========  ==========
   Pixel input               west    Metal3  36     y 207.8 to 956.4        clk     3.5 ns      +1.135 ns    +0.076 ns
   Bitstream output          east    Metal3  67     y 348.1 to 790.1        clk     4.3 ns      +1.387 ns    +0.090 ns
   AHB-Lite                  north   Metal2  88     x 1,589.2 to 1,699.8    hclk    6.0 ns      +4.824 ns    +0.110 ns
   Scan, in ``shift``        south   Metal2  16     x 1,589.2 to 1,699.8    clk     16 ns       +20.480 ns   +0.037 ns
   BIST results, ``func``    south   Metal2  2      x 1,589.2 to 1,699.8    clk     4.35 ns     +1.592 ns    +0.376 ns
   ========================  ======  ======  =====  ======================  ======  ==========  ===========  ==========

The north pins include ``hclk`` and ``hresetn``. The south pins include
``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``bist_mode`` and
``bist_start``. Outside ``shift`` the specification gives the scan and BIST
ports no budget, so the constraints give them half the core period (3.0 ns in
the 1080p60 grade).

The timing views carry these ports in every mode (see Timing with the views).

Parasitics
----------

The SPEF files hold the parasitics that sign-off times the block with. The
typical file is one extraction of the final DEF in OpenROAD, with the kit's
rules for that extractor, the via resistances of the technology LEF and every
coupling under 0.1 fF grounded. The slow and fast files are scaled from it
as the Estimates below say. ``make handoff-check`` compares each corner with
sign-off's own extraction net by net and fails on a net above 10 fF that
differs by more than 1%, or on a net that only one of them lists.

.. table:: Hand-off parasitics against sign-off's (*release-1.1*)

   =========  =================  ======  ===============  ==================
   Corner     Total capacitance  Nets    Nets over 10 fF  Largest difference
   =========  =================  ======  ===============  ==================
   slow       592.59 pF          56,864  16,687           0.0005%
   typical    529.10 pF          56,864  14,795           0
   fast       465.61 pF          56,864  12,546           0.0005%
   =========  =================  ======  ===============  ==================

The SPEF files of the release 1.0 views (``views.txt`` naming commit
``c892a01``) came from the router's own extractor and hold 2.7% more
capacitance than sign-off's, 608.4 pF against 592.6 pF at the slow corner.
The rules file, the corner scaling and the layout were the same, and the
layout has no metal fill. The difference lies in the extractor's model. Over
the 15,623 nets above 10 fF at typical it ran from -6.1% to +28.7% with a
median of +2.1%, and 12,186 of those nets differed by more than 1%. It was
largest on short nets and clock nets (``clknet_leaf_54_u_cg_dct_gclk``,
14.60 fF against 11.34 fF). Those files also list 15 unconnected input ports
that sign-off leaves out. With them the setup slacks of the interfaces above
were up to 70 ps lower (pixel input +1.065 ns) and the hold slacks up to 3 ps
higher.

If you hold the release 1.0 views, take the SPEF, Liberty and SDC files again
from release 1.1 (commit ``8d79eb7``), since the timing views and the
resolved budgets are computed with the parasitics. The GDS, abstract and
netlist do not depend on them.

Clocks and resets
-----------------

``clk`` runs at 115 MHz (135 MHz in the 1080p60 grade) and ``hclk`` at
75 MHz, asynchronous to each other.
The clock arcs of the timing views include the block's insertion delay, so
your tree must deliver each clock pin early by that much to meet the budgets
as specified.

.. table:: Mean clock arrival at the registers after the clock pin (*closure-1*, ``make clock-report`` with sign-off's parasitics)

   =========  ========  ========  ========
   Clock      Slow      Typical   Fast
   =========  ========  ========  ========
   ``clk``    2.515 ns  1.581 ns  1.066 ns
   ``hclk``   0.774 ns  0.497 ns  0.341 ns
   =========  ========  ========  ========

The SRAM clock pins lead the ``clk`` registers by 0.89 to 1.08 ns at the slow
corner, by design. Both resets are active low and asynchronous at the pins.
Each must stay low for at least 8 cycles of ``hclk`` (107 ns) while both clocks
run. You may release them in either order. The logic runs from the third
rising edge of its own clock after its pin rises, and the register port
answers ERROR until ``clk`` has had 3 rising edges and then ``hclk`` 3 after
``rst_n`` rises. The VENC interface description (Resets) gives the ports'
behaviour around each reset.

Timing with the views
---------------------

You can time every mode of the block with the timing views and the abstract
alone. Each mode has a view at each corner. In the chip's scene for one mode
and corner, load that view, ``venc_<mode>_<corner>.lib``, and no other view of
the block.

.. table::

   =========  ==============================  ============================  ========================================================
   Mode       Clocks at the block's pins      Held at the block's pins      Arcs in the view
   =========  ==============================  ============================  ========================================================
   ``func``   ``clk`` 8.695 ns (7.407 ns),    ``test_mode`` 0,              Every port that the logic reads or drives, the resets
              ``hclk`` 13.333 ns              ``scan_en`` 0                 and the scan inputs included. ``scan_out`` has none,
                                                                            being held low, nor have the unread inputs
                                                                            (``pix_tdata[15:10]``, ``pix_tdata[31:26]``,
                                                                            ``ahb_addr[1:0]``, ``ahb_trans[0]``).
   ``shift``  ``clk`` and ``hclk`` 40 ns,     ``test_mode`` 1,              ``scan_in`` to the first register of its chain,
              the same edges                  ``scan_en`` 1                 ``scan_out`` from the last element, ``scan_en``,
                                                                            ``test_mode``, ``rst_n``, ``pix_tvalid``,
                                                                            ``pix_tlast`` and ``pix_tuser`` at the clock gates,
                                                                            and every output. The other inputs reach only
                                                                            register data inputs, which take the scan input
                                                                            here, and have none.
   ``bist``   As in ``func``                  ``test_mode`` 0,              As in ``func``
                                              ``scan_en`` 0,
                                              ``bist_mode`` 1
   =========  ==============================  ============================  ========================================================

The ``bist`` views are the ``func`` views under another library name. The
``bist`` mode differs from ``func`` only at the synchronized copy of
``bist_mode`` inside the block, and that changes no path at the ports.

Take the constraints of a mode from its hand-off SDC, ``venc_<mode>.sdc``,
which is written for the flat layout. Keep its clocks, uncertainty, derates,
case analysis on ports, exceptions and port delays. Leave out every command
that names a pin, cell, net or library cell inside the block (the case
analysis on the ``bist_mode`` synchronizer, and in ``shift`` the disabled data
checks of the scan registers): the views already carry them. The port delays
count from a register inside the block through ``-reference_pin``. Drop that
option, so that they count from the clock pin, and allow for the insertion
delay that the arcs include (see Clocks and resets). ``make handoff-check`` reads
each view back in this way.

The asynchronous inputs ``rst_n``, ``hresetn``, ``bist_mode`` and
``bist_start`` have no clock of their own. In ``func`` and ``bist`` the flat
layout bounds each of them by ``set_max_delay -ignore_clock_latency`` of one
core period (8.695 ns, or 7.407 ns in the 1080p60 grade) from the pin, with no
hold check. Their view keeps that
bound as a setup arc against ``clk`` (``hclk`` for ``hresetn``). The arc is
the delay from the pin to the first synchronizer register plus its setup time,
with no insertion delay in it. Time these pins with the same
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` as the
hand-off SDC does. A clocked input delay against these arcs would be
pessimistic by the insertion delay. ``scan_in[5]``, which feeds the ``hclk``
registers at the head of chain 5, has a ``clk`` input delay in these modes, and
its arc keeps the bound of the crossing from ``clk`` to ``hclk`` in the same
way. In ``shift`` the constraints give ``rst_n`` a 16 ns budget like the scan
ports, and its arcs are ordinary clocked arcs. ``hresetn``, ``bist_mode`` and
``bist_start`` then reach only register data inputs, whose checks ``shift``
turns off, so they have no arc there.

``venc_shift.sdc`` holds ``scan_en`` and ``test_mode`` at 1, as sign-off does,
and that turns their arcs off. The ``shift`` views still carry both pins' arcs
against the shift clocks at their 16 ns budget: setup and hold at the scan
registers and clock gates, and ``scan_en`` through the output gate to
``scan_out``. To time the change of ``scan_en`` around capture, leave out those
two ``set_case_analysis`` commands. The view's other arcs are written with
both pins held. With them free, the flat layout moves the hold slack of
``rst_n`` by 4 ps and no other port's slack but that of ``scan_out`` by more
than 0.4 ps (a trial at the slow corner on the *views-1* build).

Each output has an early and a late clock-to-output arc, and your STA takes the
late one for setup and the early one for hold. The early arc matches the flat
layout's path. The late arc stands 0.7 to 6.0 ps above it at the slow corner
and 0.2 to 2.1 ps at the fast corner, because the model writer's late pass
times the root of the clock tree and the output buffer slower than the flat
analysis does. The views carry these arcs as written, so the outputs' setup
slack is pessimistic by that much.

In a top with one copy, with the same SDC and SPEF, no port had more than
0.1 ps more slack through the views than in the flat layout, in any mode at any
corner. The largest loss was 5.6 ps, at the setup of ``scan_out[7]`` in
``shift`` at slow, and hold came within 1.5 ps (run ``views-2`` on a layout
equal to release 1.1's, run record Hand-off views). ``make handoff-check``
accepts a view that gives a port at most 5 ps more slack than the flat layout
and at most 10 ps less. The release 1.1 views had the late arcs set to the
early ones, which made the setup slack of some outputs up to 1.6 ps
optimistic.

Scan
----

Every flop is a scan flop in one of eight chains. Shift runs at up to 25 MHz
with ``test_mode`` and ``scan_en`` high, both clocks driven by the tester with
the same edges. A chain shifts on the rising edge, and a pattern reaches its
``scan_out`` after exactly its length in cycles. ``scan_out`` is an AND of the
last element and ``scan_en``, so it is low outside shift.

.. table:: Scan chains (*closure-1*, the stitch's chain list)

   =====  ===============  ================  ======  =========================================
   Chain  Input            Output            Length  Content
   =====  ===============  ================  ======  =========================================
   0      ``scan_in[0]``   ``scan_out[0]``   1,066   ``clk`` flops
   1      ``scan_in[1]``   ``scan_out[1]``   1,066   ``clk`` flops
   2      ``scan_in[2]``   ``scan_out[2]``   1,066   ``clk`` flops
   3      ``scan_in[3]``   ``scan_out[3]``   1,066   ``clk`` flops
   4      ``scan_in[4]``   ``scan_out[4]``   1,066   ``clk`` flops
   5      ``scan_in[5]``   ``scan_out[5]``   1,066   130 ``hclk`` flops, a lockup latch, 936 ``clk`` flops
   6      ``scan_in[6]``   ``scan_out[6]``   1,066   ``clk`` flops
   7      ``scan_in[7]``   ``scan_out[7]``   1,066   ``clk`` flops
   =====  ===============  ================  ======  =========================================

The lockup latch (``sg13g2_dllrq_1``) holds the last ``hclk`` bit for half a
cycle, where chain 5 passes to the ``clk`` tree. It adds no shift cycle.
Release 1.3 adds one ``clk`` flop to chain 5 and one to chain 7, which then
hold 1,067 flops each, and chain 5 holds 937 ``clk`` flops after its lockup
latch. The other six chains keep 1,066.
Release 1.4 adds one ``clk`` flop to two more chains (see Release 1.4).
The chain lengths change with every new layout. Take them from the chain list
that the layout build writes (``scan_chains.txt``) and from ``make scan-sim``.

Release 2.0 takes ``scan_en`` alone at every gate's test enable in both grades.
In the 1080p60 grade's release 1.4, one clock gate's test enable carries a
functional term. The pixel input's gate, ``u_cg_pixel.u_cell``
(``sg13g2_slgcp_1``), has ``SCE`` = ``scan_en`` OR the ``INPUT_HELD`` event
term OR the pending event, formed by spare cells of group 6, because the path
into its functional enable had no slack for the term (see the VENC channel
specification, Clock gating). In shift the gate is open as every other gate
is. In capture, with ``scan_en`` low, its ``SCE`` follows the event flop
``spare_g06_flop`` (chain 4) and the event term's inputs, all of them scan
flops, so the gate opens on state that the pattern loads, as a functional
enable does. Your ATPG setup must therefore take this gate's ``SCE`` from the
netlist. A setup that ties every gate's test enable to ``scan_en`` by rule, or
constrains each ``SCE`` pin to 0 in capture, models this gate wrongly and can
predict a closed gate where the silicon's is open. The 1080p50 grade and the
earlier releases of both grades take ``scan_en`` alone at every gate.

Memory BIST
-----------

The memory BIST tests all thirteen SRAMs at once at the core clock. The VENC
interface description (Memory BIST) gives the sequence:

1. Set ``bist_mode``, which stops every functional SRAM access.
2. After at least 8 ``clk`` cycles, raise ``bist_start`` for at least 3
   cycles.
3. Wait for ``bist_done``, which rises 10,248 ``clk`` cycles after
   ``bist_start`` rises (the testbench's ``+test=bist`` run prints
   ``bist_done after 10248 cycles``), within one cycle of synchronizer delay.
4. Read ``bist_fail``, which is high if any SRAM returned wrong data. Both
   outputs hold until the next start.
5. Clear ``bist_mode``, reset the core with ``rst_n`` and load the quantizer
   and code tables again, since the test overwrites them.

DMA stalls
----------

From release 1.3, bit 4 of ``STATUS`` (``FIFO_FULL``, VENC interface,
Registers) tells your driver that the bitstream DMA held the channel back. It
is sticky and is set in every cycle in which the output FIFO is full and
refuses a word of the packer. A hold for memory BIST does not set it.

Poll ``STATUS`` at the frame rate. A 1 means that the DMA held the channel
back during the last interval. The coding pipeline then stops behind the
FIFO, and unless the hold is shorter than the second pass's lead over the
input, the pixel input stalls (``pix_tready`` low) and the frame-store reader
has to wait. Take it as a sign that your DMA does not keep up with the
channel.

To clear the bit, write 0x10 to ``STATUS``. The other sticky bits
(``OVERRUN``, ``FRAMING`` and ``SHORTENED``) are write-1-to-clear too, so
write only bit 4 to clear only ``FIFO_FULL``. While the DMA still holds the
channel back, the bit is set again at once. A core reset clears it, and a
fabric reset alone keeps it.

Releases 1.0 to 1.2 lack the bit and read 0 there, so on them a 0 says
nothing about the DMA. No register gives the release, so your driver must
know from the chip which views it carries. Release 1.3 changes no pin, tap or
outline, and a chip takes it by swapping the block's views.

Status of the pixel input
-------------------------

From release 1.4, bit 5 of ``STATUS`` (``INPUT_HELD``, VENC interface,
Registers) tells your driver that the channel held the frame-store reader
back inside a frame. It is sticky and is set in every cycle in which the pixel
input holds a beat back (``pix_tvalid`` high, ``pix_tready`` low) after the
frame's first beat is taken and before its last. A wait at a frame boundary,
for ``ENABLE`` or for the channel, does not set it, and neither does a hold
for memory BIST.

Poll ``STATUS`` at the frame rate and read the bit beside ``FIFO_FULL``:

.. table::

   =============  ==============  ============================================================
   ``FIFO_FULL``  ``INPUT_HELD``  What held the reader back during the last interval
   =============  ==============  ============================================================
   0              0               Nothing inside a frame.
   1              0               The DMA held the channel back, but the pipeline took up the
                                  hold before it reached the input.
   1              1               A DMA stall held the channel back long enough to stop the
                                  input.
   0              1               The channel itself, because the content coded slower than
                                  one macroblock per 256 cycles (the power virus codes at
                                  259.1), or, with ``FRAMING`` set, because it filled a
                                  macroblock that ended early with ``pix_tlast``.
   =============  ==============  ============================================================

A hold behind a DMA stall sets both bits, because the FIFO holds the packer
back before the input stops. A hold on slow content costs no real time at up
to the power virus's rate (VENC channel specification, Power-virus rate), but
your reader must buffer the beats that it could not send meanwhile.

To clear the bit, write 0x20 to ``STATUS``. The other sticky bits are
write-1-to-clear too, so write 0x10 to clear only ``FIFO_FULL``, 0x20 to
clear only ``INPUT_HELD``, and 0x30 to clear both after you have read them.
While the input is still held, the bit is set again at once. A core reset
clears it, including the one that must follow memory BIST, and a fabric reset
alone keeps it.

Releases 1.0 to 1.3 lack the bit and read 0 there, so on them a 0 says
nothing about the reader. As for ``FIFO_FULL``, your driver must know from the
chip which views it carries.

Spare cells
-----------

From release 1.4 each grade carries groups of spare cells in its base
layers, 39 in release 1.4 and 40 in release 2.0 (VENC channel specification,
Late changes and spare cells). The
spares serve the block's own metal-only releases, which are made in this
repository with their own sign-off and reach you as new views with the same
outline, pins and taps. They are not meant for a change at the chip level.
Your chip owns only TopMetal2 above the block, the abstract shows no pin of a
spare, and the four channels share one GDS, so a chip-level edit would land
in every copy, outside the block's sign-off.

The map of the spares, ``venc_spares.txt`` in the hand-off folder, is handed
off for information. It gives one spare a line with its instance, master,
place (x and y in um in the block's coordinates), orientation and group. It
lists the spares that release 1.4 uses as well as the unused ones, without
telling them apart.

Power
-----

The table gives the power of one channel at the typical and slow corners for
three workloads: the power virus, the sustained workload of natural content at
the full rate (one macroblock per 256 cycles), and an idle channel after reset
with both clocks running and no traffic. Your chip carries four channels, so
the last column gives four times each total. The figures come from run
*release-1.1*: ``make power-table`` on the release 1.1 build, with sign-off's
extracted parasitics of each corner. Run *power-1* (run record Power table of
the final layout) gave the same figures on the release 1.0 database.

.. table:: Power of one channel in mW (*release-1.1*, generated by ``make power-table``)

   ====================  =======  ========  =========  =======  ======  =====  =====  ==========  ========
   Workload              Corner   Internal  Switching  Leakage  Total   Clock  SRAM   4 channels  Kind
   ====================  =======  ========  =========  =======  ======  =====  =====  ==========  ========
   Power virus           typical  136.74    23.79      0.016    160.55  17.52  87.06  642.2       Estimate
   Power virus           slow     110.39    19.57      0.081    130.03  14.08  70.12  520.1       Estimate
   Sustained, full rate  typical  63.84     17.87      0.016    81.73   13.93  26.60  326.9       Estimate
   Sustained, full rate  slow     51.32     14.69      0.080    66.08   11.19  21.19  264.3       Estimate
   Idle, clocks running  typical  2.18      0.87       0.016    3.07    2.49   0.11   12.3        Estimate
   Idle, clocks running  slow     1.75      0.72       0.081    2.55    2.00   0.14   10.2        Estimate
   ====================  =======  ========  =========  =======  ======  =====  =====  ==========  ========

Internal, switching and leakage add up to the total. Clock is the power of the
clock network's cells (the tree's buffers and inverters and the clock gates),
and SRAM that of the thirteen SRAMs. Both are parts of the total and of its
internal, switching and leakage power, not additions to it. A net's switching
power counts with the cell that drives it, so the clock wires and the register
clock pins that load them fall under Clock, while the registers' own internal
power at each clock edge does not.

Each figure is an estimate, because its activity comes from a simulation of
the final netlist without cell delays, which leaves out glitch power. Each
workload's activity is taken over a window of one run.

.. table:: Activity runs of *release-1.1*

   ====================  =============================  =================================================
   Workload              Run                            Window
   ====================  =============================  =================================================
   Power virus           testbench ``+test=virus``      Frame 1's first beat to frame 2's, 8,290 cycles
   Sustained, full rate  testbench ``+test=sustained``  Macroblock 32's first beat to 96's, 16,384 cycles
   Idle, clocks running  ``tests/power_idle_tb.sv``     17.4 to 104.4 us after the start, 10,000 cycles
   ====================  =============================  =================================================

The virus window is the one that sign-off's power check uses, and *release-1.1*
gives 160.55 mW where sign-off gave 160.54 mW. The tap currents and the drop
under Supply rest on sign-off's figure. The idle channel is measured with its
registers at their reset values. Loaded tables and settings are not covered.

Supply
------

Each rail enters through five taps on TopMetal1, where your TopMetal2 straps
must drop their vias. Each tap is a 6 um square pin on TopMetal1, and the
block draws no TopVia2 or TopMetal2. Keep 5 um between TopMetal2 lines where
one is wider than 5 um and they run side by side for over 50 um (the kit's
TM2.bR). The drop from the taps to any instance is within the block's 2%
budget. The drop in your straps up to the taps is the chip's own, and the
current of each tap is given below for that budget.

.. table:: Tap currents at 1.2 times the power-virus power (*release-1.1*, ``make ir-maps`` and ``make em-check``)

   ====  ==========  =================  ============  ==========  =====
   Rail  Edge        Position (um)      Current (mA)  Limit (mA)  Ratio
   ====  ==========  =================  ============  ==========  =====
   VDD   north       554.56, 1147.90    44.29         90          0.492
   VDD   north       1644.48, 1147.90   42.67         90          0.474
   VDD   north       2734.40, 1147.90   44.89         90          0.499
   VDD   south       1099.52, 16.34     14.30         90          0.159
   VDD   south       2189.44, 16.34     14.38         90          0.160
   VSS   south       554.56, 16.34      44.58         90          0.495
   VSS   south       1644.48, 16.34     42.56         90          0.473
   VSS   south       2734.40, 16.34     45.23         90          0.503
   VSS   north       1120.14, 1147.90   13.93         90          0.155
   VSS   north       2209.99, 1147.90   14.24         90          0.158
   ====  ==========  =================  ============  ==========  =====

Each rail carries 160.5 mA in total. The three taps on each rail's own edge
feed a TopMetal1 bus along that edge and take most of the current. The bus
runs from the die edge inward in two parts, 21.34 um and 11 um wide, with a
3 um slot between them, so that no TopMetal1 shape needs slits. The positions are the feed
points in the block's coordinates, and each lies inside its tap's pin (the
abstract of *closure-1* was checked for that). The pins are not always centred
on these points: the ``VDD`` pin at 1099.52 spans x 1,096.44 to 1,102.44, and
the ``VSS`` pin at 1120.14 spans x 1,119.15 to 1,125.15. The block's own drop
from the taps is at most 6.16 mV on ``VDD`` and 6.71 mV on ``VSS`` at this
current (*closure-1*), which leaves 17.8 mV and 17.3 mV of the 24 mV for the
chip's straps. The drop maps of each rail are in ``runs/ir/``.

A tap's own via array is the TopVia2 array that your strap drops on its 6 um
pin. The tech LEF's TopVia2 rules (0.9 um cuts, 1.06 um apart, 0.5 um
enclosure) fit 3 by 3 cuts on the pin, and at the kit's 10 mA per cut these
carry 90 mA, so fill each pin with the full array. The release runs rebuilt
the closure layout and gave the same tap currents.

Every current-density limit here, the 90 mA of a tap's array and the limits
that ``make em-check`` applies to the block's own grid, is the kit's rating
for 11 years of operation at 105 C with under 0.01% failures (SG13G2 Process
Specification Rev. 1.2, section 2.15 and note A.v). The slow corner, at which
the block is timed, is at 125 C, 20 C above that basis. The kit gives no
rating at 125 C, and no derating is applied in the ratios above. The currents
are 1.2 times those of the power virus at the typical corner (1.2 V). If the
junction of your chip can run above 105 C, or the chip must last longer than
11 years, derate the limits for your own temperature and lifetime before you
compare the tap currents with them. The worst tap uses 0.503 of its array,
and the worst segment of the block's grid 0.311 of its limit (Metal5,
*release-1.1*, ``make em-check``).

Estimates
---------

These figures rest on models rather than on a measurement of this layout:

- The tap currents and the drop rest on the simulated power-virus activity, in
  a simulation without cell delays, and on the Liberty power of the standard
  cells and SRAMs.
- The power table rests on simulations of the final netlist without cell
  delays, which leave out glitch power, and on the same Liberty power.
- The slow and fast parasitics are the one extraction with every capacitance
  scaled by 1.12 and 0.88, as sign-off takes its RC corners. Resistance is
  nominal in all three.
- The leakage in the timing views (78.6 uW slow, 16.2 uW typical, 37.5 uW fast,
  *closure-1*) comes from the Liberty leakage of the cells and SRAMs.

Bitstream format
----------------

The bitstream has the structure of VC-3, but its code tables and headers are
the project's own. It is not meant to be read by a SMPTE VC-3 decoder. Software
loads the code table and the quantizer table, so a decoder must use the same
tables.
