Parasitics of the clock report
==============================

``make clock-report`` measures the register skew, the insertion delay and the
SRAM clock lead of the final layout in every mode at every corner. Without
``CLOCK_PARASITICS`` it read ``build/flow/final/venc.spef``, the router's own
extraction, as one nominal file at all three corners. It now reads the
hand-off extraction of each corner, ``venc_<corner>.spef`` of
``scripts/handoff_spef.tcl`` and ``scripts/scale_spef.py``, which equals
sign-off's (run record Hand-off views, Parasitics against sign-off), and
builds it first where it is missing. ``make signoff`` still reads sign-off's
own parasitics with ``CLOCK_PARASITICS``.

Run
---

Run ``clock-1`` read the build of commit ``803c2d6``, whose final DEF equals
that of release 1.1 byte for byte (layout ``final-7c01f3af4623``), with
sign-off's parasitics of the release 1.1 sign-off run. Before the change, at
commit ``803c2d6``, it ran ``make clock-report``, ``make clock-report-negative``
and ``make clock-report CLOCK_PARASITICS=build/signoff/venc/parasitics``, and
then ``make handoff`` (2 minutes 7 seconds). After it, with the Makefile of
commit ``1800df4``, it ran the same three targets again, all with
``NUM_CORES=4``. The hand-off extraction was already in place, so
``make clock-report`` made only the nine measurements, in 21 seconds. With the
final stamp marked new, ``make -n clock-report`` lists the extraction and the
two scalings ahead of them.

The modes share one tree, so each figure is the same in ``func``, ``shift``
and ``bist``.

.. table:: Clocks of release 1.1 by parasitics (``clock-1``, ``make clock-report``, ns)

   =======  ======================  ==================  ==================  ==================
   Corner   Figure                  Router's (before)   Hand-off (after)    Sign-off's
   =======  ======================  ==================  ==================  ==================
   slow     ``clk`` skew            0.208               0.229               0.229
   slow     ``clk`` insertion       2.696               2.811               2.811
   slow     ``hclk`` skew           0.008               0.012               0.012
   slow     ``hclk`` insertion      0.787               0.820               0.820
   slow     SRAM clock lead         0.888 to 1.058      0.894 to 1.082      0.894 to 1.082
   typical  ``clk`` skew            0.125               0.108               0.108
   typical  ``clk`` insertion       1.702               1.729               1.729
   typical  ``hclk`` skew           0.004               0.012               0.012
   typical  ``hclk`` insertion      0.505               0.528               0.528
   typical  SRAM clock lead         0.564 to 0.667      0.546 to 0.671      0.546 to 0.671
   fast     ``clk`` skew            0.068               0.048               0.048
   fast     ``clk`` insertion       1.139               1.139               1.139
   fast     ``hclk`` skew           0.003               0.015               0.015
   fast     ``hclk`` insertion      0.344               0.366               0.366
   fast     SRAM clock lead         0.377 to 0.445      0.352 to 0.443      0.352 to 0.443
   =======  ======================  ==================  ==================  ==================

Every figure passed its limit before and after. After the change the report
equals the one with sign-off's parasitics line for line. The arrival of every
one of the 8,558 register and SRAM clock pins is the same at typical, and
within 0.1 ps at slow and fast, where the six-digit rounding of the scaled
capacitances differs.

Cause
-----

The router's file holds nominal capacitance, and the report used it at every
corner, so the slow corner lacked sign-off's factor of 1.12 and the fast
corner its 0.88. The router's model also gives the clock nets a median of
7.6% more capacitance than sign-off's extractor (run record Hand-off views).
A trial that scaled the router's file by 1.12 and measured ``func`` at the
slow corner gave a ``clk`` insertion of 2.807 ns and a skew of 0.263 ns. The
missing scaling therefore accounts for nearly all of the 115 ps of insertion
delay that the report left out, and the extraction model for a skew 34 ps
above sign-off's once the file is scaled.
Before the change the report gave the insertion limit 0.304 ns of margin at
the slow corner, where sign-off's parasitics leave 0.189 ns.

``build/flow/final/venc.spef`` is now a copy of the hand-off's nominal
extraction, made by ``make final``. The router's own extraction stays as
``6_final.spef`` in the final stage's results, where the flow's timing views
in ``build/flow/final`` still read it.

Negative test
-------------

``make clock-report-negative`` refused both bad limits on the hand-off
parasitics, as it did before::

   CLOCK REPORT FAILED: 6 failures
   PASS: the report refused a skew over a 0.05 ns limit
   CLOCK REPORT FAILED: 3 failures
   PASS: the report refused SRAM clock pins outside a window of 1.25 to 1.3 ns

With the router's parasitics the tightened skew limit failed nine figures,
since the fast ``clk`` skew of 0.068 ns also exceeded 0.05 ns (0.048 ns
after).

Not checked
-----------

The 1080p60 grade was not run. The flow's timing views in
``build/flow/final`` (``venc_<corner>.lib``) are still written with the
router's extraction at every corner. The hand-off views replace them, and
nothing in the Makefile reads them. The default report matches sign-off's only
as far as the hand-off extraction does, which ``make handoff-check`` compares
net by net against the last sign-off run in the build.
