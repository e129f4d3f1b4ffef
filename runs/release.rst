Release 1.0 run
===============

Run ``release-1`` is ``make signoff SIGNOFF_ARGS=--release`` from a clean
clone of commit ``c892a01``, with the build folder a link to an empty folder
and an empty ``HOME``. The design files of that commit are those of the
closure run (commit ``ab25490``); the commits between them change only
documents, run records and ``runs/signoff.csv``. It rebuilt every stage from
synthesis to GDS and took 17 minutes 20 seconds in all.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 828 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=47028 die_area_um2=3.8291e+06 power_mw=160.54 setup_slack_ns=0.27358 hold_slack_ns=0.076291
   SIGNOFF PASS venc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check of ``make signoff`` then passed on the same database:
the clock report with sign-off's parasitics, the IR maps, the routed
floorplan check, the TopMetal2 check, the power-source check, the scan-shift
simulation through all eight chains and the four-state reset simulation
(``make`` ended with status 0). The record check found every main figure
within 2% of the closure run's, and the final DEF and netlist of the two runs
are identical byte for byte (same MD5 sums), so the two runs describe one
database. The
extra DRC rules, which a release of over 10,000 cells leaves out, passed on
that database in the closure run.

``make handoff`` and ``make handoff-check`` on the release build are given
below.

``make handoff`` then wrote the views of layout ``final-dd7e731be3b4`` from
commit ``c892a01``, the same final key as the closure run, and ``make
handoff-check`` ended with ``handoff-check: 5 passed, 0 failed``. In a top
with one instance of the block, the port slacks of the Liberty views agreed
with the flat layout within 3.9 ps at slow, 1.5 ps at typical and 1.4 ps at
fast.

.. table:: Hand-off views of release 1.0 (``build/handoff``)

   ======================  ==========
   File                    Size
   ======================  ==========
   ``venc.gds``            82.0 MB
   ``venc.lef``            0.13 MB
   ``venc.v``              7.8 MB
   ``venc_slow.lib``       0.61 MB
   ``venc_typical.lib``    0.62 MB
   ``venc_fast.lib``       0.62 MB
   ``venc_slow.spef``      91.9 MB
   ``venc_typical.spef``   91.9 MB
   ``venc_fast.spef``      91.9 MB
   ``venc_func.sdc``       0.09 MB
   ``venc_shift.sdc``      0.09 MB
   ``venc_bist.sdc``       0.09 MB
   ======================  ==========

The twelve files take 368 MB.
