Hand-off views
==============

``make handoff`` writes the views of the final layout into ``build/handoff``
under stable names, and ``make handoff-check`` reads each of them back. The
run recorded here is ``views-1``: ``make handoff``, ``make handoff-check`` and
``make handoff-check-negative`` with ``NUM_CORES=4`` and ``-j2`` on the
release 1.0 build (layout ``final-dd7e731be3b4`` of commit ``c892a01``, run
record Release runs). The views were written at commit ``e00b878`` and read
back at commit ``689ee05``, which changes only the read-back's filter of
warnings. The layout is that of release 1.0, and only the views are new: a
timing view of each mode at each corner in place of the ``func`` views alone.
The release 1.1 run (commit ``8d79eb7``, run record Release runs) repeated
the read-back on the same layout with sign-off's parasitics in the views, and
every port came within 1.6 ps of the flat layout again.
The earlier runs ``handoff-1`` and ``closure-1`` are summarized at the end.

How the views are made
----------------------

.. table:: Views in ``build/handoff`` (*views-1*)

   ============================  ===============  ============================================================
   File                          Size             Source
   ============================  ===============  ============================================================
   ``venc.gds``                  82.0 MB          The flow's merged GDS, standard cells and SRAMs included
   ``venc.lef``                  0.13 MB          ``write_abstract_lef -bloat_occupied_layers`` of the database
   ``venc.v``                    7.8 MB           ``write_verilog`` without fill cells
   ``venc_<mode>_<corner>.lib``  0.40 to 0.62 MB  ``write_timing_model``, one session for each mode and corner
   ``venc_<corner>.spef``        91.9 MB          One extraction, scaled to each RC corner
   ``venc_<mode>.sdc``           0.09 MB          ``write_sdc`` after the mode's own constraints, names cleaned
   ============================  ===============  ============================================================

The 18 files take 371 MB. ``views.txt`` beside them names the layout and the
commit and lists each file's size. The ``func`` views were named
``venc_<corner>.lib`` up to release 1.0. Those names are dropped, and every
consumer (the Makefile, the read-back, the integration notes) uses
``venc_<mode>_<corner>.lib``.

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
at once (``u_dct.col_out[1][10]...`` for ``clk``, ``u_ahb.word_addr[6]...``
for ``hclk``), so that one file serves every corner. The writer names library
cells with the slow library (``sg13g2_stdcell_slow_1p08V_125C/sg13g2_sdfrbpq_1``),
which the other corners lack, so those names are rewritten as
``*/sg13g2_sdfrbpq_1``.

Timing views. Each view is written in a session of its own, with only its
corner's Liberty loaded, from the resolved SDC of its mode with the 104
``set_driving_cell`` lines left out. With several corners loaded, the fast
view gets the slow clock-to-output, and a driving cell on the clock port is
counted into every arc. The script adds ``cell_leakage_power`` from
``report_power`` of the same session: 78.6 uW at slow, 16.2 uW at typical and
37.5 uW at fast. ``scripts/handoff_lib_merge.py`` then makes three changes to
the model, each listed in the session's log and each read back below:

- Bounded inputs. The session finds the inputs whose every setup path to a
  clock ends in a ``set_max_delay -ignore_clock_latency``: in ``func`` and
  ``bist`` these are ``rst_n``, ``hresetn``, ``bist_mode``, ``bist_start``,
  and ``scan_in[5]``, whose ``clk`` input delay meets the ``hclk`` registers
  at the head of chain 5. The model writer leaves that exception out and gives
  such an input a setup arc that subtracts the insertion delay, 0.65 to 2.40 ns
  better than the flat bound at slow. Their setup arcs are written again from
  ideal clocks, with the clock transition set to the slew at the capturing
  register (0.031 to 0.069 ns at slow), since its setup time follows it. An
  input that reaches one clock both through such a bound and through a clocked
  path, or an output bounded that way, stops the script.
- Shift enables. The ``shift`` views are written with ``scan_en`` and
  ``test_mode`` held at 1, as the mode holds them, and the arcs of those two
  pins, with the ``scan_en`` to ``scan_out`` arcs, come from a second model
  written with that case analysis taken off.
- Late clock-to-output. The model gives each output an early and a late
  clock-to-output group. The early one equals the flat layout's path to the
  picosecond, but the late one came out 0.5 to 6.1 ps above it at slow (0.5 to
  3.9 at typical, 0.2 to 2.1 at fast). The difference is not the derates (the
  model is the same without them), the coupling capacitance, the load index,
  the clock pin's transition or the thread count, each of which was tried, and
  it mostly goes away with ideal clocks. Where an output's latest and earliest
  paths, clock path included, are one path, the corner has one delay for
  them, so the late group is given the early group's tables. That held for all
  103 outputs with an arc in ``func`` and ``bist`` and all 111 in ``shift``.

The ``func`` and ``bist`` views came out the same but for the library name.
The ``bist`` mode differs from ``func`` only at the synchronized copy of
``bist_mode`` inside the block.

Read-back
---------

.. table:: Checks of ``make handoff-check`` (*views-1*)

   ========  =====================================================================  ======
   Check     What is compared                                                       Result
   ========  =====================================================================  ======
   gds       One top cell ``venc`` with the DEF's die area, all 62 placed masters   pass
             with layout, 16 empty cells each empty in the kit's GDS too, nothing
             on TopVia2 or TopMetal2
   lef       Size 3288.96 x 1164.24 um, 215 signal pins with the DEF's shape,       pass
             layer and edge, the ten taps of ``signoff/venc.toml`` and of the
             grid's ``power_sources.toml`` each inside one supply pin, Metal1 to
             TopMetal1 closed over the outline, nothing on TopVia2 or TopMetal2
   netlist   59,129 instances and 56,943 signal nets of the netlist against the     pass
             DEF, pin by pin
   sdc       Each mode: only SDC commands, no variable, expression or ``source``,   pass
             the case analysis of the mode's own file, read by OpenSTA with the
             netlist and no warning, ``check_setup`` clean, and worst setup and
             hold slack at each corner equal to that of the mode's own SDC
             within 0.5 ps (the largest difference was 0.0000 ns)
   timing    Each of the nine views with the abstract under a generated top         pass
             (``venc_top`` with one ``u_venc``) against the flat layout with the
             same mode's SDC and the same corner's SPEF, every port but the
             clocks and supplies, within 5 ps; an output without an arc only
             where the mode holds it constant; clock-to-output falling from
             slow to typical to fast on every output of each mode
   ========  =====================================================================  ======

In the timing comparison both sides get the mode's resolved constraints with
every budget counted from the clock port, since the reference registers lie
inside the block, and no driving cell. The top leaves out every command that
names a pin, cell, net or library cell inside the block. In ``shift`` the rows
of ``scan_en`` and ``test_mode`` are timed on both sides with their case
analysis taken off, as their arcs were written. The check also fails where a
named port has no setup slack on either side: the asynchronous inputs, the
BIST results and ``scan_in`` in ``func`` and ``bist``, and every scan port,
``scan_en``, ``test_mode`` and ``rst_n`` in ``shift``.

.. table:: Largest difference of the views from the flat layout, in ps (*views-1*)

   =========  ======  =================  ===================================  ===================================
   Mode       Corner  Compared slacks    Setup                                Hold
   =========  ======  =================  ===================================  ===================================
   ``func``   slow    371                +1.6 (``bs_tdata[19]``)              -1.3 (``bs_tdata[10]``)
   ``func``   typ.    371                +1.1 (``pix_tready``)                -1.5 (``pix_tready``)
   ``func``   fast    371                +1.3 (``pix_tready``)                -1.2 (``pix_tready``)
   ``shift``  slow    250                +1.6 (``bs_tdata[19]``)              -1.3 (``bs_tdata[0]``)
   ``shift``  typ.    250                +1.0 (``pix_tready``)                -1.5 (``pix_tready``)
   ``shift``  fast    250                +1.3 (``pix_tready``)                -1.2 (``pix_tready``)
   ``bist``   slow    371                +1.6 (``bs_tdata[19]``)              -1.3 (``bs_tdata[10]``)
   ``bist``   typ.    371                +1.1 (``pix_tready``)                -1.5 (``pix_tready``)
   ``bist``   fast    371                +1.3 (``pix_tready``)                -1.2 (``pix_tready``)
   =========  ======  =================  ===================================  ===================================

A positive difference is a view that is optimistic against the flat layout.
The ``shift`` views time fewer slacks because every register takes its scan
input there: ``pix_tdata``, the AHB inputs, ``bs_tready``, ``hresetn``,
``bist_mode`` and ``bist_start`` have no path on either side.

.. table:: Ports that the changes to the model moved, slow corner, setup slack in ns

   ================  ======  =========  ===================  ===================
   Port              Mode    Flat       Views, release 1.0   Views, *views-1*
   ================  ======  =========  ===================  ===================
   ``rst_n``         func    8.1417     10.3881              8.1417
   ``hresetn``       func    8.2015     8.8558               8.2014
   ``bist_mode``     func    7.8582     10.2502              7.8582
   ``bist_start``    func    7.7777     10.1743              7.7777
   ``scan_in[5]``    func    3.1060     3.7643               3.1060
   ``scan_en``       shift   5.5518     none                 5.5511
   ``test_mode``     shift   21.1993    none                 21.1990
   ``scan_out[7]``   shift   18.2652    none                 18.2658
   ``pix_tready``    func    1.1502     1.1463               1.1510
   ================  ======  =========  ===================  ===================

The release 1.0 column was read back with the same top from a ``func`` view
that the release's own view script wrote on the same build. It is empty for
``shift``, which had no view then. Before the late clock-to-output change, the ``shift`` view at slow was
5.7 ps pessimistic at ``scan_out[7]`` setup (18.2595 ns), outside the 5 ps
tolerance, and the largest difference of ``func`` at slow was 3.9 ps at
``pix_tready`` setup.

``make handoff-check-negative`` showed each check failing once on a bad copy::

    FAIL  func_slow pix_tdata[3] setup: flat 6.34, views None
    PASS: the check refused a func view without the setup arc of pix_tdata[3]
    FAIL  shift_slow scan_out[3] setup: flat 19.566, views None
    FAIL  shift_slow scan_out[3] hold: flat 3.5479, views None
    FAIL  shift_slow scan_out[3] has no setup slack, which this mode must give it
    FAIL  the views give clock-to-output for 110, 111 and 111 pins
    PASS: the check refused a shift view without the clock-to-output arcs of scan_out[3]
    FAIL  bist_fast bist_start setup: flat 8.3434, views 8.3374, difference -0.0060 ns
    PASS: the check refused a bist view with the setup arc of bist_start 6 ps later
    Warning 363: venc_func.sdc line 679, pin 'u_bist_mode_sync.second$_DFF_P__renamed/Q' not found.
    PASS: the check refused an SDC that names a missing pin
    FAIL  .../negative/venc.v differs from the DEF in 3 lines
    PASS: the check refused a netlist without one tie cell

.. table:: Run times of *views-1* on four threads, two sessions at a time

   ====================================================  ========  ============
   Step                                                  Time      Peak memory
   ====================================================  ========  ============
   Extraction and the two scaled SPEFs                   5 s       0.4 GB
   Resolved SDC of the three modes                       7 s       1.1 GB
   Abstract and netlist                                  1 s       0.4 GB
   Timing views of ``func``, three corners               22 s      0.6 GB
   Timing views of ``shift``, three corners              9 s       0.5 GB
   Timing views of ``bist``, three corners               21 s      0.6 GB
   ``make handoff-check``                                30 s      0.9 GB
   ``make handoff-check-negative``                       10 s
   ====================================================  ========  ============

A ``func`` or ``bist`` view takes longer than a ``shift`` view because its
session writes the model six times, once for the whole block and once for each
bounded input.

What was not compared
---------------------

- The read-back drives every input and clock pin with a transition of 0 and
  loads every output with 0.01 pF, so it reads the first clock and input slew
  of each table and one load. A trial outside ``make`` with 0.05 and 0.1 pF
  on every output (``func``, slow) gave differences of 1.5 ps and 1.0 ps.
- The arcs of the clock pins themselves (pulse width, minimum period, clock
  tree paths) were not read back.
- The bounded inputs' arcs come from ideal clocks, so they do not change with
  the slew at the clock pin. Their flat bound changes with it only through the
  leaf slew at the synchronizer, which was not measured.
- The ``shift`` arcs of ``scan_en`` and ``test_mode`` were compared only with
  both pins free together, not with one held and the other free. The view's
  other arcs are written with both held. A trial outside ``make`` timed the
  flat layout at slow in ``shift`` with both free: ``rst_n`` hold moved by
  4.0 ps (-0.3228 to -0.3268 ns), ``scan_out`` took its worst path from
  ``scan_en`` (5.5518 ns at ``scan_out[5]``), and no other port moved by more
  than 0.4 ps.
- The SDC check compares the worst setup and hold slack of each corner, not
  every endpoint.
- The SPEF was compared with sign-off's own extraction only in total, not net
  by net. On the closure layout the slow view holds 608.4 pF over 56,879 nets,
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

- The timing views are not the model writer's output alone. The bounded
  inputs, the ``shift`` enables and the late clock-to-output arcs are edited
  as described above, and only the read-back shows that the edits agree with
  the flat layout. Why the writer's late clock-to-output arcs stand up to
  6 ps above the flat layout's path was not found.
- The late clock-to-output edit holds only while each output has one path. An
  output fed from two registers or through reconvergent logic keeps the
  writer's late arc, and the 5 ps tolerance could then fail again.
- The hand-off SDC is written for the flat layout. To time with the views, the
  chip must drop the commands that name objects inside the block and the
  ``-reference_pin`` options by hand, as the integration notes describe. No
  SDC for the views alone is delivered.
- The views do not model the block's input hold at the clock pin beyond what
  the arcs give: relative to the clock pin an input needs up to 2.05 ns of
  hold at slow (``scan_in[0]``, 1.98 ns for the pixel inputs), nearly all of
  it from the insertion delay, so the chip's tree must deliver ``clk`` early by
  that delay, as the integration notes say.
- The resolved SDC names pins of flat instances with brackets and dollar signs
  inside braces (``u_ahb.word_addr[6]$_DFFE_PP_/CLK``). OpenSTA and the router
  read them, and no other tool was tried.
- ``build/flow/final`` still holds the flow's own abstract, ``func`` views of
  each corner and single SPEF from ``flow/views.tcl``. The hand-off files are
  those in ``build/handoff``.

Earlier runs
------------

``handoff-1`` made the first views from layout ``final-0ad3cf0a099b`` (commit
``31a5267``), with the scripts of commit ``ec159bf``. The views held ``func``
alone, named by corner. In a top with one copy the 352 port slacks of each
corner agreed with the flat layout within 4.0 ps at slow (``bist_fail``
setup), 1.2 ps at typical and 1.2 ps at fast, against a tolerance of 10 ps. The
asynchronous inputs and the scan ports were not compared. ``make handoff
handoff-check NUM_CORES=4`` in a fresh clone of commit ``fe0ee03`` rebuilt the
layout from synthesis and the views in 3 minutes 13 seconds.

``closure-1`` ran the same checks on the closure build (commit ``ab25490``),
and release 1.0 (commit ``c892a01``) on a byte-identical layout. Both ended
with ``handoff-check: 5 passed, 0 failed``, the port slacks within 3.9 ps at
slow (``pix_tready`` setup), 1.5 ps at typical and 1.4 ps at fast. The views
then took 368 MB.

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
given sign-off's parasitics, is still the router's extraction. Since run
``clock-1`` (run record Parasitics of the clock report), the file and the
clock report both use the hand-off extraction.

Late clock-to-output arcs
-------------------------

Run ``views-2`` removed the late clock-to-output edit described under How the
views are made. It ran ``make handoff``, ``make handoff-check`` and ``make
handoff-check-negative`` with ``NUM_CORES=4`` on layout ``final-7c01f3af4623``
of the default grade, whose DEF and netlist equal those of release 1.1 byte
for byte, with sign-off's release 1.1 parasitics for the SPEF check. The views
were written and read back at commit ``a5cf1cd``.

Cause. The writer gives each output an early and a late clock-to-output group.
One-off sessions of the router outside ``make`` wrote the ``shift`` view at
slow with the derates set to 1 and no load on the outputs, and compared the
first value of each group with the flat path. The early groups held the flat
delay within 0.02 ps. The late groups came out higher, by the same amount at
every clock slew and load of the table, and the trials placed the excess at
the two ends of the arc:

- Clock input. Holding the flat transitions at the root buffers of the clock
  nets (``clkbuf_0_clk/A``, ``sram_clock_root/A``, ``clkbuf_0_hclk/A``)
  removes most of it. The late pass starts the tree with a slower edge than the
  flat analysis, which has 0.010 ns there. With every other cell delay on the
  path to ``scan_out[7]`` held at its flat value, each of the first five
  stages of the tree alone still added 0.4 to 4.4 ps, and every later stage
  under 0.1 ps. The root transition is 4.9 of the 6.0 ps of ``scan_out[7]``.
- Output stage. With the root transitions held, 0.2 to 3.1 ps remained over
  all outputs. At ``scan_out[7]``, with every transition on the path held, all
  of its 1.1 ps lies in the output buffer and its wire to the pin.

The held transitions are no fix, because they also take the clock slew out of
the tables, which then have one row::

   late minus flat, shift at slow, no derates, 111 outputs, rise and fall
   as written                                   +0.74 to +6.01 ps  (scan_out[7] rise)
   ideal clocks                                 -0.00 to +1.16 ps
   flat transitions at the three root buffers   +0.19 to +3.11 ps  (bs_tdata[58] rise)
   early groups as written                      -0.02 to +0.01 ps

Ruled out. The derates: the writer's tables are the same without them, and
hold no derate (1.05 times the early table is the flat late arrival). CRPR:
without derates it is zero, and output delays without ``-reference_pin`` gave
the same tables. The latency model: the clock pin's ``max_clock_tree_path``
and ``min_clock_tree_path`` at zero slew equal the flat layout's latest and
earliest latency at a register or SRAM clock pin (2.572 and 1.315 ns). The
clock port's input slew: ``set_input_transition`` of 0.01, 0.03 or 0.1 ns on
the clocks gave the same view to the last digit, since the writer sets that
slew itself for each row. That is why the earlier trial of the clock pin's
transition showed nothing. Equal rise and fall pin capacitance in a copy of
the cell library raised the flat layout by up to 18.7 ps and left the excess
as it was. The excess is inside the writer, and no setting of the session was
found that removes it.

Fix. The views carry the writer's arcs unedited. The STA that reads a view
takes the larger of the two groups for setup and the smaller for hold, so the
late groups make the outputs' setup slack pessimistic and leave hold as it
was. The read-back now allows a port up to 10 ps less slack than the flat
layout (pessimistic) and at most 5 ps more (optimistic). The sign is the same
for setup and hold, inputs and outputs: a larger setup or hold arc of an
input, a later late clock-to-output arc or an earlier early one of an output
each lower the slack. The merges of the bounded inputs and the shift enables
stay, since the writer cannot produce those arcs.

.. table:: Views against the flat layout, in ps, before (*views-1* scripts) and after (*views-2*)

   =========  =======  ================================  =================================  ===============================
   Mode       Corner   Setup, late arcs edited           Setup, arcs as written             Hold, both
   =========  =======  ================================  =================================  ===============================
   ``func``   slow     -0.3 to +1.6 (``bs_tdata[2]``)    -3.9 (``pix_tready``) to +0.1      -1.3 (``bs_tdata[12]``) to +0.1
   ``func``   typ.     -0.6 to +1.1 (``pix_tready``)     -1.4 (``bs_tdata[12]``) to +0.1    -1.5 (``pix_tready``) to +0.1
   ``func``   fast     -0.5 to +1.2 (``pix_tready``)     -1.4 (``bist_done``) to +0.1       -1.2 (``pix_tready``) to +0.1
   ``shift``  slow     -0.7 to +1.6 (``bs_tdata[29]``)   -5.6 (``scan_out[7]``) to +0.0     -1.3 (``bs_tdata[0]``) to +0.1
   ``shift``  typ.     -0.7 to +1.1 (``pix_tready``)     -3.4 (``scan_out[7]``) to +0.0     -1.5 (``pix_tready``) to +0.0
   ``shift``  fast     -0.4 to +1.2 (``pix_tready``)     -1.4 (``scan_out[0]``) to +0.1     -1.3 (``pix_tready``) to +0.1
   ``bist``   slow     -0.3 to +1.6 (``bs_tdata[2]``)    -3.9 (``pix_tready``) to +0.1      -1.3 (``bs_tdata[12]``) to +0.1
   ``bist``   typ.     -0.6 to +1.1 (``pix_tready``)     -1.4 (``bs_tdata[12]``) to +0.1    -1.5 (``pix_tready``) to +0.1
   ``bist``   fast     -0.5 to +1.2 (``pix_tready``)     -1.4 (``bist_done``) to +0.1       -1.2 (``pix_tready``) to +0.1
   =========  =======  ================================  =================================  ===============================

A negative difference is pessimistic. The before column is the same layout
read back at commit ``803c2d6``, which still had the edit. The edit made setup
up to 1.6 ps optimistic: the early tables equal the flat path at the pin's own
load (-0.02 to +0.01 ps above), and the read-back's 0.01 pF lies between their
first two load points. In the late groups the writer's excess of 0.2 to 6.0 ps
outweighs that. Hold did not move. ``make handoff-check`` ended with
``handoff-check: 6 passed, 0 failed``.

``make handoff-check-negative`` refused every bad copy and accepted the copy
inside the pessimistic tolerance. The ``bist`` case now raises the setup arc
of ``bist_start`` by 11 ps, because 6 ps is inside the new tolerance::

   FAIL  bist_fast bist_start setup: flat 8.3410, views 8.3300, difference -0.0110 ns, pessimistic
   PASS: the check refused a bist view with the setup arc of bist_start 11 ps later
   FAIL  shift_slow scan_in[3] setup: flat 25.2029, views 25.2089, difference +0.0060 ns, optimistic
   PASS: the check refused a shift view 6 ps optimistic at the setup of scan_in[3]
   shift_slow: most optimistic +0.0001 ns at rst_n hold, most pessimistic -0.0080 ns at scan_in[3] setup
   PASS: the check accepted a shift view 8 ps pessimistic at the setup of scan_in[3]

``tests/cases/handoff_slack_moved.py`` moves the check arcs of one input so
that its slack stands a given amount from the flat layout's. It takes inputs
only: an output's two clock-to-output groups serve setup and hold together,
so one of its sides cannot be moved alone past the other group.
``make handoff`` took 1 minute 21 seconds (the timing views only, since the
SPEF and SDC were kept), ``make handoff-check`` 62 seconds and ``make
handoff-check-negative`` 22 seconds.

Not checked. Why the writer's late pass takes a slower edge at the root
buffers and more delay at the output buffer was not found inside the writer.
The trials ran in ``shift`` at slow, and the other modes and corners were
judged by the read-back alone. The tables were read at zero clock slew and one
load. The chip's clock slew would change the early and late groups alike,
which was seen in the tables but not timed against the flat layout.

Spare flops in the SDC check
----------------------------

On a level with spares, the STA warns that the unused spare flops' clock pins,
which are tied low, are unclocked. The SDC check accepts that warning with
exactly as many pins as the map of the spares has flops less those that the
mapping table gives a clock, and fails on any other warning. ``make
handoff-check-sdc-spares-negative`` runs the same read of the SDC on a small
channel from ``tests/cases/sdc_spare_flops.py``: four spare flops, one of them
clocked by the table, and a functional flop with its ports constrained. The
netlist with three unclocked pins must pass, the netlist whose used flop also
has its clock tied low must fail, and so must the first netlist with an SDC
that names a missing pin. It needs no layout and runs in CI with the metal-only
level's steps. ``make handoff-check-sdc-spares-negative ECO=metal`` printed:

.. code-block:: text

   PASS: the check accepted three unused spare flops (Warning: There are 3 unclocked register/latch pins.)
   PASS: the check refused four unclocked spare flops (Warning: There are 4 unclocked register/latch pins.)
   PASS: the check refused a missing pin beside the spare flops' warning (Warning 363: venc_missing_pin.sdc line 4, pin 'data_reg_renamed/D' not found.)

With the accepted count raised to four, the run failed all three cases. The
read of each mode's SDC is now the target ``handoff-check-sdc-read``, which
``make handoff-check-sdc`` calls per mode. On the 1080p50 metal-only level's
hand-off views (commit ``5ea3602``) ``make handoff-check-sdc ECO=metal``
accepted 37 unclocked pins (39 spare flops, 2 used) in ``func``, ``shift`` and
``bist``, and found each mode's slack equal to that of its own SDC within
0.5 ps. With ``HANDOFF_SDC_DIR`` set to a copy whose ``func`` SDC names a
missing pin, as ``make handoff-check-negative`` gives it, it failed.
