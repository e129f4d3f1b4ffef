Edge supply without TopMetal1 slits
===================================

Each rail's three taps on its own edge feed a TopMetal1 bus along that edge.
The bus reached from the die edge to 24 um inside the core, 35.34 um in all,
and the PDK's extra rule ``Slt.c.TM1`` asks for slits in TopMetal1 wider than
30 um. It marked the six bus segments between the passing straps.

The bus now has two parts with a 3 um slot between them, 10 um inside the core
edge: an outer part of 21.34 um, which holds the taps, and an inner part of
11 um. The rail's own straps cross the slot every 45.41 um and join the parts,
and the two straps of the other rail that carry its taps pass through both
parts in 5 um gaps, as before. The band of the bus, the taps, the strap ends
and the 29 um of the core kept free of rows are unchanged, so the placement is
the same as before (legalized HPWL 3,006,117.6 um in both) and so is the
utilization. The change is in ``flow/pdn_taps.tcl`` (commit ``628dbd2``).

The PDK's extra-rule deck (``sg13g2_maximal.drc`` as ``run_drc.py`` calls
it, 4 threads) was run on the TopMetal1 and TopVia1 layers of the final GDS
before and after. Each run took 3.5 minutes::

    before  6 items, all 'Slt.c.TM1', e.g. polygon (0,0;0,35.34;1091.44,35.34;1091.44,0)
    after   0 items

The IR drop was measured again with ``signoff run signoff/venc.toml --only
power,ir -j 4`` on the final databases of commits ``31a5267`` (before) and
``628dbd2`` (after), at the power-virus power::

    before  drop/VDD 0.39042 % (at most 1.66), 4.69 mV at clkbuf_5_0__f_sram_clock (400.08, 242.427)
            drop/VSS 0.42217 % (at most 1.66), 5.07 mV at _057342_ (3227.89, 759.532)
    after   drop/VDD 0.40133 % (at most 1.66), 4.82 mV at clkbuf_5_0__f_sram_clock (400.08, 242.427)
            drop/VSS 0.44992 % (at most 1.66), 5.4 mV at _057341_ (3229.92, 759.486)

.. table:: Before and after the split

   ===========================================  ================  ================
   Figure                                       Before            After
   ===========================================  ================  ================
   Widest TopMetal1 shape                       35.34 um          21.34 um
   ``Slt.c.TM1`` markers (TopMetal1 layers)     6                 0
   Die (um)                                     3,288.96 x        3,288.96 x
                                                1,164.24          1,164.24
   Power at the power-virus window              154.64 mW         154.63 mW
   IR drop, VDD / VSS                           4.69 / 5.07 mV    4.82 / 5.40 mV
   IR drop at 1.2 times the power               5.63 / 6.08 mV    5.78 / 6.48 mV
   Routed utilization (``make check-routed``)   --                55.5%
   Global-route overflow, edges over            2                 1
   Detailed-route violations                    0                 0
   Setup slack, func, slow corner               +0.643 ns         +0.905 ns
   Hold slack, fast corner                      +0.071 ns         +0.071 ns
   ===========================================  ================  ================

The limit is 24 mV at 1.2 times the power. The drop rose by 0.13 mV on VDD
and 0.33 mV on VSS, since the two parts together hold 32.34 um of the 35.34 um
that the bus had. The global-route figure is that
of the same placement, routed again; the overflow is recorded in
``global-route-overflow.rst``.

The slack before the change is that of ``signoff run signoff/venc.toml
--only slack,electrical,clocks -j 4`` on the final database of ``31a5267``
(all three checks passed). The placement is the same, so the 0.26 ns of setup
that the new layout gains comes from the detailed routes, which differ where
global routing did. Timing of the new layout, from ``make signoff-timing``
(output in ``build/signoff-timing``)::

    PASS  electrical   28 of 28 items passed, 179 s
    PASS  slack        45 of 45 items passed, 179 s
    PASS  clocks       24 of 24 items passed, 320 s
    figures: period_ns=8.695 setup_slack_ns=0.90533 hold_slack_ns=0.070562

.. table:: Slack of the new layout (ns, setup / hold)

   =====  =================  =================  =================
   Mode   Slow               Typical            Fast
   =====  =================  =================  =================
   func   +0.905 / +0.295    +2.193 / +0.172    +2.878 / +0.071
   bist   +0.905 / +0.295    +2.193 / +0.172    +2.878 / +0.071
   shift  +18.725 / +0.295   +19.074 / +0.171   +19.270 / +0.071
   =====  =================  =================  =================

``make clock-report`` passed with the flow's parasitics: the largest register
skew is 0.203 ns and the largest insertion delay 2.571 ns, both at the slow
corner, against 0.6 ns and 3.0 ns. ``make check-floorplan``,
``check-routed``, ``check-top-metal`` and ``check-power-sources`` passed, the
last with the ten taps unchanged.

Not checked: the whole extra-rule deck on the whole GDS (see below), a whole
sign-off run, LVS, the current density in the outer parts next to the taps,
and the tap currents of the integration notes, which come from an earlier
power-virus window and were not measured again.
