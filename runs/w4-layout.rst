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

The global route of both grades ends with single-track overflow at the window row's pin edge under
the east end of ``u_sram_win_a1`` (x 1,300 to 1,380 um), one edge in the 1080p50 grade and three in
the 1080p60 grade, where the AHB nets from the channel pass the window's pin-edge registers on their
way to the AHB slave under ``a1``. The design review (Release 2.1, R3) expected such edges only at
the band macros' corners;
these are the cost of the tables' place that the trial recorded. Detailed routing started from them
and ended with no violation in either grade.

Not run
-------

The full sign-off (design, bench, coverage, mutants, gate simulations, DRC with the extra rules, LVS,
antenna, power and IR), the strict antenna deck, the hand-off views and their checks, the area table
by kind and unit (``make area-breakdown``, which needs sign-off's cell area) and the trace of the
hold buffers were not run on these layouts. No ECO stage was needed. Each grade was laid out once in
this outline.
