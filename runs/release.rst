Release runs
============

Release 2.2
-----------

Runs ``release-2.2``, ``release-2.2-p60``, ``release-2.2-w4`` and
``release-2.2-w4-p60`` are ``make signoff SIGNOFF_ARGS=--release`` with
``GRADE=p50``, ``p60``, ``w4`` and ``w4_p60``, one after the other in one clean
clone of commit ``4ada98e``, with the build folder a link to an empty folder
and an empty ``HOME``. The clone stood beside the locked copies, so the lock
check ran. Each built its level from synthesis to GDS, signed it off with the
release bars and ran the project's checks, and ``make`` ended with status 0
for every level.

.. code-block:: text

   SIGNOFF PASS venc2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  VDD: worst drop 6.01 mV at 1.2x power (limit 24 mV) at FILLER_49_782 (385.4, 226.8)
   PASS  VSS: worst drop 6.03 mV at 1.2x power (limit 24 mV) at FILLER_223_194 (103.2, 888.3)
   SIGNOFF PASS venc2_p60: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  VDD: worst drop 7.05 mV at 1.2x power (limit 24 mV) at clkbuf_13_19_0_u_cg_window_gclk (298.1, 226.4)
   PASS  VSS: worst drop 7.36 mV at 1.2x power (limit 24 mV) at FILLER_223_764 (376.8, 888.3)
   SIGNOFF PASS venc2_w4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  VDD: worst drop 5.38 mV at 1.2x power (limit 24 mV) at FILLER_20_3915 (1889.3, 121.0)
   PASS  VSS: worst drop 4.95 mV at 1.2x power (limit 24 mV) at FILLER_163_0 (10.1, 661.5)
   SIGNOFF PASS venc2_w4_p60: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  VDD: worst drop 6.31 mV at 1.2x power (limit 24 mV) at FILLER_10_3908 (1885.9, 83.2)
   PASS  VSS: worst drop 6.05 mV at 1.2x power (limit 24 mV) at FILLER_121_0 (10.1, 502.7)

.. table:: Release runs of release 2.2

   ======================  ================  =======  ==============================================
   Run                     Level             Seconds  Final DEF (MD5) and GDS key
   ======================  ================  =======  ==============================================
   ``release-2.2``         ``venc2``         1,158    ``579a86d3``, ``9972b3b8``
   ``release-2.2-p60``     ``venc2_p60``     1,750    ``2e41b057``, ``96aa3eaf``
   ``release-2.2-w4``      ``venc2_w4``      1,437    ``c7a9e8ef``, ``7635387c``
   ``release-2.2-w4-p60``  ``venc2_w4_p60``  1,494    ``8c38ab1b``, ``4e66e28b``
   ======================  ================  =======  ==============================================

Seconds are those of the whole ``make``, synthesis and layout included. Every
project check of ``make signoff`` passed on all four levels: the clock report
on sign-off's parasitics (each SRAM against its own window), the IR maps per
rail, the grid's current density, the placed and routed floorplan checks with
the spare map, the spare reach check, the TopMetal2 check, the power sources,
the scan shift simulation through all eight chains and the four-state
simulation of the final netlist. The final DEF of every level equals that of
the main build on which runs ``v22-*-rec`` signed off every group but DRC.
The keys of all four levels are in the release table.

The kit's extra DRC rules, which a release run leaves out, ran as
sign-off's DRC group alone (``signoff run signoff/LEVEL.toml --only drc -j 2``,
each with its own ``--out``). A first attempt on the main build's layouts,
equal to the release runs', did not finish. On ``venc2`` and ``venc2_w4`` the
deck's extra part ran past sign-off's time-out while the release runs, CI and
the checks after sign-off loaded the machine::

   ERROR drc          2 of 3 items passed, 11267 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra.log

(``venc2_w4``: 11,328 s, the same error). The main rules passed in both runs.
The runs on ``venc2_p60`` and ``venc2_w4_p60``, started an hour later, were
stopped unfinished.

Commit ``b0f2292`` then set ``patience = 2`` in the four levels' sign-off
configurations, which doubles every time-out and changes no rule. The four
runs ``v22-drc-p50``, ``v22-drc-p60``, ``v22-drc-w4`` and ``v22-drc-w4-p60``
read the release runs' own build (the clean clone's ``build``, whose keys
``make release-keys RELEASE=2.2 RELEASE_KEYS_BUILD=build`` found 4 equal for
each grade) from a checkout of ``b0f2292`` with an empty ``HOME``. They ran side by side, with nothing else on the machine but
one CI run of 816 s. Every level passed with no marker:

.. code-block:: text

   venc2          PASS  drc  3 of 3 items passed,  9438 s   ran 862 KLayout rules, drc_violations 0
   venc2_p60      PASS  drc  3 of 3 items passed,  9308 s   ran 862 KLayout rules, drc_violations 0
   venc2_w4       PASS  drc  3 of 3 items passed, 10091 s   ran 862 KLayout rules, drc_violations 0
   venc2_w4_p60   PASS  drc  3 of 3 items passed,  9810 s   ran 862 KLayout rules, drc_violations 0

In each the GDS held to the database (0 shapes missing, 0 cells differing),
and the deck's extra part ended with ``Number of DRC errors for maximum rule
set: 0`` after 9,072, 8,936, 9,665 and 9,383 s on one core (292 rules listed
in each log). These are about twice the 4,782 s that the whole group took on
release 2.1's derivative layouts; the cause was not looked into. The SRAMs
are the kit's black boxes, not checked inside, and density was not checked
(sign-off's notes).

Checks after sign-off, on the same build, each ending with status 0:

.. table::

   ===================================  ======================================================  ================================================
   Target                               Result                                                  Seconds, ``p50`` / ``p60`` / ``w4`` / ``w4_p60``
   ===================================  ======================================================  ================================================
   ``make handoff``                     Every view of the hand-off folder, the spare map        90 / 128 / 114 / 86
                                        included
   ``make handoff-check``               GDS, LEF, netlist, SPEF of three corners, SDC of three  75 / 68 / 102 / 56
                                        modes and every timing view read back: 6 passed
   ``make handoff-check-negative``      Every bad view refused                                  38 / 21 / 43 / 21
   ``make em-check-negative``           Both bad current files refused                          45 / 34 / 36 / 31
   ``make handoff-interface-slack``     Every interface at its budget (integration notes,       8 / 5 / 6 / 4
                                        Release 2.2)
   ``make power-table``                 Power virus 157.02 / 184.12 / 129.20 / 151.89 mW        780 / 49 / 567 / 433
                                        typical, estimates
   ``make power-table-negative``        Every fault refused                                     46 / 34 / 36 / 34
   ``make antenna-strict``              31 rules, 0 markers                                     1,524 / 1,463 / 1,266 / 1,248
   ``make area-breakdown``              Parts add up to sign-off's cell area within 0.01 um2    33 / 30 / 29 / 31
   ``make check-spare-negative``        Spares beyond their share refused                       8 / 9 / 7 / 8
   ``make check-spare-reach-negative``  The covered group refused (FLW-0991)                    57 / 53 / 54 / 48
   ``make clock-report-negative``       SRAM clocks outside a narrow window refused             3 / 2 / 3 / 4
   ``make ir-maps-negative``            The 30 mV drop refused                                  11 / 12 / 11 / 13
   ``make check-top-metal-negative``    The TopMetal2 shape refused                             8 / 7 / 7 / 8
   ``make picture-routed``              The routed pictures of the README                       13 / 11 / 11 / 11
   ``make handoff-check-grades``        ABSTRACTS MATCH for ``GRADE=p50`` and ``GRADE=w4``:     1 / -- / 0 / --
                                        215 pins and 10 taps alike in each product; its
                                        negative refused a moved tap
   ===================================  ======================================================  ================================================

``make power-table GRADE=p60`` first stopped with status 2 ("no file
.../sustained_slow.seconds"): its first run had been stopped by hand during
that simulation, and a second run found the cut report. With the cut files
removed, the third run passed, and its table is the one above.

The area tables that ``make area-breakdown`` wrote in this build are kept as
``runs/area/venc2.rst``, ``venc2_p60.rst``, ``venc2_w4.rst`` and
``venc2_w4_p60.rst``, and the IR maps in ``runs/ir/``. The hold buffers number 382 cells
(3,567 um2), 123 (1,061 um2), 94 (840 um2) and 17 (189 um2) in ``venc2``,
``venc2_p60``, ``venc2_w4`` and ``venc2_w4_p60``, against 699, 111, 210 and 18
in releases 2.0 and 2.1. The channel's 1080p50 grade lost most of them with
its tree of cells of size 4 and up.

CI on clean clones (empty ``HOME``, ``.ci/run``): ``cd95ac0``, which adds a
table row of the interface description to the release commit, ended ``ci: 47 passed, 0 failed``
in 1,643 s while the release runs shared the machine, and ``c2811bb``, which
holds these records, ``ci: 47 passed, 0 failed`` in 1,070 s.
After the extra DRC runs, ``b0f2292`` (the four levels' ``patience``) ended
``ci: 47 passed, 0 failed`` in 816 s beside them, and ``0001ab6`` (their
records) in 680 s.

Release 2.1
-----------

Runs ``release-2.1``, ``release-2.1-p60``, ``release-2.1-w4`` and
``release-2.1-w4-p60`` are ``make signoff SIGNOFF_ARGS=--release`` with
``GRADE=p50``, ``p60``, ``w4`` and ``w4_p60``, one after the other in one clean
clone of commit ``4d9a119``, with the build folder a link to an empty folder
and an empty ``HOME``. Each built its level from synthesis to GDS, signed it
off with the release bars and ran the project's checks, and ``make`` ended
with status 0 for every level.

.. code-block:: text

   SIGNOFF PASS venc2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS venc2_p60: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS venc2_w4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  VDD: worst drop 5.68 mV at 1.2x power (limit 24 mV) at FILLER_30_3926 (1894.6, 158.8)
   PASS  VSS: worst drop 5.03 mV at 1.2x power (limit 24 mV) at FILLER_163_552 (275.0, 661.5)
   SIGNOFF PASS venc2_w4_p60: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  VDD: worst drop 5.98 mV at 1.2x power (limit 24 mV) at FILLER_20_3930 (1896.5, 121.0)
   PASS  VSS: worst drop 5.91 mV at 1.2x power (limit 24 mV) at clkbuf_leaf_91_u_cg_window_gclk (2653.9, 661.2)

.. table:: Release runs of release 2.1

   ======================  ================  =======  ==============================================
   Run                     Level             Seconds  Final DEF (MD5) and GDS key
   ======================  ================  =======  ==============================================
   ``release-2.1``         ``venc2``         941      ``ab70e1a0``, ``7c857b1b`` (release 2.0's)
   ``release-2.1-p60``     ``venc2_p60``     940      ``173482dc``, ``85fc9965`` (release 2.0's)
   ``release-2.1-w4``      ``venc2_w4``      927      ``653e9b77``, ``fccb9c11``
   ``release-2.1-w4-p60``  ``venc2_w4_p60``  1,010    ``cf6bc9aa``, ``d3250838``
   ======================  ================  =======  ==============================================

Every project check of ``make signoff`` passed on all four levels: the clock
report (each SRAM against its own window), the IR maps per rail, the grid's
current density, the placed and routed floorplan checks with the spare map,
the spare reach check, the TopMetal2 check, the power sources, the scan shift
simulation through all eight chains and the four-state simulation of the
final netlist.

The base levels' four keys each (synthesized netlist, final DEF, final
netlist and GDS) equal release 2.0's (``make release-keys RELEASE=2.0`` on
this build: 4 equal, 0 differ, for both grades), so release 2.0's layouts,
figures and hand-off carry over to release 2.1's channel. The derivative's
final DEF and GDS equal those of runs ``w4-p50-2`` and ``w4-p60-2``, rebuilt
in the main build, on which runs ``w4-drc`` and ``w4p60-drc`` ran sign-off's
DRC group with the kit's extra rules beside the release runs (``--only drc``,
own output folders; 862 rules, 4,782 s and 4,718 s, no marker). The keys of
all four levels are in the release table.

In the clean clone sign-off found no locked copies beside the project and
gave the lock check as not applicable. ``signoff lock`` on the main checkout
at the same commit gave LOCK PASS.

Checks after sign-off, on the same build, each ending with status 0 for both
derivative grades:

.. table::

   ===================================  ======================================================  =========
   Target                               Result, 1080p50 / 1080p60 (``GRADE=w4`` / ``w4_p60``)   Seconds
   ===================================  ======================================================  =========
   ``make handoff``                     Every view of the hand-off folder, the spare map        74 / 148
                                        included
   ``make handoff-check``               GDS, LEF, netlist, SPEF of three corners, SDC of three  42 / 50
                                        modes and every timing view read back: 6 passed
   ``make handoff-check-negative``      Every bad view refused, among them parasitics with      18 / 23
                                        ``u_window.ws_ren[3]`` 2% larger
   ``make em-check-negative``           Both bad current files refused                          21 / 31
   ``make handoff-interface-slack``     Pixel input +1.323 / +0.416 ns setup, bitstream         3 / 6
                                        +1.332 / +0.602 ns, AHB +4.390 / +4.099 ns
   ``make power-table``                 Power virus 130.70 / 150.93 mW typical, estimates       343 / 410
   ``make power-table-negative``        Every fault refused                                     29 / 27
   ``make antenna-strict``              31 rules, 0 markers                                     1,038 / 921
   ``make area-breakdown``              Parts add up to sign-off's cell area exactly,           22 / 22
                                        924,935.760 / 922,869.158 um2
   ``make check-spare-negative``        Spares beyond their share refused                       7 / 5
   ``make check-spare-reach-negative``  The covered group refused (FLW-0991)                    49 / 35
   ``make clock-report-negative``       SRAM clocks outside a narrow window refused, and the    1 / 2
                                        1080p60 window SRAMs held to 0.8 to 1.3 ns
   ``make ir-maps-negative``            The 30 mV drop refused                                  8 / 9
   ``make check-top-metal-negative``    The TopMetal2 shape refused                             6 / 5
   ``make picture-routed``              The routed pictures of the README                       7 / 7
   ``make handoff-check-grades``        ABSTRACTS MATCH for ``GRADE=w4``: 3,288.96 x 1,031.94   0
                                        um, 215 pins and 10 taps alike; its negative refused a
                                        moved tap
   ===================================  ======================================================  =========

.. table:: Power of one channel at the typical corner in mW, estimates (``make power-table`` on the release builds of releases 2.0 and 2.1)

   ====================  ==============  ==============  ==============  ==============
   Workload              ``venc2``       ``venc2_w4``    ``venc2_p60``   ``venc2_w4_p60``
   ====================  ==============  ==============  ==============  ==============
   Power virus           158.03          130.70          184.28          150.93
   Sustained, full rate  78.64           78.98           91.35           91.23
   Idle, clocks running  3.02            2.36            3.18            2.44
   ====================  ==============  ==============  ==============  ==============

The power virus draws 17% and 18% less: its SRAM share falls from 87.05 to
63.72 mW (1080p50), since four accesses of the larger SRAMs replace the
channel's accesses of all thirteen in every cycle, and its clock share from
17.45 to 15.83 mW. At the sustained rate the SRAMs draw more, 30.54 against
26.59 mW (1080p50), and the logic less, so that workload draws the same within
0.4 mW.

The area tables that ``make area-breakdown`` wrote in this build are kept as
``runs/area/venc2_w4.rst`` and ``runs/area/venc2_w4_p60.rst``, the IR maps in
``runs/ir/venc2_w4`` and ``runs/ir/venc2_w4_p60``. The channel's checks after
sign-off are release 2.0's, on the same layouts (Release 2.0 below).

CI on a clean clone of the release commit (empty ``HOME``, ``.ci/run``) ended
``ci: 45 passed, 2 failed`` in 879 s: ``port-trace-base`` and
``port-trace-w4`` traced release 2.0's RTL on release 2.0's own list of bench
runs, which lacks the ``rate_edge`` chain after the framing run, and so found
no reference trace for that run. Commit ``4f16a47`` traces release 2.0's RTL
on today's runs, a change of the Makefile alone that no build key reads, and
both targets then passed at both periods. CI on a clean clone of ``14c6425``,
which holds that fix and the records, ended ``ci: 47 passed, 0 failed`` in
864 s, and on ``1ec9022``, with the fourth BIST copy, in 931 s.

Release 2.0
-----------

Run ``release-2.0`` is ``make signoff SIGNOFF_ARGS=--release`` and, after it,
``make signoff GRADE=p60 SIGNOFF_ARGS=--release`` (``release-2.0-p60``), from
one clean clone of commit ``6b0679a``, with the build folder a link to an
empty folder and an empty ``HOME``. Each built its grade from synthesis to GDS,
signed it off with the release bars and ran the project's checks. The 1080p50
grade took 946 s and the 1080p60 grade 888 s, and ``make`` ended with status 0
for both.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 153 s
   PASS  lvs          12 of 12 items passed, 722 s
   PASS  drc          3 of 3 items passed, 732 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS venc2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  VDD: worst drop 6.13 mV at 1.2x power (limit 24 mV) at FILLER_101_0 (10.1, 423.4)
   PASS  VSS: worst drop 6.07 mV at 1.2x power (limit 24 mV) at FILLER_203_0 (10.1, 812.7)
   SIGNOFF PASS venc2_p60: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  VDD: worst drop 7.03 mV at 1.2x power (limit 24 mV) at FILLER_48_776 (382.6, 226.8)
   PASS  VSS: worst drop 7.41 mV at 1.2x power (limit 24 mV) at FILLER_223_0 (10.1, 888.3)

Every project check of ``make signoff`` passed on both levels: the clock
report, the IR maps per rail, the grid's current density, the placed and
routed floorplan checks with the spare map, the spare reach check, the
TopMetal2 check, the power sources, the scan shift simulation through all
eight chains and the four-state simulation of the final netlist.

The final DEF and GDS of each grade equal those of runs ``v2-p50-1`` and
``v2-p60-1`` (DEF MD5 ``ab70e1a0`` and ``173482dc``, GDS keys with the dates
zeroed ``7c857b1b`` and ``85fc9965``), so the kit's extra DRC rules, which a
release run leaves out, ran on the same layouts: in ``v2-p50-1``, whose
``make signoff`` ran without the release bars (5,158 s for the decks), and in
a run of sign-off's decks alone for the 1080p60 grade (``--only drc``, 4,869
s). Both ended with 0 markers. The keys of both grades are in the release
table.

Checks after sign-off, on the same build, each ending with status 0 for both
grades:

.. table::

   ===================================  ======================================================  =========
   Target                               Result, 1080p50 / 1080p60                               Seconds
   ===================================  ======================================================  =========
   ``make handoff``                     Every view of the hand-off folder, the spare map        55 / 83
                                        included
   ``make handoff-check``               GDS, LEF, netlist, SPEF of three corners, SDC of three  40 / 50
                                        modes and every timing view read back: all passed
   ``make handoff-check-negative``      Seven bad views refused, a pessimistic one accepted     17 / 19
   ``make em-check-negative``           Both bad current files refused                          22 / 24
   ``make handoff-interface-slack``     Pixel input +1.262 / +0.858 ns setup, bitstream         2 / 4
                                        +1.260 / +0.527 ns, AHB +4.741 / +4.844 ns
   ``make power-table``                 Power virus 158.03 / 184.28 mW typical, estimates       284 / 339
   ``make power-table-negative``        Four faults refused                                     24 / 25
   ``make antenna-strict``              31 rules, 0 markers                                     864 / 991
   ``make area-breakdown``              Parts add up to sign-off's cell area exactly,           27 / 23
                                        968,528.534 / 970,787.462 um2
   ``make check-spare-negative``        Three bad spare layouts refused                         7 / 7
   ``make check-spare-reach-negative``  The covered group refused (FLW-0991)                    64 / 45
   ``make clock-report-negative``       A skew over 0.05 ns and SRAM clocks outside a           2 / 2
                                        narrow window refused
   ``make ir-maps-negative``            The 30 mV drop refused                                  9 / 10
   ``make check-top-metal-negative``    The TopMetal2 shape refused                             7 / 6
   ``make handoff-check-grades``        ABSTRACTS MATCH: 3,288.96 x 1,111.32 um, 215 pins
                                        and 10 taps alike; its negative refused a moved tap
   ===================================  ======================================================  =========

The area tables that ``make area-breakdown`` wrote in this build are kept as
``runs/area/venc2.rst`` and ``runs/area/venc2_p60.rst``, and the IR maps of
both grades in ``runs/ir/venc2`` and ``runs/ir/venc2_p60``.

Release 1.4
-----------

Run ``release-1.4`` is ``make signoff SIGNOFF_ARGS=--release`` and, after it,
``make signoff GRADE=p60 SIGNOFF_ARGS=--release`` (``release-1.4-p60``), from
one clean clone of commit ``a15a7f0``, with the build folder a link to an
empty folder and an empty ``HOME``. Each built its grade's four levels from
synthesis to GDS in order (release 1.2's layout, release 1.3's ECO, the spare
base and the metal-only ECO), signed off each and ran the project's checks on
each. The 1080p50 grade took 70 minutes 14 seconds, the 1080p60 grade 66 minutes 52 seconds, and
``make`` ended with status 0 for both.

.. code-block:: text

   SIGNOFF PASS venc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS venc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS venc_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS venc_metal: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       11 of 11 items passed, 266 s
   PASS  goals        20 of 20 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   METAL CHECK PASS: no new wiring fault, no rule or antenna violation (1 faults of the spare base kept)
   SIGNOFF PASS venc_p60: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS venc_p60_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS venc_p60_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS venc_p60_metal: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       11 of 11 items passed, 270 s
   PASS  goals        21 of 21 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   METAL COMPARISON PASS: 49 changed nets kept their wiring but for the branches of lost pins and gained branches on Metal1 to Metal4 only; no cell, fill, grid, pin or other net changed
   METAL CHECK PASS: no new wiring fault, no rule or antenna violation (2 faults of the spare base kept)
   PASS  VDD: worst drop 7.16 mV at 1.2x power (limit 24 mV) at FILLER_53_783 (385.9, 241.9)

Every project check of ``make signoff`` passed on all eight levels, the spare
and metal-only comparisons and the metal-only wiring check included. Release
1.2's layouts and release 1.3's ECO layouts rebuilt byte for byte, and the
spare bases and metal-only ECOs equal the layouts of the record runs
``spare-p50-1``, ``spare-p60-1``, ``metal-p50-1`` and ``metal-p60-1``:

.. code-block:: text

   b1aa60f1efe56617369094146825b03b5b87cd77  1080p50 synthesized netlist (SHA-1), as in release 1.2
   2c9bcccb19c8fd7008de3a636443fb64          1080p50 final DEF (MD5), as in release 1.2
   e8714f628126c7719524bedba9bfa95f          1080p50 final netlist (MD5), as in release 1.2
   d9324da4d3817a199b0b6c7c193ba4fd          1080p50 ECO final DEF (MD5), as in release 1.3
   e201ccddc572a8b08826921abcd939be          1080p50 spare base final DEF (MD5), as in spare-p50-1
   1c25ac4c8b7929dceeac8362068e4a0f          1080p50 metal-only final DEF (MD5), as in metal-p50-1
   6fed52c3d769bbabb6a52615037ae213          1080p60 final DEF (MD5), as in release 1.2
   1b62c5efd673c5fadd7bd3c52a8d93da          1080p60 ECO final DEF (MD5), as in release 1.3
   8ccd9a14a794d4f0c926853e468a3a14          1080p60 spare base final DEF (MD5), as in spare-p60-1
   5684b7383e4638991fd906dfd4244172          1080p60 metal-only final DEF (MD5), as in metal-p60-1

A first attempt, from commit ``0c98f04``, gave SIGNOFF PASS for all four
levels of the 1080p50 grade (71 minutes 26 seconds) and for the 1080p60
grade's first three levels, but ``venc_p60_metal`` failed sign-off's record
check: ``runs/signoff.csv`` had no row for that level at ``0c98f04``, since
the row of run ``metal-p60-1`` was committed after it (``df8b79f``). No build
input changed between the two commits (every layout key is the same), so
commit ``a15a7f0`` is release 1.4 and both grades were built again from it.

Checks after sign-off
~~~~~~~~~~~~~~~~~~~~~

On the same build, the checks that follow the sign-off were run from the
same commit, one grade after the other: on the spare base and the metal-only
ECO ``make handoff``, ``handoff-check``, ``handoff-check-negative``,
``em-check-negative`` and ``handoff-interface-slack``; on the metal-only ECO
``eco-paths``, ``gating-check``, ``metal-compare-negative``,
``metal-netlist-check``, ``power-table`` and ``antenna-strict``; for the
1080p50 grade ``metal-mutants``; and ``handoff-check-grades`` with
``ECO=spare`` and ``ECO=metal``. Each ended with status 0 but the first
runs of ``handoff-check-grades`` (see below).

.. table:: Checks after sign-off, release 1.4 (run ``release-1.4``, commit ``a15a7f0``)

   ===================================  =================================  =================================
   Check                                1080p50                            1080p60
   ===================================  =================================  =================================
   ``handoff-check``, spare base        6 passed, 0 failed                 6 passed, 0 failed
   ``handoff-check``, metal-only ECO    6 passed, 0 failed                 6 passed, 0 failed
   ``handoff-check-negative``           7 bad views refused on each level  7 bad views refused on each level
   ``em-check-negative``                2 bad inputs refused on each       2 bad inputs refused on each
                                        level                              level
   ``handoff-interface-slack``, worst   pixel input 0.736 / 0.076 ns,      pixel input 0.456 / 0.108 ns,
   setup / hold of the metal-only ECO   bitstream 1.386 / 0.090 ns         bitstream 0.574 / 0.080 ns
   ``eco-paths``, tightest new setup    +0.655 ns, ``pix_tvalid`` to the   +0.436 ns, ``pix_tvalid`` to the
                                        pixel gate's ``GATE``              pixel gate's ``SCE``
   ``eco-paths``, tightest new hold     +0.144 ns into ``spare_g10_flop``  +0.205 ns into ``spare_g06_flop``
                                        ``SCD``                            ``SCD``
   ``gating-check``                     PASS, 12 gates                     PASS, 12 gates
   ``metal-compare-negative``           3 bad layouts refused              3 bad layouts refused
   ``metal-netlist-check``              kept ``eco/mapped_p50.v.gz``       kept ``eco/mapped_p60.v.gz``
                                        equal to the mapping's             equal to the mapping's
   ``power-table``, power virus,        160.60 mW (estimate)               188.93 mW (estimate)
   typical
   ``antenna-strict``                   0 markers (31 rules)               0 markers (31 rules)
   ``metal-mutants``                    18 of 18 killed                              not run (1080p50 grade only)
   ===================================  =================================  =================================

``make handoff-check-grades`` with ``ECO=spare`` and with ``ECO=metal``
first failed, because it also compares each new level with release 1.3's
ECO of the same grade, whose views the run had not made (``No such file or
directory: 'build/eco/handoff/venc.lef'``). With ``make handoff ECO=1`` of
both grades made on the same build, both passed: the abstracts of both grades
are equal to each other and to release 1.3's (3,288.96 x 1,164.24 um, 215
signal pins and 10 taps on 2 supplies, ``ABSTRACTS MATCH`` for all three
pairs of each level).

DRC with the kit's extra rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release run leaves the kit's extra DRC rules out on a block of this size.
They ran with ``signoff run signoff/venc_metal.toml --only drc`` and
``signoff run signoff/venc_p60_metal.toml --only drc``, each with its own
``--out``, beside the release runs, on databases equal to the release's:

.. code-block:: text

   venc_metal       PASS  drc  3 of 3 items passed, 9700 s   ran 862 KLayout rules, drc_violations 0
   venc_p60_metal   PASS  drc  3 of 3 items passed, 9557 s   ran 862 KLayout rules, drc_violations 0

The 1080p50 run read the metal-only layout of the first attempt's build and
the 1080p60 run that of run ``metal-p60-1``. Both final DEFs equal the
release build's byte for byte (``1c25ac4c``, ``5684b738``), and ``strmcmp``
found both GDS files equal to the release build's, which differ only in their
dates; the same command refused the spare base's GDS against the metal-only
one (``Instances differ in cell venc``).

Release 1.3
-----------

Run ``release-1.3`` is ``make signoff SIGNOFF_ARGS=--release`` and, after it,
``make signoff GRADE=p60 SIGNOFF_ARGS=--release`` (``release-1.3-p60``), from
one clean clone of commit ``079777d``, with the build folder a link to an
empty folder and an empty ``HOME``. Each built its grade's frozen layout from
synthesis to GDS, signed it off, made the ECO on it and signed that off. The
1080p50 grade took 27 minutes 44 seconds, the 1080p60 grade 29 minutes 47 seconds, and
``make`` ended with status 0 for both.

.. code-block:: text

   SIGNOFF PASS venc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 207 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS venc_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS venc_p60: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 230 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=47356 ... power_mw=188.89 period_ns=7.407 setup_slack_ns=0.011211 hold_slack_ns=0.088959 ...
   SIGNOFF PASS venc_p60_eco: 31 passed; not applicable: rebuilt, levels, faults

Every project check of ``make signoff`` passed on all four layouts: the clock
report with sign-off's parasitics, the IR maps, the current-density check, the
routed floorplan check with the chains, the TopMetal2 check, the power-source
check, the scan-shift simulation and the four-state reset simulation, and on
the ECOs the DEF comparison. On the 1080p50 grade's ECO:

.. code-block:: text

   PASS  slow    func  clk  skew 0.231 ns over 8400 registers (limit 0.60)
   PASS  slow    func  clk  insertion 2.812 ns, mean arrival 2.515 ns (limit 3.00)
   PASS  VDD: worst drop 6.16 mV at 1.2x power (limit 24 mV) at sram_clock_delay11894 (390.2, 241.4)
   PASS  VSS: worst drop 6.71 mV at 1.2x power (limit 24 mV) at FILLER_233_882 (433.4, 926.1)
   scan: chain 5, 1067 flops and 1 lockup latches, pattern back after 1067 cycles
   scan: chain 7, 1067 flops and 0 lockup latches, pattern back after 1067 cycles
   DEF COMPARISON PASS: only nets whose pins changed were rerouted, none gained Metal5 wiring; special nets (the grid's straps), pins and die held

The frozen layouts rebuilt byte for byte, and the ECO layouts equal runs
``eco-p50-1`` and ``eco-p60-1``:

.. code-block:: text

   b1aa60f1efe56617369094146825b03b5b87cd77  1080p50 synthesized netlist (SHA-1), as in release 1.2
   2c9bcccb19c8fd7008de3a636443fb64          1080p50 final DEF (MD5), as in release 1.2
   e8714f628126c7719524bedba9bfa95f          1080p50 final netlist (MD5), as in release 1.2
   d9324da4d3817a199b0b6c7c193ba4fd          1080p50 ECO final DEF (MD5), as in eco-p50-1
   a8b78b6d72abef7e81913cd3ff9796c4da327364  1080p60 synthesized netlist (SHA-1), as in release 1.2
   6fed52c3d769bbabb6a52615037ae213          1080p60 final DEF (MD5), as in release 1.2
   a7c7c47c3cef92f359b3307fb885b13e          1080p60 final netlist (MD5), as in release 1.2
   1b62c5efd673c5fadd7bd3c52a8d93da          1080p60 ECO final DEF (MD5), as in eco-p60-1

On the same build, for each grade and for its frozen layout and its ECO,
``make handoff``, ``handoff-check``, ``handoff-check-negative``,
``em-check-negative``, ``power-table``, ``power-table-negative`` and
``handoff-interface-slack`` passed, and with ``ECO=1`` also
``eco-compare-negative``, ``eco-paths``, ``gating-check`` and
``picture-routed``. Then ``make eco-mutants`` (13 of 13 killed),
``make handoff-check-grades`` with and without ``ECO=1`` and its negative
passed: the ECO's abstracts of the two grades equal each other and the frozen
layouts' of release 1.2 (outline, 215 signal pins, 10 taps).
Every view of the ECO layouts read back within the tolerances
(``handoff-check: 6 passed, 0 failed`` for each grade), and their interface
slacks equal the frozen layouts' to within 2 ps:

.. code-block:: text

   1080p50 ECO                mode       setup (slow)      hold (fast)
   Pixel input (west)         func      1.135 ns ( 24)    0.076 ns ( 24)
   Bitstream output (east)    func      1.386 ns ( 67)    0.090 ns ( 67)
   AHB-Lite (north)           func      4.824 ns ( 83)    0.110 ns ( 83)
   BIST results (south)       func      1.590 ns (  2)    0.376 ns (  2)
   Scan (south)               shift    20.479 ns ( 16)    0.037 ns ( 16)

   1080p60 ECO                mode       setup (slow)      hold (fast)
   Pixel input (west)         func      0.639 ns ( 24)    0.108 ns ( 24)
   Bitstream output (east)    func      0.574 ns ( 67)    0.080 ns ( 67)
   AHB-Lite (north)           func      4.694 ns ( 83)    0.115 ns ( 83)
   BIST results (south)       func      1.761 ns (  2)    0.478 ns (  2)
   Scan (south)               shift    21.142 ns ( 16)    0.047 ns ( 16)

The ECOs' power tables (estimates, typical corner): 160.58, 81.73 and
3.07 mW for the power virus, the sustained workload and an idle channel in the
1080p50 grade, and 188.91, 95.87 and 3.32 mW in the 1080p60 grade.

A first attempt, from commit ``424f3db``, passed the 1080p50 grade's frozen
layout (SIGNOFF PASS) but failed the ECO's design check: the ECO's sign-off
reads the patched sources through the link ``build/eco/src``, which only the
simulation targets made. Commit ``079777d`` makes the link part of the ECO's
build.

Release 1.2
-----------

Run ``release-1.2`` is ``make signoff SIGNOFF_ARGS=--release`` and, after it,
``make signoff GRADE=p60 SIGNOFF_ARGS=--release`` (``release-1.2-p60``), from
one clean clone of commit ``8326e4b``, with the build folder a link to an
empty folder and an empty ``HOME``. Each rebuilt every stage of its grade from
synthesis to GDS. The 1080p50 grade took 18 minutes 9 seconds, the 1080p60
grade 15 minutes 58 seconds, and ``make`` ended with status 0 for both.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS venc: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 768 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=47198 cell_area_um2=1.0191e+06 power_mw=188.87 period_ns=7.407 setup_slack_ns=0.011857 ...
   SIGNOFF PASS venc_p60: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check of ``make signoff`` passed for both grades: the clock
report with sign-off's parasitics, the IR maps, the current-density check,
the routed floorplan check, the TopMetal2 check, the power-source check, the
scan-shift simulation and the four-state reset simulation. For the 1080p60
grade:

.. code-block:: text

   PASS  slow    func  clk  insertion 2.300 ns, mean arrival 2.081 ns (limit 3.00)
   PASS  slow    func  SRAM clock pins lead by 0.876 to 0.971 ns (30 pins; window 0.800 to 1.300, scaled 0.800 to 1.300)
   PASS  VDD: worst drop 7.16 mV at 1.2x power (limit 24 mV) at FILLER_53_783 (385.9, 241.9)
   PASS  VSS: worst drop 7.56 mV at 1.2x power (limit 24 mV) at FILLER_233_0 (10.1, 926.1)
   EM CHECK PASSED

Both layouts equal earlier runs. The 1080p50 grade's files are those of
releases 1.0 and 1.1, and the 1080p60 grade's final DEF is that of run
``p60-3`` (run record 1080p60 grade: closure):

.. code-block:: text

   b1aa60f1efe56617369094146825b03b5b87cd77  1080p50 synthesized netlist (SHA-1)
   2c9bcccb19c8fd7008de3a636443fb64          1080p50 final DEF (MD5)
   e8714f628126c7719524bedba9bfa95f          1080p50 final netlist (MD5)
   a8b78b6d72abef7e81913cd3ff9796c4da327364  1080p60 synthesized netlist (SHA-1)
   6fed52c3d769bbabb6a52615037ae213          1080p60 final DEF (MD5), as in p60-3
   a7c7c47c3cef92f359b3307fb885b13e          1080p60 final netlist (MD5)

On the same build, for each grade, ``make handoff``, ``make handoff-check``,
``make handoff-check-negative``, ``make em-check-negative``, ``make
power-table``, ``make power-table-negative`` and ``make
handoff-interface-slack`` passed, and then ``make handoff-check-grades`` and
its negative (``ABSTRACTS MATCH``, 215 signal pins and 10 taps; a tap moved
10 um was refused). The 1080p50 grade's power table and interface
slacks equal release 1.1's. The views read back within the asymmetric
tolerance, none more than 0.5 ps optimistic:

.. code-block:: text

   1080p60 grade, handoff-check: 6 passed, 0 failed
   func_slow: most optimistic +0.0001 ns at scan_in[0] setup, most pessimistic -0.0043 ns at bist_fail setup
   func_fast: most optimistic +0.0005 ns at ahb_rdata[0] setup, most pessimistic -0.0024 ns at ahb_size[0] setup
   shift_slow: most optimistic +0.0000 ns at ahb_rdata[18] hold, most pessimistic -0.0058 ns at scan_out[7] setup
   shift_fast: most optimistic +0.0005 ns at ahb_rdata[0] setup, most pessimistic -0.0012 ns at scan_out[2] hold

An earlier release attempt from commit ``549c8a5`` passed both sign-offs, but
its ``make handoff-check-grades`` refused the pair of abstracts, since 126 of
the 1080p60 grade's pins stood elsewhere. The pins were fixed (run ``p60-3``)
and the release was run again from ``8326e4b``.

Release 1.1
-----------

Run ``release-1.1`` is ``make signoff SIGNOFF_ARGS=--release`` from a clean
clone of commit ``8d79eb7``, with the build folder a link to an empty folder
and an empty ``HOME``. It rebuilt every stage from synthesis to GDS and took
19 minutes 18 seconds in all.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 151 s
   PASS  power        4 of 4 items passed, 503 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  drc          3 of 3 items passed, 906 s
   PASS  lvs          12 of 12 items passed, 916 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=47028 die_area_um2=3.8291e+06 power_mw=160.54 setup_slack_ns=0.27358 hold_slack_ns=0.076291
   SIGNOFF PASS venc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check of ``make signoff`` then passed on the same database: the
clock report with sign-off's parasitics, the IR maps, the new current-density
check (``EM CHECK PASSED``), the routed floorplan check, the TopMetal2 check,
the power-source check, the scan-shift simulation through all eight chains and
the four-state reset simulation (``make`` ended with status 0).

The layout did not change. The RTL of release 1.1 differs from release 1.0 only
in two assertions, which synthesis drops, and the synthesized netlist, the
final DEF and the final netlist are equal byte for byte to those of release
1.0:

.. code-block:: text

   b1aa60f1efe56617369094146825b03b5b87cd77  synthesized netlist, both releases (SHA-1)
   2c9bcccb19c8fd7008de3a636443fb64          final DEF, both releases (MD5)
   e8714f628126c7719524bedba9bfa95f          final netlist, both releases (MD5)

On the same build, ``make handoff`` wrote the views of layout
``final-80396b652344`` from commit ``8d79eb7``, and the checks below ended as
follows (11 minutes 20 seconds for all of them, most of it in the power
simulations):

.. code-block:: text

   handoff-check: 6 passed, 0 failed
   func_slow: largest difference +0.0016 ns at bs_tdata[2] setup
   func_typical: largest difference -0.0015 ns at pix_tready hold
   func_fast: largest difference +0.0012 ns at pix_tready setup
   shift_slow: largest difference +0.0016 ns at bs_tdata[29] setup
   shift_typical: largest difference -0.0015 ns at pix_tready hold
   shift_fast: largest difference -0.0013 ns at pix_tready hold
   bist_slow: largest difference +0.0016 ns at bs_tdata[2] setup
   bist_typical: largest difference -0.0015 ns at pix_tready hold
   bist_fast: largest difference +0.0012 ns at pix_tready setup
   slow: 0 nets differ by more than 1%, the largest by -0.000494% (net12695)
   typical: 0 nets differ by more than 1%, the largest by +0% (u_window.ws_wen[7])

``make handoff-check-negative``, ``make em-check-negative`` and ``make
power-table-negative`` refused every planted bad input on this build: a
``func`` view without a setup arc, a ``shift`` view without the arcs of one
``scan_out``, a ``bist`` view with one arc 6 ps late, an SDC naming a missing
pin, a netlist without one tie cell, parasitics with one net 2% larger,
current files at four times their value or with a row cut short, and an
empty, thinned or missing activity file or power report. ``make power-table``
gave the same table as run ``power-1``, and ``make handoff-interface-slack``
the same interface slacks as run ``spef-1``.

.. table:: Hand-off views of release 1.1 (``build/handoff``)

   ===========================  ==========
   File                         Size
   ===========================  ==========
   ``venc.gds``                 82.0 MB
   ``venc.lef``                 0.13 MB
   ``venc.v``                   7.8 MB
   ``venc_func_<corner>.lib``   0.60 to 0.62 MB
   ``venc_shift_<corner>.lib``  0.39 to 0.41 MB
   ``venc_bist_<corner>.lib``   0.60 to 0.62 MB
   ``venc_<corner>.spef``       66.4 MB each
   ``venc_<mode>.sdc``          0.09 MB each
   ===========================  ==========

The eighteen files take 294 MB. The SPEF files are 25 MB smaller than those
of release 1.0 because sign-off's extractor grounds couplings under 0.1 fF.

``make ci`` in a clean clone of commit ``8d79eb7`` with an empty ``HOME``
ended with ``ci: 10 passed, 0 failed`` in 5 minutes 58 seconds.

Not run in this release: the kit's extra DRC rules (a release of over 10,000
cells leaves them out; they passed on the same database in ``closure-1``), the
strict antenna deck, dynamic IR and the three mutant draws, which were run at
commit ``cac8722`` on the same testbench (run record Mutants).

Release 1.0
-----------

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
