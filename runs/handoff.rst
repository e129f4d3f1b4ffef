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
``fast_1p32V_m40C``), with resistance at nominal in all three.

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
  are 2.7% higher than sign-off's.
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
