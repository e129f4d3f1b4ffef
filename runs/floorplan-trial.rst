Floorplan trial of release 2.0
==============================

Release 2.0 keeps the die 3,288.96 um wide and shortens it to 3,288.96 x 1,111.32 um, 288 rows of
core. The window rows stand at release 1.4's x, the band between their pin edges shrinks from 758.88
to 705.96 um, and the five band macros take two sides of the band: the FIFOs along the south side at
the east end, ``u_sram_fifo_hi`` nearest the bitstream pins, and the quantizer table and both code
tables in one abutted group along the north side. The pin-edge keep-out is 15 um at the window SRAMs
and 30 um at the band macros. Pins, the channel, the TopMetal1 edge buses and the taps' x are
release 1.4's. Before the outline is fixed, both grades were placed, given their clock trees and
routed in this floorplan with release 1.x's flow, and timed on the global route.

The netlists are today's merged RTL (commit ``a10fee5``), which holds about 5% more standard-cell
area than release 2.0's estimate, 1,012,767 against about 957,000 um2. Every run below is therefore
about 3.5 points of utilization fuller than the recovered RTL will be, so read its congestion and
slack as pessimistic.

Runs
----

Each grade was synthesized with ``make synth GRADE=p50|p60 NUM_CORES=3`` and laid out with ``make
route`` and ``make floorplan-trial`` at ``NUM_CORES=3``. The flow is release 1.x's: scan flops from
the floorplan on, clock gates per unit, the flow constraints with 5% OCV and 0.30 / 0.05 ns of setup
and hold uncertainty, repair at both corners with a hold margin of 0.1 ns, clock trees with the early
SRAM branch, global routing with the antenna repair, fill and detailed routing. ``make
floorplan-trial`` times the ``func`` mode at the slow corner on the route stage's global route
(``5_1_grt.odb`` with its guides), sorts the overflowing gcell edges by where they lie against the
macros, and runs the routed floorplan check.

.. table:: Synthesized netlists (``make synth``)

   =====  ============  ===========  ==========  ===========  ======================================
   Grade  Clock (ns)    Cells        Registers   Cells (um2)  Synthesis estimate of the slack
   =====  ============  ===========  ==========  ===========  ======================================
   p50    8.695         46,694       8,532       793,753      +0.19 ns
   p60    7.407         47,217       8,532       797,999      -0.02 ns with clock trees
   =====  ============  ===========  ==========  ===========  ======================================

.. table:: Trial layouts at 288 rows (run *trial-1* on commit ``bf77cfa``, run *trial-2* on commit ``97637fa``, both read by the trial script of commit ``325e23f``)

   ===============  ==========  ===========  ======================  =========  ====  ===========  ===============
   Run              Cells       Utilization  Global-route overflow,  Wire (m)   DRC   Setup WNS    Hold WNS, slow
                    (um2)       routed       first / last (tracks)                    (ns)         corner (ns)
   ===============  ==========  ===========  ======================  =========  ====  ===========  ===============
   trial-1-p50      --          --           5,756 / 5,329           5.42       0     -0.800       +0.263
   trial-1-p60      --          --           2,171 / 1,522           5.30       0     -0.496       +0.271
   trial-2-p50      1,024,470   59.8%        25 / 22                 4.80       0     +0.665       +0.343
   trial-2-p60      1,017,115   59.4%        8 / 9                   5.00       0     +0.519       +0.159
   ===============  ==========  ===========  ======================  =========  ====  ===========  ===============

The overflow counts the tracks over the router's adjusted capacity after its first global route and
after the last incremental one, ``GRT-9010`` in the route stage's log. The frozen 1080p50 layout that
release 1.4 keeps ended with 2 tracks. The wire is the first global route's, 4.62 m in that layout.
DRC is the detailed router's count.

Cause and fix
-------------

In the first layout (commit ``bf77cfa``) the FIFOs stood abutted from x 1,802.78 to 3,179.36 um and
the table group from x 1,232.75 to 2,493.87 um, under the north channel. Three fifths of the
overflow lay in the strips between the band macros and the window rows::

    window pin edges, 0-15 um, behind a band macro   204 edges    634 tracks
    window pin edges, 15-45 um, behind a band macro   374 edges   1286 tracks
    behind band macros, 45-80 um from the window   457 edges   1460 tracks
    band macro pin-edge corners                227 edges    518 tracks

Metal2 and Metal4 cannot cross a macro, so a net that leaves such a strip runs along it to one of its
ends. The table group stood right below the north channel, so the AHB slave and the register bank
spread into the strip behind it, and the AHB and scan nets went round the group. The scan input
``scan_in[5]`` reached ``u_ahb`` 0.800 ns late against its crossing bound, and a repair buffer in the
strip behind ``u_sram_fifo_lo`` drove 0.36 pF round the FIFO to the band, which made the clock group
-0.760 ns.

Variants of the floorplan were each laid out once for the 1080p50 grade, in scratch work trees on the
same netlist, to find the cause. The global placer's seed alone moves these figures, so differences
under about a third are not read.

.. table:: Floorplan variants, 1080p50 grade, 288 rows unless stated

   ================================================================================  ===================  ========
   Variant                                                                           Overflow, first /    Wire (m)
                                                                                     last (tracks)
   ================================================================================  ===================  ========
   First layout (trial-1-p50)                                                        5,756 / 5,329        5.42
   FIFOs 100 um apart (fifo_lo at x 1,708.38 um), tables as before                   5,111 / 3,132        5.43
   FIFOs 100 um apart, tables from x 1,804.80 to 3,065.92 um                         3,843 / 3,842        5.26
   Same, tables 100 um and FIFOs 60 um from their window rows                        3,725 / 3,366        5.16
   Same, tables from x 1,904.80 um                                                   3,170 / not read     5.36
   Same, FIFOs along the north side and tables along the south side                  3,583 / 3,801        5.26
   FIFOs 100 um apart, tables from x 1,804.80 um, 297 rows (56% with today's cells)  562 / 432            5.00
   FIFOs 100 um apart, tables from x 1,804.80 um, soft blockage 35 um behind each    25 / 22              4.80
   band macro (trial-2-p50)
   ================================================================================  ===================  ========

Opening the channel's column took a third off, and neither side, nor the tables' distance from the
channel or the rows, moved it much further. Even at 56% the strips still overflowed by hundreds of
tracks. The last variant keeps global placement out of the 35 um of each strip next to the band
macro's back, so that only the window's pin-edge registers stand there, and the overflow fell by two
orders of magnitude at today's 59.8%. Commit ``97637fa`` takes that floorplan: ``fifo_lo`` at x
1,708.38 um and ``fifo_hi`` at x 2,493.87 um along the south side, 100 um apart, the table group from
x 1,804.80 to 3,065.92 um along the north side, over the FIFOs and 100 um east of the channel, and
the soft blockages. Commit ``36b2eb0`` lets the floorplan check take FIFOs up to 100 um apart.

.. figure:: floorplan-trial.png

   Placed 1080p50 trial (trial-2-p50): window rows along the north and south edges, the table group
   along the band's north side (unlabelled, x 1,804.80 to 3,065.92 um), the FIFOs along its south
   side, keep-outs hatched, TopMetal1 straps and edge buses, and the ten tap pins.

Congestion
----------

In trial-2 no gcell overflows along a window pin edge, in the 15 um keep-out or beyond it. Every
overflowing edge lies at a band macro's pin-edge corner or in the band, one or two tracks each, as in
release 1.4.

.. table:: Overflow of the first global route by place (trial-2)

   =================================  ====================  ====================
   Place                              1080p50, edges /      1080p60, edges /
                                      tracks                tracks
   =================================  ====================  ====================
   Window pin edges, 0 to 45 um       0                     0
   Band macro pin-edge corners        17 / 20               6 / 6
   Rest of the band                   4 / 5                 2 / 2
   Macros at the corners (tracks)     fifo_lo 10, qt 5,     qt 3, fifo_lo 2,
                                      ct1 3, ct0 2          ct1 1
   =================================  ====================  ====================

Timing
------

Slack is setup slack of the ``func`` mode at the slow corner with the built trees and the global
route's parasitics, at 8.695 ns for the 1080p50 grade and 7.407 ns for the 1080p60 grade. Sign-off's
extraction usually takes a few tenths of a nanosecond more: the first 7.407 ns run of release 1.2
had the code tables into the coder at -0.020 ns and the coder into the packer at -0.097 ns after
routing.

.. table:: Worst path by group (trial-2)

   ===========  =====================================================  =======  =======
   Group        Worst path (1080p60 grade)                             p50      p60
   ===========  =====================================================  =======  =======
   clk          ``u_sram_ct0.dout[30]`` to ``u_vlc.spare_near[1]``     +0.878   +0.519
   hclk         ``ahb_sel`` to ``u_ahb.state[2]``                      +4.847   +4.645
   path delay   ``scan_in[6]`` to ``u_ahb.ahb_rdata[27]`` (bound of    +0.665   +1.399
                the crossing)
   ===========  =====================================================  =======  =======

.. table:: Paths of the plan, worst of each (trial-2)

   ===========================================================  =======  =======
   Path                                                         p50      p60
   ===========================================================  =======  =======
   Code tables' ``DOUT`` registers into the coder               +0.984   +0.519
   Coder's queue into the packer                                +1.289   +0.579
   Code tables' macro ``DOUT`` into their registers             +2.002   +1.019
   FIFOs' macro ``DOUT`` into their registers                   +1.304   +0.796
   ``fifo_lo`` ``DOUT`` registers to the bitstream registers    +5.074   +3.766
   ``fifo_hi`` ``DOUT`` registers to the bitstream registers    +5.149   +4.177
   Bitstream registers to the ``bs_*`` ports                    +2.509   +1.373
   ``pix_tvalid`` into the pixel gate's enable                  +1.159   +0.941
   Any input into the pixel gate's enable (``pix_tlast``)       +1.159   +0.851
   Input flops across the band into the north window SRAMs      +4.024   +3.088
   Input flops into the south window SRAMs                      +5.037   +3.669
   BIST controller into the window SRAMs                        +1.858   +1.433
   Window ``DOUT`` registers, north row, onward                 +3.054   +2.789
   Window ``DOUT`` registers, south row, onward                 +3.894   +2.666
   Window macro ``DOUT`` into their registers                   +1.422   +0.707
   Analyzer into the rate controller                            +5.472   +4.241
   Worst endpoint of the rate controller                        +1.030   +0.646
   ===========================================================  =======  =======

.. table:: Worst endpoint by unit, 1080p60 grade (trial-2)

   ===============  =======  ==============================================================
   Unit             Slack    Path
   ===============  =======  ==============================================================
   ``u_vlc``        +0.519   ``u_sram_ct0.dout[30]`` to ``u_vlc.spare_near[1]``
   ``u_packer``     +0.579   ``u_vlc.queue_rp[1]`` to ``u_packer.fill[4]``
   ``u_dct``        +0.631   ``u_dct.col_step[0]`` to ``u_dct.col_acc[2][25]``
   ``u_rlc``        +0.639   ``u_quant.queue_rp[2]`` to ``u_rlc.g_entry[5].entry[14]``
   ``u_rate_ctrl``  +0.646   ``u_rate_ctrl.budget[1]`` to ``u_rate_ctrl.base[0]``
   ``u_quant``      +0.668   ``u_sram_qt.dout[28]`` to ``u_quant.queue_data[6][50]``
   ``u_analyzer``   +0.735   ``u_analyzer.s1_factor1[0][1]`` to ``u_analyzer.s2_length[0][4]``
   ``u_window``     +0.780   ``u_window.read_sel3[2]`` to ``u_window.wrd_coef[53]``
   ``u_out_fifo``   +0.865   ``bs_tready`` to ``u_out_fifo.skid_data[2][59]``
   ``u_pixel_in``   +1.133   ``pix_tuser`` to ``u_pixel_in.mb_index[3]``
   ``u_regs``       +1.294   ``u_out_fifo.write_ptr[1]`` to ``u_regs.table_wdata[21]``
   ``u_ahb``        +1.399   ``scan_in[6]`` to ``u_ahb.ahb_rdata[27]``
   ``u_bist``       +1.681   ``u_sram_fifo_lo.dout[2]`` to ``u_bist.mismatch[12]``
   ===============  =======  ==============================================================

Every path of the plan has slack in both grades on the global route. The tightest are the code
tables into the coder and the coder into the packer at 7.407 ns, both over half a nanosecond, since
the tables now stand right above the coder and the packer. ``u_sram_fifo_lo``, 895 to 1,581 um from
the east edge, reaches the bitstream registers with 3.8 ns to spare, because its ``DOUT`` registers
stand at its pin edge and the path from them has the whole period. No RTL change is needed for the paths of
the plan on today's RTL. The window sums of trial a1 and the shared input flops of trial d2 are not
in today's RTL, so they were not timed.

Height
------

.. table:: Outline by rows (runs *trial-2* and *trial-2-289*, the latter the floorplan of commit ``97637fa`` with 289 rows)

   ====  =============  =========  =============  ===============  ================  ===================
   Rows  Die (um)       Die area   Placeable      Utilization,     Utilization,      Overflow, first /
                        (um2)      (um2)          today's cells    estimate (-5.5%)  last, p50 / p60
   ====  =============  =========  =============  ===============  ================  ===================
   288   1,111.32       3,655,087  1,712,968      59.8% / 59.4%    56.5% / 56.1%     25/22 and 8/9
   289   1,115.10       3,667,519  1,725,328      58.8% / 58.9%    56.1% / 55.7%     39/25 and 27/20
   ====  =============  =========  =============  ===============  ================  ===================

The estimate scales each grade's routed cells of trial-2 by 957,000 / 1,012,767, the plan's saving.
Both grades then land inside the band of 55 to 57% at 288 rows, and the spares add about 0.47 points
beside it. One more row bought nothing that a seed would not: overflow, detailed-route violations
(none) and slack (+0.743 and +0.393 ns) stayed where 288 rows had them.

The recommended outline for both grades is 288 rows, a core of 3,269.76 x 1,088.64 um and a die of
3,288.96 x 1,111.32 um (3,655,087 um2, within the goal of 3,668,000 um2). The 289th row is the
reserve for the larger grade if the first synthesis of the recovered RTL routes to more than 57% of
1,712,968 um2, that is over 976,000 um2 of cells without the spares. Fix the height with that
synthesis.

What was not run
----------------

- The recovered RTL does not exist yet, so utilization at 288 rows is an estimate, and the paths of
  trials a1 and d2 were not timed. Release 2.0's tie groups of 16 and its spare stage were not in the
  flow.
- Timing is the global route's estimate at the slow corner. Sign-off's extraction, the fast corner's
  hold, the ``shift`` and ``bist`` modes, skew, insertion delay and IR drop were not run. Hold at the
  slow corner is +0.159 ns at the least.
- Each variant and each grade was laid out once. The global placer's seed moved release 1.4's
  overflow between 0 and 5 edges, so 25 against 8 tracks between the grades, and 288 against 289
  rows, are not differences.
- The soft blockages keep global placement out of the strips, not detailed placement or repair,
  which may still put cells there. The floorplan check does not check them.
- The trials were routed, but no GDS, DRC deck, LVS or antenna check ran on them.
- The first layout's utilization was not read, since its routed check was not run.
