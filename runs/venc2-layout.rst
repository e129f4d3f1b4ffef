Release 2.0: first layout of both grades
========================================

Both grades of release 2.0 were built from the recovered RTL (the merged
status bits and the five area candidates) with the floorplan of the trial
(run record Floorplan trial of release 2.0), the tie groups of 16 and the
spare stage (run record Tie groups and spare stage), each with ``make final``
in the main build at ``NUM_CORES=8``, then ``make all`` and sign-off's timing
(``signoff run ... --only timing``). Both grades met every timing target in
the first layout, so no ECO stage was needed and none was run.

Synthesis
---------

.. table:: Synthesized netlists (``make synth``)

   ======  =======  =========  =====================  ==================================
   Grade   Cells    Registers  Area, synthesis units  Synthesis estimate
   ======  =======  =========  =====================  ==================================
   p50     45,194   8,057      2,409,197              met at 8.695 ns, +0.22 ns
   p60     45,966   8,057      2,415,366              -0.02 ns with the clock-tree estimate
   ======  =======  =========  =====================  ==================================

Layout
------

.. table:: Layout of each grade (runs ``v2-p50-1`` and ``v2-p60-1``)

   =============================================  =========================  =========================
   Figure                                         1080p50 (``venc2``)        1080p60 (``venc2_p60``)
   =============================================  =========================  =========================
   Die                                            3,288.96 x 1,111.32 um     3,288.96 x 1,111.32 um
   Placed utilization (placed range 50 to 55%)    52.9%                      53.1%
   Routed utilization without spares (55 to 57%)  56.1%, 960,182 um2         56.2%, 962,441 um2
   Spares                                         40 groups, 680 cells,      40 groups, 680 cells,
                                                  0.49 points                0.49 points
   Cells, spares included                         56,671                     56,709
   Global-route overflow                          13 gcell edges, 1 track    20 gcell edges, 1 track
   Detailed-route violations                      0                          0
   Setup WNS, ``func``, slow corner               +0.371 ns                  +0.426 ns
   Hold WNS, fast corner                          +0.093 ns                  +0.089 ns
   ``shift`` setup WNS, slow corner               +18.514 ns                 +19.055 ns
   Skew / insertion, slow corner                  0.319 / 2.809 ns           0.289 / 2.504 ns
   =============================================  =========================  =========================

The slacks are sign-off's, on its own extraction. Skew and insertion come
from ``make clock-report`` on the hand-off parasitics. The routed floorplan
check passed on both layouts with the spare map, and so did the spare reach
check (every output of the 40 groups reached on Metal1 to Metal4), the
TopMetal2 check and the power sources' check.

Compared with release 1.4, the 1080p60 grade gained 0.415 ns of setup slack
(+0.011 ns in release 1.4), mostly from the recovered analyzer and rate
controller, whose paths were among the worst, and from the shorter band. The
1080p50 grade has +0.371 ns against +0.272 ns.

The global route still ends with single-track overflow on 13 (p50) and 20
(p60) gcell edges. Detailed routing ends with no violation, as in every
release since 1.0.

Sign-off
--------

``make signoff`` of the 1080p50 grade in the main build (run ``v2-p50-1``)
passed every check that ran, and the kit's extra DRC rules ran in the same run.
The 1080p60 grade's extra DRC rules ran in a run of their own
(``--only drc``) beside it. The release runs from a clean checkout follow in
run record Release runs, Release 2.0.

Area against release 1.4
------------------------

The tables compare the generated area tables of both layouts (``make
area-breakdown``): release 1.4's 1080p50 metal-only layout (Standard-cell area
of level venc_metal) and release 2.0's 1080p50 layout from its release run
(Standard-cell area of level venc2). Figures are standard-cell area in um2.

.. table:: Standard-cell area by kind, 1080p50

   =========================================  ============  ============  ==========
   Kind                                        Release 1.4   Release 2.0      Change
   =========================================  ============  ============  ==========
   Scan flops                                      541,689       511,652     -30,037
   Logic at its synthesized size                   342,094       332,084     -10,010
   Tie cells                                        15,459         4,122     -11,337
   Clock-tree buffers and inverters                 28,767        28,628        -139
   Hold buffers                                      4,099         6,109      +2,010
   Other repair buffers                             55,862        54,655      -1,207
   Logic rebuilt by repair                           6,989         5,227      -1,762
   Resizing of synthesized cells                     1,147           816        -331
   Spare cells                                       8,138         8,346        +208
   Antenna diodes                                   16,400        16,417         +17
   Clock gates, lockup latch, scan-out gates           473           472          -1
   Total                                         1,021,117       968,529     -52,588
   =========================================  ============  ============  ==========

.. table:: Standard-cell area by unit, 1080p50

   ==================================  ============  ============  ==========
   Unit                                 Release 1.4   Release 2.0      Change
   ==================================  ============  ============  ==========
   Pixel input                               13,345        13,251         -94
   DCT                                      306,837       303,041      -3,796
   Analyzer                                 107,060        81,167     -25,893
   Coefficient window                       115,967       104,553     -11,414
   Rate controller                           76,542        68,009      -8,533
   Quantizer                                 82,359        82,494        +135
   Run-level coder                           47,007        46,583        -424
   Variable-length coder                    106,454       108,011      +1,557
   Packer                                    34,900        34,466        -434
   Output FIFO                               59,734        57,317      -2,417
   Register bank                             15,604        15,384        -220
   AHB slave                                 12,572        11,864        -708
   Memory BIST                               30,627        30,415        -212
   Clock roots, resets, synchronizers         1,918         2,415        +497
   Scan chains                                1,499           933        -566
   Shared by several units                      553           279        -274
   Spare groups                               8,138         8,346        +208
   Total                                  1,021,117       968,529     -52,588
   ==================================  ============  ============  ==========

The cells shrink by 52,588 um2 (5.2%): the scan flops of the 475 registers
that the RTL dropped (30,037 um2, most of it in the analyzer's records, the
window and the rate controller), the logic of the same units, and the tie
cells in groups of 16 (11,337 um2). Hold buffers grow by 2,010 um2 (699
cells against 502). In release 2.0, 416 of them delay scan shift and 75 the
table SRAMs' data inputs. The run record Hold buffers against release 1.4
traces the growth. The die
falls from 3,288.96 x 1,164.24 um (3,829,139 um2) to 3,288.96 x 1,111.32 um
(3,655,087 um2), 174,052 um2 or 4.5% less, at 56.1% utilization on the
function's cells.

Not run
-------

No ECO stage, since no violation was left. The layouts were built once each,
on one placement seed.
