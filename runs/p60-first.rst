1080p60 grade: the released layout at 7.407 ns
==============================================

Run ``p60-first`` timed the routed layout of release 1.1 (final DEF MD5
2c9bcccb..., sign-off parasitics of that release) with the 1080p60 grade's
constraints, the core clock at 7.407 ns, in every mode at the slow and fast
corners. Each endpoint under 1.5 ns of slack was listed by
``scripts/endpoint_slack.tcl`` and summed by ``scripts/endpoint_table.py``::

    make endpoint-slack GRADE=p60 ENDPOINT_DEF=<release 1.1>/flow/final/venc.def \
        ENDPOINT_PARASITICS=<release 1.1>/signoff/venc/parasitics

The run was made twice. The first pass kept the scan and BIST ports'
functional budget at the 1080p50 grade's 4.35 ns; the second gave them the
grade's own 3.0 ns. Nothing else differs between them.

Failing endpoints
-----------------

With the 4.35 ns test-port budget, 13 setup endpoints fail in ``func`` and
``bist`` at the slow corner, and none fails at the fast corner or in
``shift``. No hold endpoint fails.

.. table::

   ============  =====  =========  ===========
   Unit          Check  Endpoints  Worst slack
   ============  =====  =========  ===========
   u_ahb         setup  1          -1.014
   u_cg_pixel    setup  1          -0.235
   u_packer      setup  4          -0.097
   u_vlc         setup  4          -0.020
   u_rate_ctrl   setup  3          -0.020
   ============  =====  =========  ===========

::

    setup -1.014 func/slow u_ahb.word_addr[5]$_DFFE_PP_/SCD <- scan_in[5] (clk to hclk)
    setup -0.235 func/slow u_cg_pixel.u_cell/GATE <- pix_tvalid (clk to clk)
    setup -0.097 func/slow u_packer.pk_word[29]$_DFFE_PP_/D <- u_vlc.queue_rp[2]$_SDFFE_PP0P_/Q (clk to clk)
    setup -0.080 func/slow u_packer.pk_word[22]$_DFFE_PP_/D <- u_vlc.queue_rp[1]$_SDFFE_PP0P_/Q (clk to clk)
    setup -0.037 func/slow u_packer.pk_word[21]$_DFFE_PP_/D <- u_vlc.queue_rp[1]$_SDFFE_PP0P_/Q (clk to clk)
    setup -0.020 func/slow u_vlc.spare_near[0]$_DFF_P_/D <- u_sram_ct0.dout[27]$_DFF_P_/Q (clk to clk)
    setup -0.020 func/slow u_rate_ctrl.mul_acc[24]$_DFFE_PP_/D <- u_rate_ctrl.mul_step[0]$_DFFE_PP_/Q (clk to clk)
    setup -0.017 func/slow u_packer.pk_word[17]$_DFFE_PP_/D <- u_vlc.queue_rp[1]$_SDFFE_PP0P_/Q (clk to clk)
    setup -0.015 func/slow u_vlc.spare_near[2]$_DFF_P_/D <- u_sram_ct0.dout[27]$_DFF_P_/Q (clk to clk)
    setup -0.011 func/slow u_vlc.spare_near[7]$_DFF_P_/D <- u_sram_ct0.dout[27]$_DFF_P_/Q (clk to clk)
    setup -0.009 func/slow u_vlc.spare_near[6]$_DFF_P_/D <- u_sram_ct0.dout[27]$_DFF_P_/Q (clk to clk)
    setup -0.005 func/slow u_rate_ctrl.div_rem[7]$_DFFE_PP_/D <- u_rate_ctrl.div_d[0]$_DFFE_PP_/Q (clk to clk)
    setup -0.003 func/slow u_rate_ctrl.div_rem[15]$_DFFE_PP_/D <- u_rate_ctrl.div_d[0]$_DFFE_PP_/Q (clk to clk)

The worst endpoint is the scan input of chain 5, which enters a fabric-clock
flop at the north edge from its pin on the south edge. In ``func`` it is timed
under the one-core-period crossing bound, and its input delay of 4.35 ns,
counted from the mean register arrival, already uses most of 7.407 ns. At
8.695 ns it was sign-off's worst path (+0.274 ns). With the 3.0 ns budget it
leaves the list, and 12 endpoints remain, the worst at -0.233 ns
(``u_cg_pixel.u_cell/GATE``).

The bitstream outputs were not among the endpoints under 1.5 ns. Their
worst neighbour is ``bs_tready`` into ``u_out_fifo.bs_tdata[34]`` at
+0.066 ns.

Setup slack in ``func`` at the slow corner
------------------------------------------

.. table::

   ================  =========
   Slack (ns)        Endpoints
   ================  =========
   -1.20 to -0.40    1
   -0.40 to -0.20    1
   -0.10 to -0.05    2
   -0.05 to +0.00    9
   +0.00 to +0.05    8
   +0.05 to +0.10    15
   +0.10 to +0.20    124
   +0.20 to +0.40    238
   +0.40 to +0.80    853
   +0.80 to +1.50    1,864
   ================  =========

Hold in ``func`` at the fast corner starts at +0.076 ns, as in release 1.1,
with 31 endpoints under +0.10 ns. ``bist`` reads the same as ``func``, and
``shift`` has no setup endpoint under 1.5 ns.

Choice
------

Only 13 endpoints fail, all by setup at the slow corner, and all but the scan
input by less than a quarter of a nanosecond. That is within what synthesis
and the flow's repair can recover when they see the 7.407 ns clock, so the
first attempt is the unchanged RTL and floorplan, resynthesized and laid out
with the grade's constraints. No RTL, floorplan or clock-tree change is
chosen before that layout has been timed.

The scan and BIST ports carry no functional traffic in ``func`` and
``bist``: scan_in reaches only scan inputs whose enable is held low, scan_out
is held low, and bist_done and bist_fail are levels. Their budget is the
project's own. The grade sets it to 3.0 ns, two fifths of the period, in
``constraints/venc_p60_grade.sdc`` and in the grade's sign-off configuration.

Not run here: the typical corner, and the endpoints above 1.5 ns of slack,
which the histogram leaves out.
