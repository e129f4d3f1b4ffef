Floorplan trial of the four-SRAM window derivative
===================================================

The derivative holds the coefficient window in four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` in one row
along the north edge of the core, at release 2.0's window x (9.60, 799.68, 1,704.80 and 2,494.88 um),
pins south, with the 120.64 um channel between the pairs for the AHB pins and ``hclk``. The five band
macros stand on the south edge, pins north. The FIFOs stand side by side at the east end,
``u_sram_fifo_lo`` at x 1,902.78 um and ``u_sram_fifo_hi`` at x 2,593.87 um, next to the bitstream
pins, and the south edge is open from the channel to ``fifo_lo`` for ``clk``, the resets, scan and
BIST. The keep-outs are 15 um along the window row's pin edge and 30 um along the band macros'. The
taps keep release 2.0's x, the north ones 5 um inside the core's top edge, and the west and east pins
keep release 1.4's order in the band above the south macros.

Before the outline was fixed, both grades were placed, given their clock trees and globally routed
with the quantizer table and both code tables in each of two places:

- Place A: along the south edge at the west, abutted from x 323.04 to 1,584.16 um, ending at the
  channel's west side (the single-row plan of the area study, section The smallest outline).
- Place B: in the band over the FIFOs, pins south toward the FIFOs' pins, 80 um below the window
  row's pin edge and from x 1,804.80 to 3,065.92 um, with a soft blockage 35 um deep behind each
  table (release 2.0's table group).

Runs
----

The netlists are the derivative's first synthesis (``make synth GRADE=w4`` and ``GRADE=w4_p60``):
44,654 cells at 8.695 ns and 44,987 cells at 7.407 ns, 7,718 flops each. Each run is ``make place
floorplan-trial-single-row`` at ``NUM_CORES=8``: placement with scan flops and clock gates, the clock
trees with the early SRAM branch, and the route stage's first step in a folder of its own (spares,
SRAM diodes, global route with repair, antenna repair). The trial script then times the ``func`` mode
at the slow corner on the global route's parasitics, with the flow constraints (5% late and early
derate on cells and nets, 0.30 / 0.05 ns setup and hold uncertainty on ``clk``), reads the SRAM clock
leads and sorts the overflowing gcell edges by place. Place A ran in the clone at commit ``a090704``,
place B in a work tree of the same commit with ``TABLE_PLACE = east``.

Runs *trial-w4-A-p50*, *trial-w4-B-p50*, *trial-w4-A-p60* and *trial-w4-B-p60* used the planned
height of 271 rows (die 3,288.96 x 1,047.06 um). Runs *trial2-w4-A-...* (267 rows) and
*trial2-w4-B-...* (270 rows) repeated them at the height that 56% gives each place, with seven spare
columns in place of eight and the corrected clock lead of the 1080p60 grade (both below), and serve
as a second sample of each place.

.. table:: Trial layouts at global route

   ================  ====  ===========  ============  ===========  ===================  ========  =========  ==========
   Run               Rows  Cells (um2)  Utilization   Spares       Overflow, first /    Wire (m)  Setup WNS  Hold WNS,
                                                      (points)     last (edges)                   (ns)       slow (ns)
   ================  ====  ===========  ============  ===========  ===================  ========  =========  ==========
   trial-w4-A-p50    271   907,592      53.8%         0.49 (40)    4 / 2                4.10      +0.522     +0.270
   trial-w4-B-p50    271   909,767      55.3%         0.47 (37)    0 / 0                4.01      +0.966     +0.290
   trial-w4-A-p60    271   916,479      54.3%         0.49 (40)    4 / 2                4.17      +0.123     +0.280
   trial-w4-B-p60    271   915,528      55.6%         0.44 (35)    2 / 1                4.05      +0.092     +0.296
   trial2-w4-A-p50   267   911,529      55.7%         0.48 (38)    5 / 1                4.14      +0.907     +0.273
   trial2-w4-B-p50   270   910,408      55.7%         0.45 (35)    3 / 3                4.04      +0.737     +0.297
   trial2-w4-A-p60   267   916,428      56.0%         0.46 (36)    6 / 2                4.16      +0.251     +0.298
   trial2-w4-B-p60   270   916,457      56.1%         0.45 (35)    0 / 0                4.03      +0.206     +0.315
   ================  ====  ===========  ============  ===========  ===================  ========  =========  ==========

Cells are the function's standard cells without fill and spares, and utilization is their share of
the core less macros and keep-outs, as the routed floorplan check measures it. Spares give their
points of utilization and, in brackets, the groups placed. Overflow counts the gcell edges over the
router's adjusted capacity after its first global route and after the last incremental one
(``GRT-9010``). All but one are one track over; one edge of *trial-w4-A-p60* is three over at the
last route.

Timing
------

Slack is setup slack of ``func`` at the slow corner with the built trees and the global route's
wires. Each cell gives the 271-row run, then the second run.

.. table:: Paths of the plan, worst of each (runs *trial-w4-...* / *trial2-w4-...*)

   ========================================================  =================  =================  =================  =================
   Path                                                      A, 1080p50         B, 1080p50         A, 1080p60         B, 1080p60
   ========================================================  =================  =================  =================  =================
   Window macro ``DOUT`` into its ``DOUT`` registers         +1.118 / +1.149    +1.186 / +1.142    +0.245 / +0.251    +0.092 / +0.206
   Window ``DOUT`` registers and read multiplexer into       +3.725 / +4.111    +4.570 / +4.438    +2.852 / +3.075    +3.181 / +3.334
   ``wrd_coef``
   ``wrd_coef`` into the quantizer                           +1.213 / +1.527    +1.047 / +1.326    +0.936 / +0.825    +0.751 / +0.592
   Pair stage into the input flops, worse half               +4.801 / +4.606    +4.927 / +3.643    +3.059 / +3.329    +3.211 / +2.921
   Input flops into the window SRAMs                         +3.775 / +4.498    +4.371 / +3.301    +2.880 / +3.237    +2.667 / +2.811
   Quantizer table ``DOUT`` registers into the quantizer     +1.348 / +1.640    +1.248 / +1.576    +1.066 / +0.856    +0.804 / +0.897
   Code tables' ``DOUT`` registers into the coder            +0.721 / +0.963    +1.233 / +0.963    +0.550 / +0.560    +0.277 / +0.533
   Coder's queue into the packer                             +1.139 / +1.347    +1.501 / +1.237    +0.609 / +0.986    +0.798 / +0.732
   FIFO macro ``DOUT`` into its ``DOUT`` registers           +1.779 / +1.611    +1.839 / +1.654    +0.470 / +0.496    +0.569 / +0.491
   FIFO ``DOUT`` registers to the bitstream registers        +5.502 / +5.752    +5.243 / +5.553    +4.867 / +4.730    +4.249 / +4.187
   Bitstream registers to the ``bs_*`` ports                 +2.904 / +2.983    +3.033 / +3.095    +1.137 / +1.260    +1.828 / +1.735
   BIST address copies into the window SRAMs                 +5.037 / +5.317    +5.096 / +4.886    +3.009 / +3.388    +3.058 / +3.203
   ``pix_tvalid`` into the pixel gate's enable               +0.957 / +1.374    +1.695 / +1.652    +0.662 / +0.518    +0.181 / +0.820
   Analyzer into the rate controller                         +1.035 / +1.298    +1.444 / +1.269    +0.694 / +0.617    +1.004 / +0.766
   ========================================================  =================  =================  =================  =================

.. table:: Worst endpoint by unit, setup slack in ns (runs *trial-w4-...*, 271 rows)

   ===================  =========  =========  =========  =========  ==================================================================
   Unit                 A, p50     B, p50     A, p60     B, p60     Worst path of A, p60
   ===================  =========  =========  =========  =========  ==================================================================
   ``u_dct``            +0.522     +0.979     +0.123     +0.138     ``u_dct.fly_diff[1]`` to ``u_dct.col_acc[1][24]``
   Window SRAMs         +1.118     +1.186     +0.245     +0.092     ``u_sram_win_b1`` macro ``DOUT[60]`` to its ``dout[60]``
   ``u_vlc``            +0.651     +1.115     +0.403     +0.277     ``u_vlc.reserve_factor[5]`` to ``u_vlc.spare_near[6]``
   ``u_rate_ctrl``      +0.777     +0.966     +0.430     +0.320     ``u_rate_ctrl.mul_low[5]`` to ``u_rate_ctrl.base[2]``
   ``u_analyzer``       +1.079     +1.175     +0.515     +0.465     ``u_analyzer.s1_factor0[0][3]`` to ``u_analyzer.s2_length[0][4]``
   ``u_packer``         +1.139     +1.501     +0.609     +0.798     ``u_vlc.queue_rp[1]`` to ``u_packer.words_left[23]``
   ``u_out_fifo``       +1.115     +1.779     +0.756     +0.617     ``bs_tready`` to ``u_out_fifo.skid_count[2]``
   ``u_rlc``            +0.984     +1.097     +0.843     +0.525     ``u_quant.queue_rp[1]`` to ``u_rlc.g_entry[7].entry[3]``
   ``u_quant``          +1.213     +1.047     +0.936     +0.751     ``u_window.wrd_coef[63]`` to ``u_quant.queue_data[4][50]``
   ``u_pixel_in``       +1.392     +1.843     +0.986     +0.561     ``pix_tuser`` to ``u_pixel_in.mb_index[13]``
   ``u_ahb``            +1.601     +1.605     +1.197     +4.495     ``scan_in[2]`` to ``u_ahb.word_addr[4]`` (crossing bound)
   ``u_window``         +2.715     +2.248     +1.341     +1.431     ``u_window.read_sel3[1]`` to ``u_window.wrd_coef[34]``
   ``u_regs``           +2.735     +2.471     +1.754     +1.766     ``u_rlc.occupancy[3]`` to ``u_regs.hx_rdata[18]``
   ``u_bist``           +4.005     +3.416     +2.637     +1.092     ``u_sram_win_a0.dout[32]`` to ``u_bist.mismatch[0]``
   ===================  =========  =========  =========  =========  ==================================================================

No path of the plan fails in either place or grade. At 7.407 ns the tightest are the window macro's
``DOUT`` into its registers, which the clock lead sets, and, among the paths that the table place
moves, the code tables into the coder (+0.277 to +0.560 ns), the coder's queue into the packer
(+0.609 to +0.986 ns) and ``pix_tvalid`` into the pixel gate (+0.181 to +0.820 ns). Between the two
runs of one place the same path moves by up to 0.64 ns, and neither place is better on every path.
Place A leads on the quantizer's inputs (``wrd_coef`` in all four pairs of runs, the quantizer
table in three) and on the code tables at 7.407 ns, place B on the bitstream ports in all four pairs
and on the pixel gate in three, and the coder's queue splits two and two. Apart from the window
macro's ``DOUT``, the worst endpoints lie inside the DCT, the variable-length coder, the rate
controller and the analyzer, as in release 2.0, and are no floorplan paths.

The window ``DOUT`` path came out better than the area study's estimate from the Liberty files
(about +0.90 ns at 8.695 ns, and +0.05 ns at 7.407 ns with a lead of 1.25 ns): it keeps +1.12 to
+1.19 ns at 8.695 ns with leads of 0.85 to 1.03 ns, and +0.25 ns at 7.407 ns with leads of 1.29 to
1.34 ns. In
*trial-w4-B-p60* the clock script stopped the register tree's delay 0.1 ns short of its aim, as the
common script does, and the window SRAMs led by only 1.15 to 1.17 ns at global route (+0.092 ns).
The 1080p60 grade's clock script now delays the register tree until every SRAM reaches its aim
(commit ``2c57a2f``), and the *trial2* runs of that grade lead by 1.23 to 1.34 ns.

Placement and congestion
------------------------

.. figure:: w4-floorplan-trial.png

   Cells by unit in runs *trial-w4-A-p60* (top) and *trial-w4-B-p60* (bottom): pixel input red,
   DCT orange, analyzer yellow, window green, rate controller cyan, quantizer blue, run-level coder
   purple, variable-length coder magenta, packer grey, output FIFO brown, register bank maroon, AHB
   slave teal, BIST navy, unnamed logic and repair cells light grey, macros named.

With the tables at the west, the placer put the quantizer, both coders and the register bank over
the tables, west of the opening, and moved the DCT east over the FIFOs, with the pixel input's
control near the middle. The data flow then runs from the west pins through the pixel input to the
DCT in the east and back to the coders in the west. The design review's expectation (Release 2.1,
R4) that the coders stand east of the opening did not come about, since the DCT and window write port took the east band
instead. With the tables over the FIFOs, the units keep the architecture's west-to-east order, the coders
under the tables.

.. table:: Global-route overflow by place, gcell edges at the first / last route

   ===============================================  =============  =============  =============  =============
   Place                                            A, p50         B, p50         A, p60         B, p60
   ===============================================  =============  =============  =============  =============
   Window pin edge, 0 to 45 um (all under ``a1``)   2 / 2, 5 / 1   0, 0           3 / 2, 5 / 1   0, 0
   Band macro pin-edge corners                      0, 0           0, 2 / 2       0, 0           0, 0
   Rest of the band                                 1 / 0, 0       0, 1 / 1       1 / 0, 1 / 1   2 / 1, 0
   ===============================================  =============  =============  =============  =============

Each cell gives the 271-row run, then the second run. In place A every run overflows a few edges at
the window row's pin edge, 1,300 to 1,380 um from the west, under the east end of ``u_sram_win_a1``:
the AHB data and address nets come down the channel and run west along the pin edge to the AHB slave
and register bank, which place A puts under ``a1``, through the strip where the window's ``DOUT``
registers and the half A input flops stand. Place B overflows no window pin edge, and its few edges
lie at ``u_sram_ct0``'s corner and in the band. Both places overflow far less than release 2.0's
trial (25 and 8 tracks at its first route), and every edge has free tracks at the last route.

Choice of the table place
-------------------------

The tables stand along the south edge at the west (place A), for these reasons:

- Area. On the south edge the tables take no band area: the core less macros, keep-outs and edge
  strips is 1,662,409 um2 short of the core in place A against 1,703,836 um2 in place B, so 56%
  takes 267 rows in A and 270 in B, a die of 3,394,009 against 3,431,306 um2 (37,297 um2, 1.1%
  less). The derivative exists to save area.
- Timing. No path of the plan fails in either place, and the differences between the places are
  within the spread of two runs of one place. The tightest table path at 7.407 ns, the code tables
  into the coder, is +0.550 / +0.560 ns in A against +0.277 / +0.533 ns in B.
- Congestion. Place A leaves one or two single-track edges at ``a1``'s pin edge after the last
  global route, where place B leaves none at the window row. That is the cost of place A, and it
  stays listed, since the design review (Release 2.1, R3) expected single-track edges at the band
  macros' corners only.

No long path calls for an RTL change in either place. The tightest paths at 7.407 ns lie inside the
DCT (``fly_diff`` into ``col_acc``), the variable-length coder (``spare_near``) and the analyzer
(``s1_factor`` into ``s2_length``), at +0.12 to +0.35 ns on the global route, as in release 2.0.

Outline
-------

At 56% the core height in rows is ``(A / 0.56 + T) / (3,269.76 um x 3.78 um)``, with ``A`` the
function's routed cells of the larger grade and ``T`` = 1,662,409 um2 the core that place A's macros,
keep-outs and edge strips take (the area study's figure for the single row with 15 / 30 um
keep-outs). With the 1080p60 grade's 916,428 um2 of *trial2-w4-A-p60* this gives 266.9, so the
outline is 267 rows: a core of 3,269.76 x 1,009.26 um, and a die of 3,288.96 x 1,031.94 um
(3,394,009 um2, within the goal of 3,460,000 um2). Both grades land at 55.7% and 56.0% in the
*trial2* runs. Commit ``aa4187f`` sets it in the derivative's flow settings.

The 40 spare groups of release 2.0 (8,346 um2) would take 0.51 points of the smaller placeable
area (1,637,629 um2), over the 0.5 points allowed. The derivative therefore spreads its band groups
over seven columns instead of eight, about 470 um apart, which leaves 36 to 38 groups and 0.46 to
0.48 points. The region groups around the pixel input, the register bank and the packer and FIFO
stay as they are.

What was not run
----------------

- Each place and grade was laid out twice, the second time at another height, so the spread between
  runs is read from two samples only. The placer has no seed of its own in this flow.
- Timing is the global route's estimate of ``func`` at the slow corner. Hold at the fast corner, the
  ``shift`` and ``bist`` modes and sign-off's extraction were not run on the trial layouts; the first
  layout of both grades has them (run record First layout of the four-SRAM window derivative).
- The trial layouts were not detailed-routed; no DRC deck, LVS, antenna deck or IR analysis ran on
  them.
