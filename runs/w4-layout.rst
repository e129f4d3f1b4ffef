First layout of the four-SRAM window derivative
================================================

Both grades of the derivative were laid out in the outline that the placement trial fixed (run
record Floorplan trial of the four-SRAM window derivative): 267 rows, a die of 3,288.96 x 1,031.94
um (3,394,009 um2), the window row along the north edge and the tables along the south edge west of
the opening. Each grade ran ``make place final`` at ``NUM_CORES=8`` from commit ``c7e6635``, then
``make check-routed``, ``make clock-report`` and ``make signoff-timing`` (sign-off's slack,
electrical and clock checks on its own extraction), and ``make endpoint-slack`` on those parasitics.
Both grades met every timing target that was run, in the first layout of the 1080p50 grade and the
second of the 1080p60 grade.

Port buffer of ``bs_tready``
----------------------------

The first layout of the 1080p60 grade (commit ``aa4187f``, run *w4-p60-0*)
met setup and hold but failed sign-off's electrical check::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: bs_tready

The flow buffers every port before global placement. At 7.407 ns the timing-driven global placement
removed the buffer of ``bs_tready`` again, since the port's path into the skid buffer of the output
FIFO is among the tight ones, and left the port on a NAND gate and a NAND gate with an inverted
input. The 1080p50 grade kept its buffer. The derivative's placement hook now puts a
``sg13g2_buf_4`` on any input port that placement left on logic, clocks aside, and holds that
instance through repair (commit ``c7e6635``). It buffered ``bs_tready`` alone in the 1080p60 grade
and nothing in the 1080p50 grade, whose layout is unchanged.

Layout
------

.. table:: Layout of each grade (runs *w4-p50-1* and *w4-p60-1*)

   ================================================  ============================  ============================
   Figure                                            1080p50 (``venc2_w4``)        1080p60 (``venc2_w4_p60``)
   ================================================  ============================  ============================
   Die                                               3,288.96 x 1,031.94 um        3,288.96 x 1,031.94 um
   Placed utilization (placed range 50 to 55%)       53.2%                         53.7%
   Routed utilization without spares (55 to 57%)     55.7%, 911,725 um2            55.9%, 914,635 um2
   Spares                                            38 groups, 646 cells,         36 groups, 612 cells,
                                                     0.48 points                   0.46 points
   Cells, spares included                            53,077                        53,579
   Global-route overflow, first / last               5 / 1 gcell edges             5 / 3 gcell edges
   Detailed-route violations                         0                             0
   Setup WNS, ``func`` and ``bist``, slow corner     +0.903 ns                     +0.246 ns
   Setup WNS, ``func``, typical / fast corner        +2.324 / +2.947 ns            +1.285 / +1.812 ns
   Setup WNS, ``shift``, slow corner                 +18.750 ns                    +18.948 ns
   Hold WNS, every mode, slow / typical / fast       +0.258 / +0.144 / +0.071 ns   +0.234 / +0.153 / +0.079 ns
   Skew / insertion, ``clk``, slow corner            0.218 / 2.380 ns              0.183 / 2.522 ns
   SRAM clock lead, slow corner                      0.907 to 1.060 ns, every      window 1.329 to 1.463 ns,
                                                     SRAM                          others 0.973 to 1.068 ns
   ================================================  ============================  ============================

The slacks are sign-off's, on its own extraction, at the three corners of each of the three modes.
Skew, insertion and leads come from ``make clock-report`` on the hand-off parasitics, which passed
in every mode and corner, each SRAM against its own window. ``make clock-report-negative`` refused
the window SRAMs of ``venc2_w4_p60`` held to 0.8 to 1.3 ns. The routed floorplan check passed on
both layouts with the spare map, and so did the placed floorplan check and its negatives, the spare
reach check, the TopMetal2 check, the placement checks and the power sources' check, once the
derivative's taps replaced release 2.0's in both sign-off configurations (commit ``571558c``).

Against release 2.0's 1080p50 layout (run *v2-p50-1*), the die is 261,078 um2 or 7.1% smaller, and
the function's cells are 48,457 um2 smaller (911,725 against 960,182 um2).

Timing
------

.. table:: Worst setup endpoint by unit, ``func`` at the slow corner on sign-off's parasitics (``make endpoint-slack``)

   =================  =========  =========  ============================================================================
   Unit               p50        p60        Worst path, 1080p60 grade
   =================  =========  =========  ============================================================================
   ``u_window``       +1.350     +0.245     ``u_window.read_sel3[2]`` to ``u_window.wrd_coef[16]``
   Window SRAMs       +1.148     +0.281     ``u_sram_win_a1`` macro ``DOUT[4]`` to its ``dout[4]``
   ``u_vlc``          +0.959     +0.294     ``u_vlc.spare_near[7]`` to itself
   ``u_analyzer``     +1.096     +0.330     ``u_analyzer.s1_factor0[0][5]`` to ``u_analyzer.s2_length[0][4]``
   ``u_out_fifo``     +1.198     +0.355     ``bs_tready`` to ``u_out_fifo.bs_tdata[20]``
   ``u_dct``          +0.959     +0.360     ``u_dct.col_step[0]`` to ``u_dct.col_acc[2][26]``
   ``u_rate_ctrl``    +0.999     +0.421     ``u_rate_ctrl.act_step[0]`` to ``u_rate_ctrl.prod[21]``
   FIFO SRAMs         +1.442     +0.468     ``u_sram_fifo_lo`` macro ``B_DOUT[1]`` to its ``dout[1]``
   ``u_packer``       +1.254     +0.506     ``u_vlc.queue_rp[1]`` to ``u_packer.words_left[23]``
   ``u_cg_pixel``     +1.362     +0.590     ``pix_tlast`` to the pixel gate's enable
   ``u_rlc``          +1.131     +0.660     ``u_quant.queue_rp[2]`` to ``u_rlc.g_entry[7].entry[0]``
   ``u_quant``        +0.902     +0.668     ``u_window.wrd_coef[54]`` to ``u_quant.queue_data[4][50]``
   =================  =========  =========  ============================================================================

The 1080p60 grade's worst path is the window's read select, ``read_sel3``, which picks two lanes of
each bank of the coded half into ``wrd_coef`` and fans out to all 64 bits; the window macro's
``DOUT`` follows at +0.281 ns with the lead of 1.33 to 1.46 ns. The 1080p50 grade's worst is the
quantizer table's ``DOUT`` registers into the quantizer's queue (+0.902 ns). Hold is tightest on
scan paths at the fast corner: ``u_bist.mismatch[5]`` into an analyzer flop's scan input (+0.071 ns,
1080p50) and ``scan_in[4]`` into ``u_bist.mismatch[7]`` (+0.079 ns, 1080p60).

Congestion
----------

The global route of both first layouts ended with single-track overflow at the window row's pin edge
under the east end of ``u_sram_win_a1``, one edge in the 1080p50 grade (x 1,411 um) and three in the
1080p60 grade (x 1,361 um), 0 to 45 um below the keep-out. The design review (Release 2.1, R3) allows
such edges only at the band macros' corners, so the floorplan was changed and both grades were laid
out again (runs *w4-p50-2* and *w4-p60-2*, commit ``005e199``).

Cause
~~~~~

Every overflowing edge is a horizontal one, on Metal3 and Metal5, while the vertical layers there are
less than half used. The route guides of *w4-p50-1* show the 86 um below ``a1`` carrying 16.7 horizontal
tracks a gcell edge on average, with 295 of its 1,308 edges at 20 or more against an adjusted capacity
of 20 to 21, and the same strip below ``b0`` 13.5, while the band further south carries about 10. Most
of it is the window's own traffic: the read multiplexer's nets between the halves, and the data, mask
and BIST nets that run along each macro's pin edge. At the east end of ``a1`` the AHB nets come on top.
They come down the channel and turn west along the pin edge to the port buffers, which placement had put
in the strip at x 1,209 to 1,473 um, and on to the AHB slave, which the register bank pulls to x 1,218
um (1080p50). There the strip carried 19.3 tracks a gcell edge on average, and the AHB nets made 23%
(1080p50) and 20% (1080p60) of the guide crossings, ``ahb_rdata`` on Metal5 and ``ahb_wdata`` and
``ahb_addr`` on Metal3. Band logic stood in the strip as well, such as 450 analyzer cells under the east
end of ``a1`` (1080p50) and 671 DCT cells under the west end of ``b0`` (1080p60).

Fix
~~~

The derivative's floorplan script makes two changes (commit ``005e199``):

- The AHB slave's 128 registers stand in an inclusive region of 240 x 80 um centred under the channel,
  80 um below the keep-out (x 1,524.48 to 1,764.48 um, y 509.14 to 589.14 um). The port buffers then
  stand under the channel, the port nets cross the strip on the vertical layers, and the slave's nets
  to the register bank run west below the strip. Between x 1,100 and 1,584 um the AHB slave's and
  register bank's nets crossed 2,825 horizontal gcell edges in the strip and 1,373 below it in
  *w4-p50-1*, and 38 and 5,770 in *w4-p50-2*.
- A soft placement blockage covers the strip from 20 to 45 um below the keep-out along ``a1`` and
  ``b0`` (x 799.68 to 2,489.28 um, y 624.14 to 649.14 um). The window's pin-edge registers keep the
  20 um next to the keep-out, the band's units start below the blockage, and the horizontal nets get
  rows without cell pins. The placer leaves the blockage 3 to 4% full, with clock and repair buffers.

Each change alone was not enough. Since the placer's seed alone moves single edges, each floorplan was
placed with four seeds of global placement (``-random_seed``, seed 1 being the flow's) in each grade,
and taken through the clock trees and the global route with ``make floorplan-trial-single-row``.

.. table:: Overflowing gcell edges after the last global route, seeds 1 to 4 (runs *w4-grt-...*)

   ==================================  ============  ======================  ============  ======================
   Floorplan                           1080p50       Where                   1080p60       Where
   ==================================  ============  ======================  ============  ======================
   As laid out first (``e638229``)     1, 1, 1, 0    ``a1`` pin edge         3, 1, 2, 2    ``a1`` pin edge, one
                                                                                           band edge in seed 3
   AHB slave region only               0, 0, 1, 1    ``a1`` pin edge         1, 0, 0, 0    ``b0`` pin edge
   Soft blockage only                  0, 0, 0, 1    ``a1`` pin edge         5, 1, 0, 1    ``a1`` pin edge, one
                                                                                           band edge in seed 2
   Both (``005e199``)                  1, 0, 1, 0    ``fifo_hi`` corner      0, 0, 0, 0    none
   ==================================  ============  ======================  ============  ======================

With the AHB region alone, the east end of ``a1`` cleared, and single edges came up where ``a1``'s
address and clock pins crowd (x 1,181 um) and at the west end of ``b0``. With the blockage alone, the
1080p60 grade overflowed five edges at the east end of ``a1``, where the AHB nets still ran. With both,
no window pin edge overflowed in eight runs, and the only edges left are single tracks at the west
corner of ``u_sram_fifo_hi``'s pin edge, which the design review allows and which stay listed.

.. table:: Setup WNS of ``func`` at the slow corner on the global route, seeds 1 to 4, in ns

   ==================================  ===============================  ===============================
   Floorplan                           1080p50                          1080p60
   ==================================  ===============================  ===============================
   As laid out first (``e638229``)     +0.907, +1.137, +0.700, +0.669   +0.159, +0.164, +0.241, +0.190
   Both (``005e199``)                  +0.822, +0.679, +0.838, +0.878   +0.294, +0.293, +0.265, +0.286
   ==================================  ===============================  ===============================

The 1080p50 grade stays within the spread of the first floorplan, and the 1080p60 grade gains 0.1 ns
on average. Hold at the slow corner stays at +0.27 ns or more in every run of the new floorplan, and
the window macro's ``DOUT`` path into its registers is no worse (in the 1080p60 grade +0.297 ns against
+0.192 ns for half A and +0.323 ns against +0.316 ns for half B, averaged over the seeds).

.. table:: Horizontal route guides a gcell edge on Metal3 and Metal5 at the east end of ``a1`` (x 1,296 to 1,440 um, 0 to 86 um below the macro), flow seed

   ========================================  =============  =============  =============  =============
   Figure                                    w4-p50-1       w4-p50-2       w4-p60-1       w4-p60-2
   ========================================  =============  =============  =============  =============
   Mean over the gcell edges                 19.3           15.3           19.3           14.9
   Gcell edges at 20 or more, of 240         120            14             133            12
   AHB nets' share of the crossings          23%            0              20%            0
   ========================================  =============  =============  =============  =============

.. figure:: w4-congestion.png

   Cells by unit at the global route of runs *w4-p60-1* (top) and *w4-p60-2* (bottom), with the colours
   of the placement trial's picture: the AHB slave is teal and the register bank maroon.

Second layout
~~~~~~~~~~~~~

Both grades ran ``make place final`` at ``NUM_CORES=8`` from commit ``005e199``, then ``make
check-routed``, ``make check-floorplan``, ``make clock-report`` and sign-off's slack, electrical and
clock checks (``signoff run ... --only slack,electrical,clocks``, each in a folder of its own), which
passed on both grades.

.. table:: Layout of each grade (runs *w4-p50-2* and *w4-p60-2*)

   ================================================  ============================  ============================
   Figure                                            1080p50 (``venc2_w4``)        1080p60 (``venc2_w4_p60``)
   ================================================  ============================  ============================
   Routed utilization without spares (55 to 57%)     56.0%, 917,424 um2            55.9%, 915,358 um2
   Spares                                            36 groups, 612 cells,         36 groups, 612 cells,
                                                     0.46 points                   0.46 points
   Cells, spares included                            53,381                        53,555
   Global-route overflow, first / last               1 / 1 gcell edges, at         0 / 0
                                                     ``fifo_hi``'s corner
   Detailed-route violations                         0                             0
   Setup WNS, ``func`` and ``bist``, slow corner     +0.395 ns                     +0.277 ns
   Setup WNS, ``func``, typical / fast corner        +2.319 / +2.964 ns            +1.402 / +1.907 ns
   Setup WNS, ``shift``, slow corner                 +18.292 ns                    +19.092 ns
   Hold WNS, every mode, slow / typical / fast       +0.284 / +0.146 / +0.063 ns   +0.288 / +0.140 / +0.058 ns
   Skew / insertion, ``clk``, slow corner            0.212 / 2.503 ns              0.136 / 2.429 ns
   SRAM clock lead, slow corner                      0.994 to 1.045 ns, every      window 1.361 to 1.395 ns,
                                                     SRAM                          others 0.976 to 1.034 ns
   ================================================  ============================  ============================

The 1080p60 grade's worst path moved into the rate controller (``u_rate_ctrl.w_nmb[4]`` to
``u_rate_ctrl.prod[21]``, +0.277 ns). The 1080p50 grade lost half a nanosecond against *w4-p50-1*:
its worst path is the window's read select, ``u_window.read_sel3[2]`` to ``u_window.wrd_coef[41]``
(+0.395 ns), which runs from under ``a1`` to the multiplexer under ``b1`` and back. Three of its nets
are 420 to 880 um long and driven by ``sg13g2_a22oi_1``, ``sg13g2_buf_1`` and ``sg13g2_nand2_1``. The
flow's final timing, on the router's extraction, puts the same path at +1.055 ns and its worst at
+0.898 ns, so repair left those drivers as they were. Sign-off's extraction gives the three nets 11 to
12% more capacitance and the path 0.66 ns more delay. The 1080p60 grade, where the two extractions
agree to 12 ps, did not show this. The cells grew by 5,699 um2 in the 1080p50 grade and by 723 um2 in
the 1080p60 grade against the first layouts.

Not run
-------

The full sign-off (design, bench, coverage, mutants, gate simulations, DRC with the extra rules, LVS,
antenna, power and IR), the strict antenna deck, the hand-off views and their checks, the area table
by kind and unit (``make area-breakdown``, which needs sign-off's cell area) and the trace of the
hold buffers were not run on these layouts. No ECO stage was needed. Each grade was laid out once in
this outline before the congestion fix and once after it. The seed runs of the congestion fix were
taken to the global route only, and ``make endpoint-slack`` was not run on the second layouts.
