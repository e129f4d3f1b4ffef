Hand-off views
==============

``make handoff`` writes the views of the final layout into ``build/handoff``
under stable names, and ``make handoff-check`` reads each of them back. The
run recorded here is ``handoff-1``: layout ``final-0ad3cf0a099b``, built with
``make final NUM_CORES=4`` from commit ``31a5267`` (the final key is the same
at the later commits, which change no layout input), and views and checks of
commit ``ec159bf``. The views took 28 s and the checks 24 s on four threads.
The layout itself is not signed off in this run. Its slack (+0.644 ns setup at
the slow corner, +0.072 ns hold at the fast one, both ``func``) is that of the
resolved constraints below.

How the views are made
----------------------

.. table:: Views in ``build/handoff``

   ======================  ==========  ============================================================
   File                    Size        Source
   ======================  ==========  ============================================================
   ``venc.gds``            81.1 MB     The flow's merged GDS, standard cells and SRAMs included
   ``venc.lef``            0.12 MB     ``write_abstract_lef -bloat_occupied_layers`` of the database
   ``venc.v``              7.6 MB      ``write_verilog`` without fill cells
   ``venc_<corner>.lib``   0.61 MB     ``write_timing_model``, one session for each corner
   ``venc_<corner>.spef``  90.7 MB     One extraction, scaled to each RC corner
   ``venc_<mode>.sdc``     0.09 MB     ``write_sdc`` after the mode's own constraints, names cleaned
   ======================  ==========  ============================================================

The 12 files take 347 MB. ``views.txt`` beside them names the layout and the
commit and lists each file's size.

Parasitics. The database carries the flow's via resistance of 2 ohm a cut,
a tenth of the kit's. ``scripts/handoff_spef.tcl`` therefore sets every cut
layer's resistance from the technology LEF (20 ohm for Via1 to Via4, 22 for
Cont, 4 for TopVia1, 2.2 for TopVia2) and extracts once with the platform's
rules. That is the typical corner. The slow and fast files have every
capacitance scaled by 1.12 and 0.88 (``scripts/scale_spef.py``), which are the
RC corners that sign-off times with (``slow_1p08V_125C``, ``typ_1p20V_25C``,
``fast_1p32V_m40C``), with resistance at nominal in all three. That
extraction was the router's own. Since run ``spef-1`` (Parasitics against
sign-off, below) the script extracts in OpenROAD from the final DEF, as
sign-off does.

Constraints. ``scripts/handoff_sdc.tcl`` loads all three corners with their
parasitics and reads the mode's own SDC on the built trees. The budgets then
count from the register nearest the mean clock arrival at all three corners
at once (``u_dct.col_acc[5]...`` for ``clk``, ``u_ahb.ahb_rdata[13]...`` for
``hclk``), so that one file serves every corner. The writer names library cells
with the slow library (``sg13g2_stdcell_slow_1p08V_125C/sg13g2_sdfrbpq_1``),
which the other corners lack, so those names are rewritten as
``*/sg13g2_sdfrbpq_1``.

Timing views. Each corner is written in a session of its own, from the
resolved ``func`` SDC with its 104 ``set_driving_cell`` lines left out. The
timing model carries no leakage, so the script adds ``cell_leakage_power`` from
``report_power`` of the same session: 77.4 uW at slow, 15.9 uW at typical and
37.0 uW at fast.

Read-back
---------

.. table:: Checks of ``make handoff-check``

   ========  =====================================================================  ======
   Check     What is compared                                                       Result
   ========  =====================================================================  ======
   gds       One top cell ``venc`` with the DEF's die area, all 61 placed masters   pass
             with layout, 16 empty cells each empty in the kit's GDS too, nothing
             on TopVia2 or TopMetal2
   lef       Size 3288.96 x 1164.24 um, 215 signal pins with the DEF's shape,       pass
             layer and edge, the ten taps of ``signoff/venc.toml`` and of the
             grid's ``power_sources.toml`` each inside one supply pin, Metal1 to
             TopMetal1 closed over the outline, nothing on TopVia2 or TopMetal2
   netlist   57,712 instances and 55,520 signal nets of the netlist against the     pass
             DEF, pin by pin (fill left out of both)
   sdc       Each mode: only SDC commands, no variable, expression or ``source``,   pass
             the case analysis of the mode's own file, read by OpenSTA with the
             netlist and no warning, ``check_setup`` clean, and worst setup and
             hold slack at each corner equal to that of the mode's own SDC
             within 0.5 ps (the largest difference was 0.0000 ns)
   timing    The abstract and timing view under a generated top
             (``venc_top`` with one ``u_venc``) against the flat layout with the
             same parasitics, port by port, within 10 ps; clock-to-output
             falling from slow to typical to fast on all 103 outputs                pass
   ========  =====================================================================  ======

In the timing comparison both sides get the resolved ``func`` constraints with
every budget counted from the clock port, since the reference registers lie
inside the block, and no driving cell. The top keeps the 5% derates, which
then act on the view's clock-to-output arcs as they act on the flat paths.
Without them at the top the outputs came out better than flat by the derate
(67 ps of setup on ``ahb_rdata[0]`` at slow), and the inputs did not move,
because setup and hold checks are not derated.

.. table:: Port slack of the flat layout and of the views in the top, ``func`` (ns)

   ================  ======  =============  =============  =============
   Port              Check   Slow           Typical        Fast
   ================  ======  =============  =============  =============
   ``pix_tdata[0]``  setup   6.268 / 0.0    5.744 / 0.0    5.482 / 0.0  
   ``pix_tready``    setup   -0.088 / -2.5  1.869 / -0.3   2.965 / +0.1
   ``bs_tdata[63]``  setup   0.842 / -1.5   2.070 / -1.2   2.745 / -0.9
   ``bs_tready``     hold    -1.854 / 0.0   -1.176 / 0.0   -0.811 / 0.0  
   ``ahb_wdata[0]``  hold    -0.126 / 0.0   -0.120 / 0.0   -0.111 / 0.0  
   ``ahb_rdata[0]``  setup   5.502 / -0.7   6.035 / -0.1   6.333 / +0.2
   ``bist_done``     setup   -0.147 / -3.3  1.491 / -0.7   2.407 / -0.5
   ================  ======  =============  =============  =============

Each cell gives the flat slack and then the views' difference from it in ps.
Over every compared port (352 setup and hold slacks at each corner) the
largest difference was 4.0 ps at slow (``bist_fail`` setup), 1.2 ps at typical
and 1.2 ps at fast. The slacks here count from the clock port, so they carry
the clock insertion delay (2.57 ns at slow, 1.09 ns at fast, from
``make clock-report`` on the same layout) and are not the slack against the
budgets. That is measured by ``make handoff-interface-slack`` and given in the
integration notes.

``make handoff-check-negative`` showed each check failing once on a bad copy::

    FAIL  slow pix_tdata[3] setup: flat 6.3014, views None
    PASS: the check refused a timing view without the setup arc of pix_tdata[3]
    Warning 363: venc_func.sdc line 679, pin 'u_bist_mode_sync.second$_DFF_P__renamed/Q' not found.
    PASS: the check refused an SDC that names a missing pin
    FAIL  .../negative/venc.v differs from the DEF in 3 lines
    PASS: the check refused a netlist without one tie cell

``make handoff handoff-check NUM_CORES=4`` in a fresh clone of commit
``fe0ee03`` with an empty build folder rebuilt the layout from synthesis and
the views in 3 minutes 13 seconds and closed with
``handoff-check: 5 passed, 0 failed``. Its layout had the same final key, and
its timing views, netlist and ``func`` SDC were byte for byte those above.

What was not compared
---------------------

- The asynchronous inputs (``rst_n``, ``hresetn``, ``bist_mode``,
  ``bist_start``) are bounded by ``set_max_delay -ignore_clock_latency`` in the
  flat layout, which a Liberty arc cannot express. The view gives them a
  setup arc against their clock that includes the insertion delay, up to
  2.2 ns apart from the flat figure.
- The scan ports and ``test_mode`` carry no path in the ``func`` mode, and the
  views are written in that mode only, so ``scan_out`` has no arc and
  ``scan_in`` only the arcs of two chains that start on ``hclk`` flops. Scan
  shift at the chip must be timed flat, with ``venc.v``, the SPEF and
  ``venc_shift.sdc``. The ``bist`` mode has no view of its own either.
- The SDC check compares the worst setup and hold slack of each corner, not
  every endpoint.
- The SPEF was compared with sign-off's own extraction only in total, not net
  by net. On the closure layout (run ``closure-1``, views of ``make
  handoff`` on the same build) the slow view holds 608.4 pF over 56,879 nets,
  and sign-off's slow parasitics 592.6 pF over 56,864 nets (529.1 pF at a unit
  of 1.12 pF). The fast view holds 478.0 pF against sign-off's 465.6 pF. Both
  are 2.7% higher than sign-off's. Run ``spef-1`` below compares them net by
  net and removes the difference.
- The abstract was not given to a router at a top: no chip route was tried to
  the pins or the taps, so whether a pin inside the Metal2 and Metal3
  obstruction is reached was not shown.
- The antenna figures of the abstract were not compared with the layout.
- The GDS was checked for content and extent, not by DRC or LVS of its own.

Weaknesses
----------

- The timing views time ``func`` alone. Paths that only ``shift`` or ``bist``
  sense at the ports are absent from them.
- The views do not model the block's input hold at the clock pin beyond what
  the arcs give: relative to the clock pin an input needs up to 1.88 ns of hold
  at slow (``pix_tdata[0]`` above), all of it from the insertion delay, so the
  chip's tree must deliver ``clk`` early by that delay, as the integration
  notes say.
- The resolved SDC names pins of flat instances with brackets and dollar signs
  inside braces (``u_ahb.ahb_rdata[13]$_DFF_P_/CLK``). OpenSTA and the router
  read them, and no other tool was tried.
- ``build/flow/final`` still holds the flow's own abstract, views and single
  SPEF from ``flow/views.tcl``. The hand-off files are those in
  ``build/handoff``.

Closure layout
--------------

``make handoff`` and ``make handoff-check`` were run again on the build of
the closure run (``closure-1``, commit ``ab25490``). The check ended with
``handoff-check: 5 passed, 0 failed``. In a top with one instance of the
block, the 352 port slacks of each corner agreed with the flat layout within
3.9 ps at slow (``pix_tready`` setup), 1.5 ps at typical and 1.4 ps at fast.
The views took 368 MB: GDS 82.0 MB, abstract 0.13 MB, netlist 7.8 MB, Liberty
0.61 to 0.62 MB each, SPEF 91.9 MB each and SDC 0.09 MB each. The leakage in
the views is 78.6 uW at slow, 16.2 uW at typical and 37.5 uW at fast.

Parasitics against sign-off
---------------------------

Run ``spef-1`` compared the hand-off parasitics of release 1.0 with sign-off's
extraction of the same layout, net by net. It used the build of run
``release-1``: layout ``final-dd7e731be3b4`` from commit ``c892a01``, its
hand-off views and sign-off's parasitics (``build/signoff/venc/parasitics``).
``make handoff-check-spef`` runs ``scripts/spef_compare.py`` at each corner
against sign-off's file of that corner. It matches the nets by name and
compares their ``*D_NET`` totals. It fails on a net above 10 fF in either file
that differs by more than 1%, on a net that only one file lists and on a line
that it cannot parse.

Cause. The hand-off SPEF came from the router's own extractor, run on the
router's database. Sign-off extracts in OpenROAD from the final DEF. Each
other candidate was ruled out:

- Rules file. Both read the same file. The platform's ``rcx_patterns.rules``
  is a link to the kit's ``IHP_rcx_patterns.rules``, which sign-off names,
  with the same content.
- Corner scaling. Both scale one typical extraction by 1.12 and 0.88. Sign-off
  sets the ``*C_UNIT`` to 1.12 or 0.88 pF, and the hand-off script scales each
  value, so the difference is 2.66% at every corner.
- Coupling treatment. The router kept every coupling (281.5 pF of the 543.2 pF
  at typical) where sign-off grounds those under 0.1 fF (168.5 pF of 529.1 pF).
  That moves capacitance between ground and coupling but leaves each net's
  total, and the router's own threshold setting changed nothing.
- Nets counted. The router listed 15 unconnected input ports (``ahb_addr[0]``,
  ``pix_tdata[10]`` and others) that sign-off leaves out, 0.09 fF each. They
  fail the name match but add 1.3 fF in all.
- Fill. The layout holds fill cells and no metal fill, and the router gave the
  same figures from its database as from the DEF.

The rest is the extraction model. The router's extractor gave more
capacitance to short nets and clock nets. Over the nets above 10 fF at
typical, the median difference was +3.1% for nets of 10 to 20 fF and +0.04%
for nets above 100 fF, and +7.6% on the 1,343 clock nets against +1.9% on
the others. None of its settings brought every net within 1% (Tools, Steps).

.. table:: Router's extraction against sign-off's, nets above 10 fF (``spef-1``, before)

   =========  ==================  ======  ======  ======  ======  ======  ======  ============
   Corner     Total (pF)          Nets    Min     Median  p95     p99     Max     Over 1%
   =========  ==================  ======  ======  ======  ======  ======  ======  ============
   slow       608.38 / 592.59     17,489  -6.1%   +2.3%   +9.5%   +12.8%  +28.7%  13,833
   typical    543.19 / 529.10     15,623  -6.1%   +2.1%   +9.1%   +12.3%  +28.7%  12,186
   fast       478.01 / 465.61     13,346  -6.1%   +1.9%   +8.1%   +11.6%  +28.7%  10,174
   =========  ==================  ======  ======  ======  ======  ======  ======  ============

The totals give the hand-off file and then sign-off's. At typical, 356 nets
were within 0.1%, 3,081 within 0.1 to 1%, 3,189 within 1 to 2%, 5,621 within
2 to 5%, 2,855 within 5 to 10% and 521 beyond 10%. The same nets lead at every
corner, since one extraction was scaled; only the set above 10 fF changes.

.. table:: Ten worst nets at typical (``spef-1``, before; capacitance in fF)

   =====================================  ========  ======  ======  ==================  ================
   Net                                    Sign-off  Router  Diff.   Sign-off gnd / cpl  Router gnd / cpl
   =====================================  ========  ======  ======  ==================  ================
   ``clknet_leaf_54_u_cg_dct_gclk``       11.343    14.601  +28.7%  11.187 / 0.156      8.838 / 5.763
   ``clknet_leaf_81_u_cg_dct_gclk``       8.789     11.296  +28.5%  8.715 / 0.074       10.181 / 1.116
   ``clknet_leaf_40_u_cg_window_gclk``    8.804     11.095  +26.0%  8.781 / 0.023       7.618 / 3.478
   ``clknet_leaf_50_u_cg_analyzer_gclk``  9.123     11.339  +24.3%  8.987 / 0.136       9.954 / 1.385
   ``clknet_leaf_249_u_cg_dct_gclk``      9.256     11.293  +22.0%  9.192 / 0.064       8.996 / 2.297
   ``clknet_leaf_180_u_cg_window_gclk``   9.586     11.671  +21.8%  9.153 / 0.433       5.279 / 6.393
   ``clknet_leaf_47_u_cg_dct_gclk``       10.129    12.308  +21.5%  9.677 / 0.453       9.925 / 2.384
   ``clknet_leaf_177_u_cg_window_gclk``   9.577     11.636  +21.5%  8.125 / 1.452       5.296 / 6.340
   ``clknet_leaf_21_u_cg_rate_gclk``      11.597    13.976  +20.5%  11.369 / 0.228      10.377 / 3.599
   ``clknet_leaf_75_u_cg_quant_gclk``     14.017    16.844  +20.2%  13.944 / 0.073      10.539 / 6.305
   =====================================  ========  ======  ======  ==================  ================

Fix. ``scripts/handoff_spef.tcl`` now reads the technology, cell and SRAM LEFs
and the final DEF in OpenROAD, takes the cut resistances from the technology
LEF, and extracts with the platform's rules and a coupling threshold of
0.1 fF. The typical file then equals sign-off's line for line below the
header, and the scaled corners differ by the rounding of six digits.
``make handoff handoff-check NUM_CORES=4`` on the same build, at commit
``6df0cb5``, rebuilt the views in 1 minute 41 seconds with the checks and ended
with ``handoff-check: 6 passed, 0 failed``::

   slow: 16687 nets above 10 fF, difference of the candidate (%):
   slow: 0 nets differ by more than 1%, the largest by -0.000494% (net12695)
   typical: 14795 nets above 10 fF, difference of the candidate (%):
   typical: 0 nets differ by more than 1%, the largest by +0% (u_window.ws_wen[7])
   fast: 12546 nets above 10 fF, difference of the candidate (%):
   fast: 0 nets differ by more than 1%, the largest by -0.00048% (net6722)

.. table:: Hand-off parasitics before and after (``spef-1``)

   ===============================  ==================  ==================
   Figure                           Before              After
   ===============================  ==================  ==================
   Total, slow / typical / fast     608.4 / 543.2 /     592.6 / 529.1 /
                                    478.0 pF            465.6 pF
   Against sign-off                 +2.66%              0.00%
   Nets in the file                 56,879              56,864
   Nets above 10 fF over 1%         13,833 / 12,186 /   0 / 0 / 0
   (slow / typical / fast)          10,174
   Largest net difference           +28.7%              0.0005%
   Size of each file                91.9 MB             66.4 MB
   ===============================  ==================  ==================

The 12 views now take 291 MB. The timing figures that the checks compare
moved with the parasitics. The worst slack of the ``func`` constraints, as
``scripts/handoff_sdc.tcl`` records it, came nearer to sign-off's own. The
before column is the router's extraction repeated into a scratch folder on the
same database, with the same totals as the release 1.0 views.

.. table:: Worst slack of ``func`` with the hand-off parasitics (ns)

   =============  ======  ======  ========
   Check          Before  After   Sign-off
   =============  ======  ======  ========
   Setup, slow    0.2608  0.2770  0.2736
   Hold, slow     0.2547  0.2670  0.2670
   Setup, typ.    1.8430  1.8498  1.8498
   Hold, typ.     0.1546  0.1566  0.1567
   Setup, fast    2.7343  2.7373  2.7361
   Hold, fast     0.0745  0.0753  0.0763
   =============  ======  ======  ========

The interface slacks of ``make handoff-interface-slack`` moved by up to 70 ps
(pixel input setup, from 1.065 to 1.135 ns) and the hold slacks by up to 3 ps.
The port slacks of the timing views in a top still agreed with the flat
layout within 3.9 ps at slow, 1.5 ps at typical and 1.4 ps at fast.

``make handoff-check-negative``, which now also scales one net of a copy of
the typical file by 2%, refused all four bad copies::

   Scaled net u_window.ws_ren[7] (*56937) by 1.02, total 0.14424 to 0.147125, wrote .../negative/spef/venc_typical.spef
   typical: 1 nets differ by more than 1%, the largest by +2% (u_window.ws_ren[7])
   FAIL  typical: u_window.ws_ren[7]: reference 144.240 fF, candidate 147.125 fF, +2.000%
   PASS: the check refused parasitics with u_window.ws_ren[7] 2% larger

Not checked. Resistances were not compared net by net, although the typical
file equals sign-off's in them too. The check reads sign-off's parasitics from
the last sign-off run in the build and cannot tell whether that run was of the
same layout, only that the figures agree. The slack that still differs from
sign-off's (3.4 ps of setup at slow, 1.0 ps of hold at fast) lies with the two
timing sessions, since the parasitics are now the same, and was not traced
further.
``build/flow/final/venc.spef``, which ``make clock-report`` reads unless it is
given sign-off's parasitics, is still the router's extraction.
