Closure
=======

The first full pass gave SIGNOFF PASS on the layout of commit ``04efa82``
(run record First whole sign-off runs). Closure changed the RTL for the
frame-size guarantee and the width of ``ACT``, split the TopMetal1 edge
buses, moved the power-virus window into the steady state, widened the tests,
and ended with one routed database that every check was run on.

The closure run
---------------

Run ``closure-1`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of commit ``ab25490`` with an empty build folder and an empty ``HOME``.
It rebuilt every stage from synthesis to GDS, ran ``signoff run
signoff/venc.toml --record`` with the kit's extra DRC rules switched on, and
then the project's own checks on the same database. The drc check with the
extra rules ended 74 minutes into the 76-minute run. The lock check had
nothing to compare in the clone's folder.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4424 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=47028 die_area_um2=3.8291e+06 power_mw=160.54 setup_slack_ns=0.27358 hold_slack_ns=0.076291
   SIGNOFF PASS venc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   CLOCK REPORT PASSED
   IR MAPS PASSED
   SCAN PASS
   XPROP PASS
   real    76m27.844s

.. table:: Slack of ``closure-1`` (ns, setup / hold)

   =====  ==================  ==================  ==================
   Mode   Slow                Typical             Fast
   =====  ==================  ==================  ==================
   func   +0.274 / +0.267     +1.850 / +0.157     +2.736 / +0.076
   bist   +0.274 / +0.267     +1.850 / +0.157     +2.736 / +0.076
   shift  +18.579 / +0.267    +20.099 / +0.157    +19.978 / +0.076
   =====  ==================  ==================  ==================

The worst setup path of ``func`` is a scan input port, and the worst register
path has +1.191 ns (run record Worst paths of the closure layout).

Trial layouts
-------------

Each RTL change was laid out with ``make final`` and timed with ``make
signoff-timing`` before it was merged, on four threads.

.. table:: Trial layouts on the way to closure

   ==================  ===========================================  ==========  =========  ========
   Run                 Content                                      Setup (ns)  Hold (ns)  Overflow
   ==================  ===========================================  ==========  =========  ========
   trial-r1            Frame-size guarantee, 1/16 margin, 18-bit    +0.729      +0.079     1
                       ``ACT``
   trial-r1-review     Fixes of the guarantee's review,             +0.369      +0.077     2
                       ``SHORTENED``
   trial-merged        The same with the split edge buses           +0.274      +0.076     2
   ==================  ===========================================  ==========  =========  ========

The guarantee's fixes put the end-of-block codeword of every block through the
coder's own copy of table entry 207, which lengthened the coder-to-packer path,
and setup fell by 0.36 ns. The worst path of ``trial-merged`` and of the
closure run is a scan input in ``func``, not a register path.

What changed, item by item
--------------------------

.. table:: Before and after

   ==============================  =================================  =================================  ===========================================
   Item                            Before                             After                              Record
   ==============================  =================================  =================================  ===========================================
   Power-virus power               110.4 mW, whole run                160.54 mW, steady window           Power-virus power in its steady window
   Worst drop at 1.2 x power       4.33 / 4.37 mV (VDD / VSS)         6.16 / 6.71 mV                     Power-virus power in its steady window
   Lost macroblocks, last window   Frame tail dropped above 1/4       None; blocks end early and         Frame size (specification), Margin of
   underestimated by over 1/4      error (``rate_tail`` fails from    ``SHORTENED`` is set               the last window
                                   word 233 on the frozen RTL)        (``+test=rate``)
   Mean frame fill, 40 pictures    0.903 (1/4 margin)                 0.953 (1/16 margin)                Margin of the last window
   ``Slt.c.TM1`` markers           6 (35.34 um edge buses)            0 (21.34 and 11 um parts)          Edge supply without TopMetal1 slits
   Global-route overflow           1 edge, 1 track                    2 edges, 1 track each (open)       Global-route overflow at the north band
                                                                                                         macros
   ``ACT`` width                   21 bits                            18 bits, directed case at          Specification, First pass
                                                                      247,536 (``+test=corners``)
   Mutants caught, seed 2          25 of 30, 15 of 20 (fails)         26 of 30, 17 of 20                 Mutants
   Mutants caught, seed 3          28 of 30, 18 of 20                 30 of 30, 19 of 20                 Mutants
   Reset access window             First ``hclk`` cycle after         Cycles 1 to 9 after each reset,    Specification, Verification
                                   ``hresetn``                        alone and together
   ``NW.b1`` inside 256x32 SRAMs   390 markers (first pass)           0, not reproduced                  NW.b1 markers inside the 256x32 SRAMs
   Synthesized cells               45,461                             47,028                             This record
   Placed cells                    57,699                             59,116                             This record
   Routed utilization              55.7%                              56.5%                              This record
   ==============================  =================================  =================================  ===========================================

Open
----

Global routing of the closure layout ends with two gcell edges one track over
the adjusted capacity, at the pin-edge corners of the north FIFO and of the
quantizer table. Detailed routing ends with no violation. Twelve changes were
tried and none cleared it in more than one placement seed, so it stays in
``signoff/pending`` with that figure.

Not run on this database: the strict copy of the kit's antenna deck, a
dynamic drop analysis and the current density next to the taps.
