Power-virus power in its steady window
======================================

The IR limit is judged at 1.2 times the power-virus power, so that power must
be the steady figure of the virus and not an average that includes table
loading and pipeline fill. This record gives the power and the drop of the
same virus in three ways, on two layouts.

Before
------

Sign-off run 3 (run record First whole sign-off runs, layout of commit
``04efa82``) averaged the power over the whole 37,874-cycle virus run, of
which about 25,000 cycles are table loading, the first frame and pipeline
fill. It gave 110.4 mW.

The locked limits then took the power between ``virus_from_ns`` and
``virus_to_ns``, which the run printed as frame 0's last word and frame 1's
last word. On the same layout, ``signoff run signoff/venc.toml --only
power,ir`` read 154.64 mW between 218,600 and 326,483 ns, but the pixel input
and the DCT fall idle inside that span, since the run ends after frame 1::

    note: activity is counted from 218600 to 326483 ns of the run's 329354
    figures: power_mw=154.64

Window
------

The virus run now codes three frames of 32 macroblocks, two windows each, and
the window is one whole frame period in the middle: from the edge that takes
the first beat of frame 1 to the edge that takes the first beat of frame 2
(cycles 16,827 to 25,117, 8,290 cycles, specification section Power virus).
Inside it pixels arrive in every cycle but the two windows' first beats, every
SRAM is accessed in every cycle, every clock gate is open and the bitstream
drains. The testbench checks the ports, and ``make virus-activity`` checks the
SRAM enables, gate enables and unit requests with a probe bound into the
design. The whole run is 37,877 cycles.

After
-----

The closure run (``closure-1``, ``make signoff`` from a clean checkout of
commit ``ab25490``) took the power in that window::

    note: activity is counted from 146323 to 218413 ns of the run's 329380

.. table:: Power-virus power and drop at 1.2 times that power

   =====================================  ==========  ===========  ===========
   Figure                                 Whole run   Old window   New window
   =====================================  ==========  ===========  ===========
   Layout                                 04efa82     04efa82      ab25490
   Power (mW)                             110.4       154.64       160.54
   Worst VDD drop at 1.2 x power (mV)     4.33        5.62         6.16
   Worst VSS drop at 1.2 x power (mV)     4.37        6.08         6.71
   =====================================  ==========  ===========  ===========

The limit is 24 mV per rail. The worst ``VDD`` point is the SRAM clock branch's
delay cells beside the pin edge of ``u_sram_win_b0`` (390.2, 241.4 um), and
the worst ``VSS`` point a filler at (433.4, 926.1 um) below ``u_sram_win_a0``,
both far from the north and south taps that feed the window rows. No instance
comes near the limit, so there was no hot spot to repair, and the clock trees
and repairs are those of the flow. The drop maps (``make ir-maps``) are in
``runs/ir/``.

.. table:: Tap currents at 1.2 times the power-virus power (``closure-1``, ``make ir-maps``)

   ====  ======  =================  ============
   Rail  Edge    Position (um)      Current (mA)
   ====  ======  =================  ============
   VDD   north   554.56, 1147.90    44.29
   VDD   north   1644.48, 1147.90   42.67
   VDD   north   2734.40, 1147.90   44.89
   VDD   south   1099.52, 16.34     14.30
   VDD   south   2189.44, 16.34     14.38
   VSS   south   554.56, 16.34      44.58
   VSS   south   1644.48, 16.34     42.56
   VSS   south   2734.40, 16.34     45.23
   VSS   north   1120.14, 1147.90   13.93
   VSS   north   2209.99, 1147.90   14.24
   ====  ======  =================  ============

Each rail carries 160.5 mA. Not measured: the current density next to the
taps, a dynamic drop, and glitch power, since the activity comes from a
simulation without cell delays.
