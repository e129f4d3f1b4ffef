1080p60 grade: closure
======================

The 1080p60 grade was laid out from the unchanged RTL and floorplan, with the
core clock at 7.407 ns in synthesis and in every layout stage. Timing closed
at the first layout. Its clock tree did not: the latest register sat 3.05 ns
behind the clock port at the slow corner, over the 3.0 ns limit. A tree of
stronger cells with longer repeater spans, set in the grade's own flow
settings, fixed that in run ``p60-2``.

First layout
------------

Run ``p60-1`` (``make signoff GRADE=p60`` at commit ``386b91b``, layout
``layout-f4d79c00efe7``, sign-off with the kit's extra DRC rules) used the
1080p50 grade's flow settings unchanged.

Synthesis at 7.407 ns estimated a miss of 0.66 ns with ideal clocks and of
0.02 ns with its trees, against the released netlist's 0.32 ns of margin at
8.695 ns. Its latest path ran in the coder (``u_vlc.spare_near[4]`` to
``u_vlc.spare_step[7]``). Placement left -0.419 ns at the slow corner (415
endpoints) before the trees and the repair that follows them, which reached
+0.378 ns. Global routing ended with no overflow, and detailed routing with
no violation.

Sign-off passed every timing, electrical, clock and deck check, the extra DRC
rules included (setup +0.370 ns, hold +0.050 ns, 188.9 mW). The thirteen
failing endpoints of run ``p60-first`` all closed by resynthesis and repair.
Two things failed:

- ``make clock-report`` on sign-off's parasitics::

      FAIL  slow    func  clk  insertion 3.052 ns, mean arrival 2.673 ns (limit 3.00)

- sign-off's ``record`` check, since ``runs/signoff.csv`` had no row for the
  new configuration yet::

      ERROR record       0 of 1 items passed, 0 s
              error run: runs/signoff.csv has no row for venc_p60: run once with --record, and commit it

The tree builder had made the grade's register tree 37 levels deep, against
34 in the 1080p50 grade, and its estimate put the mean register arrival at
2.642 ns against 2.465 ns. The latest registers were the window SRAMs' data
registers in the middle of the die (``u_window.sram_din[7][*]``, 3.05 ns). The
tree used 135 ``sg13g2_inv_1`` and 54 ``sg13g2_buf_1``, twice the 1080p50
grade's count of these slow cells.

Tree trials
-----------

Three settings of the tree were laid out side by side from the same
synthesized netlist, each to the final database, and measured by ``make
clock-report`` on the hand-off extraction, which equals sign-off's.

.. table::

   =====  ===========================================  ======  ===========  =========  =====  ========  =========
   Trial  Tree settings (besides 8 sinks a cluster)    Levels  Mean (est.)  Insertion  Skew   Overflow  Cell area
   =====  ===========================================  ======  ===========  =========  =====  ========  =========
   p60-1  160 um repeaters, skew 0.3 ns, every cell    37      2.642        3.052      0.300  0         1,019,029
   a      160 um, skew 0.3 ns, cells of size 4 and up  31      2.361        2.614      0.201  1         1,018,548
   b      160 um, skew 0.45 ns, every cell             37      2.642        3.052      0.300  0         not read
   c      240 um, skew 0.3 ns, cells of size 4 and up  28      2.097        2.376      0.183  0         1,012,323
   =====  ===========================================  ======  ===========  =========  =====  ========  =========

Insertion and skew are at the slow corner in ns, and the mean is the tree
builder's estimate after repair. A looser skew limit changed nothing. Leaving
out the size-1 and size-2 cells took six levels off, and the longer repeater
span three more. Trial c was kept. It was timed by sign-off's timing groups
(setup +0.177 ns, hold +0.082 ns), and its cells take 6,706 um2 less than the
first layout's, 433 um2 less than the 1080p50 grade's. The setting stands in
``flow/p60/config.mk``, and the 1080p50 grade keeps its tree.

Second layout
-------------

Run ``p60-2`` is ``make signoff GRADE=p60 SIGNOFF_ARGS=--record`` at commit
``c4f566a``, sign-off with the kit's extra DRC rules, which wrote the grade's
row of ``runs/signoff.csv``.

.. table::

   ==========================  ==================  ==================  ==================
   Figure                      1080p50 (release)   1080p60, p60-1      1080p60, p60-2
   ==========================  ==================  ==================  ==================
   Synthesized cells           47,041              47,211              47,211
   Placed cells                59,116              59,794              58,902
   Standard-cell area (um2)    1,012,756           1,019,029           1,012,323
   Utilization, routed         56.5%               56.9%               56.5%
   Setup slack, slow (ns)      +0.274              +0.370              +0.177
   Hold slack, fast (ns)       +0.076              +0.050              +0.082
   Insertion, slow (ns)        2.811               3.052               2.376
   Power-virus power (mW)      160.54              188.9               187.88
   ==========================  ==================  ==================  ==================

The worst setup path at the slow corner in run ``p60-1`` was ``bs_tready``
into the output FIFO's port register ``u_out_fifo.bs_tdata[42]`` (+0.370 ns),
a bitstream input at its 4.3 ns budget. The scan input of chain 5, the worst
endpoint of run ``p60-first``, had +0.811 ns under the grade's 3.0 ns
test-port budget. No register was clocked early and no ECO stage was needed.

Run ``p60-2`` gave SIGNOFF PASS, the extra DRC rules included, and every
project check of ``make signoff`` passed on the same database::

   PASS  drc          3 of 3 items passed, 4752 s
   figures: ... synth_cells=47198 cell_area_um2=1.0123e+06 power_mw=187.88 period_ns=7.407 setup_slack_ns=0.1766 hold_slack_ns=0.081591
   SIGNOFF PASS venc_p60: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slow    func  clk  skew 0.183 ns over 8398 registers (limit 0.60)
   PASS  slow    func  clk  insertion 2.376 ns, mean arrival 2.128 ns (limit 3.00)
   PASS  slow    func  SRAM clock pins lead by 0.865 to 0.978 ns (30 pins; window 0.800 to 1.300, scaled 0.800 to 1.300)
   PASS  VDD: worst drop 7.32 mV at 1.2x power (limit 24 mV) at clkbuf_14_2_0_u_cg_window_gclk (397.9, 241.5)
   PASS  VSS: worst drop 7.59 mV at 1.2x power (limit 24 mV) at FILLER_183_6612 (3183.8, 737.1)

``record`` was not applicable, since the run wrote the grade's first row of
``runs/signoff.csv``. Its final DEF (MD5 ``11684e2b...``) equals that of
trial c. With the shorter tree the worst setup path is internal, the window's read
select into its coefficient register (``u_window.read_sel3[1]`` to
``u_window.wrd_coef[54]``, +0.177 ns), followed by the packer's merge from the
coder's queue (+0.194 ns). The worst hold path is the output FIFO's data
register into its SRAM (``u_out_fifo.fs_din[48]``, +0.082 ns at the fast
corner).

Pin positions
-------------

The release run's ``make handoff-check-grades`` then refused the pair of
abstracts: outline and taps matched, but 126 of the 215 signal pins stood
elsewhere on their edges, because the pin placer orders each edge's pins by
the placement of their logic, and the grade's netlist differs::

   FAIL  pin bs_tdata[0] differs: [('Metal3', (3288.24, 311.96, 3288.96, 312.16))] against [('Metal3', (3288.24, 455.6, 3288.96, 455.8))]
   ABSTRACTS DIFFER in 126 items

The grade now places every signal pin with ``place_pin`` where the 1080p50
grade's abstract has it (``flow/p60/pin_positions.tcl``, written by ``make
pin-positions`` from that abstract), after the edge constraints of
``flow/pins.tcl``, and the pin placer then has no pin left to place. Run
``p60-3`` (commit ``61e7f0f``) laid the grade out again so.

.. table::

   ==========================  ==================  ==================
   Figure                      p60-2               p60-3
   ==========================  ==================  ==================
   Signal pins as 1080p50      89 of 215           215 of 215
   Setup slack, slow (ns)      +0.177              +0.012
   Hold slack, fast (ns)       +0.082              +0.089
   Insertion / skew, slow      2.376 / 0.183       2.300 / 0.163
   Standard-cell area (um2)    1,012,323           1,019,127
   Utilization, routed         56.5%               56.9%
   ==========================  ==================  ==================

The abstracts of the two grades now match in outline, all 215 signal pins
and the 10 taps. The fixed pins cost setup margin: the worst path is again the
packer's merge from the coder's queue (``u_vlc.queue_rp[0]`` to
``u_packer.pk_word[17]``, +0.012 ns at the slow corner), and the cells take
6,371 um2 more than the 1080p50 grade's, within the 9,000 um2 that the band
leaves. Global routing ended with no overflow.

The kit's extra DRC rules ran on the same database in a run of their own,
``signoff run signoff/venc_p60.toml --only drc`` (69 minutes), as part of run
``p60-3``. Its final DEF (MD5 ``6fed52c3...``) equals that of the release run
``release-1.2-p60``::

   PASS  drc          3 of 3 items passed, 4154 s
