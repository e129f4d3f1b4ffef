Metal-only ECO of both grades (metal-p50-1, metal-p60-1)
========================================================

Release 1.4's ``STATUS`` bit 5, ``INPUT_HELD``, is built on the spare base of
each grade by changing only metal and vias (``make final ECO=metal``, levels
``venc_metal`` and ``venc_p60_metal``). The mapping tables
(``flow/metal/map_p50.txt``, ``map_p60.txt``) name every pin that moves; the
mapping script applies them to the spare base's DEF and writes the mapped
netlist, which the equivalence checker proved equal to the synthesized patched
RTL on both grades before any wire was drawn.

Mapping
-------

.. table::

   ==========================================  ==========================  ==========================
   Function                                    1080p50 spare cells         1080p60 spare cells
   ==========================================  ==========================  ==========================
   Valid beat refused, at the west port        g34 inv0, nor0              g34 inv0, nor0
   Repeaters along the band, diodes            g34, g35, g36 buf0;         g34, g35, g36 buf0;
                                               g35, g36, g03 diode0        g35, g36, g06 diode0
   Hold inside a frame (event)                 g03 nand0, inv0, nand1,     g06 nand0, inv0, nand1,
                                               nor0, diode1                nor0
   Event flop, pixel gated clock, chain        g03 flop, chain 3           g06 flop, chain 4
   Pixel input's request term                  g06 nor0, nand0, inv0       g06 nor1, inv1, aoi
                                               ahead of the enable's last  at the gate's test
                                               inverter                    enable
   Repeater toward the bank, diode             g05 buf0; g10 diode0        g05 buf0; g11 diode0
   Sticky bit (clear, set, core reset)         g10 nand0, aoi, nor0        g11 nand0, aoi, nor0
   Sticky flop, bank gated clock, chain        g10 flop, chain 4           g09 flop, chain 6
   Bank's request term                         g11 mux at the enable's     g11 mux at the enable's
                                               driver                      driver
   Read leg of bit 5                           g10 nand1, oai, inv0        g11 nand1, inv0, inv1,
                                                                           nor1
   ==========================================  ==========================  ==========================

74 and 75 pins moved and 22 and 23 nets are new (1080p50, 1080p60). The two
used flops join chains of 1,066 flops ahead of a neighbour, so the chains hold
1,066 and 1,067 flops. The event flop's data input comes from the refused-beat
term formed at the west edge, where ``pix_tvalid`` enters and the pixel input's
own logic reads it only as the accept signal, carried about 1,100 um east by
three spare buffers.

Routing
-------

Each net whose pins changed kept its wiring and gained or lost only branches,
on Metal1 to Metal4, with every other net held (``make metal-compare``). The
prune step cuts back tie wiring that lies on or over a pin that left its tie
net and joins the tie cell's remaining pins by branches.

.. table::

   ==============================================  ==============  ==============
   Figure (``make metal-compare``)                 1080p50         1080p60
   ==============================================  ==============  ==============
   Changed nets that kept their wiring / new nets  27 / 22         26 / 23
   Removed wires / vias / patches                  100 / 57 / 3    106 / 59 / 9
   Added wires / vias / patches                    377 / 295 / 75  381 / 313 / 72
   Metal5 elements kept on changed nets            77              19
   Tie pins joined again after a cut               15              14
   Cells or fill added, removed, moved, resized    0               0
   ==============================================  ==============  ==============

The router's wiring, rule and antenna checks of the result (``make
metal-check``) find no fault that the spare base lacks; the spare base's tie
rings (one and two) remain. The check failed as it should on an earlier
1080p50 mapping, whose enable net was left with an open and dead ends ("METAL
CHECK FAIL: 1 new wiring faults"); it then read only some kinds of fault line,
and now reads them all. Its planted faults (below) are refused on every run
of ``make ci``.

The first mappings did not route or time, and each cause was read off the
reports before the next run:

- Moving the pixel input's gate enable pin (1080p50) left a stub on Metal3 to
  Metal5, because the enable climbs to Metal5 at both ends. The term was taken
  in ahead of the enable's last inverter instead, so the enable keeps all its
  wiring.
- The inverted ``bist_hold`` branch of the 1080p50 grade broke the antenna
  ratio of a gate on that net (202.5 against 200); a spare diode on the branch
  cured it.
- In the 1080p60 grade the first bank group's pins lay under held Metal2 of
  other nets and of its tie wire. The bank logic moved to a second group, the
  sticky flop to a third group whose data pin is clear, and the read leg to
  gates whose pins the tie wire does not crowd.
- The 1080p60 pixel request term through a multiplexer after the enable's
  driver missed setup by 9 ps at the slow corner (``pix_tvalid`` to the gate).
  The term now enters at the gate's test enable, which the gate takes as one
  more enable term (``GATE | SCE``); scan and the equivalence check see the
  same function.
- The 1080p50 sticky flop's scan-enable branch ran beside the core reset's
  buffers on ``shift``'s worst path (``rst_n`` to the window's gate), which cost
  11.3 ps at the slow corner. A scan-enable copy west of the bank brought it
  to 3.9 ps.

Planted faults
--------------

``make metal-check-negative`` runs the check on an excerpt of the 1080p50
spare base and metal-only layout in ``tests/cases/metal_check_p50``, which
``make metal-check-excerpt ECO=metal`` cuts from the layouts: the cells placed
between (1625, 635) and (1735, 680) um, and the nets whose every pin lies on
one of them. The excerpt holds spare groups g09 and g10 with 653 cells, 53 nets
of the spare base and 58 of the metal-only layout, six of them changed, and the
tie ring on ``spare_g09_lo`` that the spare base brings. The planting script
``tests/cases/metal_check_planted.py`` writes one copy of the excerpt's final
DEF per fault. The check must accept the copy without a fault, keeping the
spare base's ring, and refuse every other copy with exactly the new wiring
faults and the rule and antenna counts of the table. A tie cannot stand alone,
because the router reports a tie where a wire ends on metal off a joint, and
the net is then also split. Wiring off the die is also a rule violation. The
run needs no layout and takes a few seconds, so CI runs it with the
metal-only level's steps.

.. table::

   ==========================================================  ====================  ================
   Planted fault                                               New wiring faults     Rule, antenna
   ==========================================================  ====================  ================
   None                                                        none (ring kept)      0, 0 (accepted)
   ``input_held_next`` without its wiring                      Open                  0, 0
   ``input_held_read_n``'s Metal3 run 1.92 um past its via     DeadEnd               0, 0
   A Metal4 run beside ``input_held_clear_n``'s Metal3 run,    Loop                  0, 0
   joined at both ends
   The same Metal3 run drawn twice                             Overlap               0, 0
   A Metal3 patch of the net 14 um away, touching nothing      LoosePatch            0, 0
   The net's Metal2 climb 40 nm short of its via               Tie, DeadEnd, Open    0, 0
   A Metal4 wire of the net past the top of the die            OffDie, DeadEnd       1, 0
   A TopMetal2 wire of the net, touching nothing               DeadEnd               0, 0
   A Metal3 patch 0.12 um from ``spare_g10_lo``'s wire         none                  1, 0
   The net's gate on a 400 um Metal4 run that meets the        none                  0, 1
   driver on Metal5
   ==========================================================  ====================  ================

The TopMetal2 case showed a hole. The check read fault lines on Metal1 to
TopMetal1 only, and the router's rule check does not count a fault above the
top routing layer, so a dead end on TopMetal2 passed ``make metal-check``. The
pattern (``WIRING_FAULT_LINES`` in the tools' message list) now names every
conducting layer, and the check fails when the router counts more wiring
faults on a layout than it reads, so that a kind of line that the pattern
misses cannot pass. The negative repeats the TopMetal2 case with the earlier
pattern, which must fail on that count. ``make metal-check-negative ECO=metal``
(commits ``8a1ca67`` and ``5ea3602``) on the unplanted copy and the ten planted ones printed:

.. code-block:: text

   PASS: the check accepted the unplanted excerpt: METAL CHECK PASS: no new wiring fault, no rule or antenna violation (1 faults of the spare base kept)
   PASS: the check refused open (new wiring faults Open, rule and antenna violations 0:0)
   PASS: the check refused dead_end (new wiring faults DeadEnd, rule and antenna violations 0:0)
   PASS: the check refused loop (new wiring faults Loop, rule and antenna violations 0:0)
   PASS: the check refused overlap (new wiring faults Overlap, rule and antenna violations 0:0)
   PASS: the check refused loose_patch (new wiring faults LoosePatch, rule and antenna violations 0:0)
   PASS: the check refused tie (new wiring faults DeadEnd,Open,Tie, rule and antenna violations 0:0)
   PASS: the check refused off_die (new wiring faults DeadEnd,OffDie, rule and antenna violations 1:0)
   PASS: the check refused top_metal (new wiring faults DeadEnd, rule and antenna violations 0:0)
   PASS: the check refused spacing (new wiring faults none, rule and antenna violations 1:0)
   PASS: the check refused antenna (new wiring faults none, rule and antenna violations 0:1)
   PASS: the check with the earlier pattern refused top_metal on the count: METAL CHECK FAIL: the router counted 2 wiring faults on the final layout, and 1 were read

With the antenna count left out of the check's verdict and a pattern that read
only opens, dead ends and loops, the same run ended with ``FAIL: the check
passed antenna`` and five cases refused for the wrong reason. With the new
pattern and count, ``make metal-check ECO=metal`` (commit ``5ea3602``) passed
on the whole layouts as before: 1080p50 with the one ring of the spare base
kept, 1080p60 (``make metal-check-layouts GRADE=p60 ECO=metal`` with the
grade's layouts given as ``METAL_CHECK_START``, ``METAL_CHECK_FINAL`` and
``METAL_CHECK_NETS``) with its two, and no rule or antenna violation on the 49
changed nets of either grade. The check takes about 5 seconds a grade.

The excerpt covers the 1080p50 grade alone, and the check code is the same
for both grades. Its antenna case is a changed net, since the check reads
antennas on the changed nets only.

Sign-off
--------

``signoff run signoff/venc_metal.toml --record`` of every group but DRC passed
on the 1080p50 layout (29 checks), ``[frozen]`` with ``base_layers``,
``placement`` and ``clock_tree`` included (11 of 11 items; the two used spare
flops listed under ``except`` as new clock sinks). Every worst slack per mode
and corner is within 5 ps of the spare base's: ``shift`` setup at the slow
corner is 3.9 ps lower (+18.4598 against +18.4637 ns), ``func`` setup at the
slow corner 0.3 ps lower (+0.2717 ns), and hold is unchanged (+0.0764 ns).
The 1080p60 layout's timing run (``--only timing,goals``) found every worst
slack per mode and corner equal to the spare base's within 0.1 ps (+0.0112 ns
setup, +0.0890 ns hold). Its full record run is in the runs table.

The kit's DRC deck with its extra rules, which a release run leaves out on a
block of this size, ran in a run of its own on each grade's metal-only layout
(``signoff run signoff/venc_metal.toml -j 2 --only drc``, and the same for
``venc_p60_metal``, each with its own ``--out``). The 1080p50 run read the
layout of the first release 1.4 build, the 1080p60 run that of ``metal-p60-1``,
and both layouts equal those of the release runs (DEF byte for byte, GDS equal
but for its dates by ``strmcmp``). Both passed with no marker:

.. code-block:: text

   venc_metal       PASS  drc  3 of 3 items passed, 9700 s   ran 862 KLayout rules, drc_violations 0
   venc_p60_metal   PASS  drc  3 of 3 items passed, 9557 s   ran 862 KLayout rules, drc_violations 0

With two jobs the extra rules ran as one KLayout process on one core, which
took most of each run's time.

New paths
---------

``make eco-paths`` lists the worst setup path at the slow corner and hold
path at the fast corner through each used spare cell in every mode, on
sign-off's parasitics. The tightest, in ``func``:

.. code-block:: text

   1080p50 (release-1.4 build)
   spare_g06_nand0   sg13g2_nand2_1    max_through   0.655 pix_tvalid u_cg_pixel.u_cell/GATE
   spare_g03_nand0   sg13g2_nand2_1    max_through   1.374 pix_tvalid u_cg_pixel.u_cell/GATE
   spare_g10_flop    sg13g2_sdfrbpq_1  min_into_SCD  0.144 u_rate_ctrl.mul_step[1]$_DFFE_PP_/Q spare_g10_flop/SCD
   1080p60 (main build, parasitics of metal-p60-1)
   spare_g06_nand0   sg13g2_nand2_1    max_through   0.436 pix_tvalid u_cg_pixel.u_cell/SCE
   spare_g06_flop    sg13g2_sdfrbpq_1  min_into_SCD  0.205 u_pixel_in.mb_index[1]$_SDFFE_PP0P_/Q spare_g06_flop/SCD

The scan-enable inverter of the 1080p60 grade's test-enable term is untimed in
``func``, where case analysis holds ``scan_en`` low.

