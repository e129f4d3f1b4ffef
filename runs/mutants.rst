Mutants
=======

The mutant check of sign-off was run in three draws on the RTL that holds the
frame-size guarantee, the ``SHORTENED`` bit and the 18-bit ``ACT``. Each draw
was run with the testbench of four commits, each run with its own output
folder: c7ba58b and 3e5d45b, before and after the tests for the first
survivors, then 432ab06 (release 1.0, after the BIST stop test) and cac8722,
which checks every window of the large-frame rate case and guards two RTL
assertions by the first core reset. The last two were run as

.. code-block:: sh

   signoff run signoff/venc.toml --only mutants -j 4 --out build/mutants-default
   signoff run signoff/venc.toml --only mutants -j 4 --seed 2 --out build/mutants-seed2
   signoff run signoff/venc.toml --only mutants -j 4 --seed 3 --out build/mutants-seed3

The bars are 26 of 30 mutants over all modules (85%) and 14 of 20 in control
logic (70%). A mutant that sign-off proves equivalent or sets aside is drawn
again, so every draw counts 30 and 20.

.. table:: Caught mutants by draw and testbench commit, all modules and control logic

   =======  ============  ============  ============  ============
   Draw     c7ba58b       3e5d45b       432ab06       cac8722
   =======  ============  ============  ============  ============
   Default  29/30, 18/20  30/30, 18/20  30/30, 18/20  30/30, 18/20
   Seed 2   25/30, 15/20  26/30, 17/20  26/30, 17/20  26/30, 17/20
   Seed 3   28/30, 18/20  30/30, 19/20  30/30, 19/20  30/30, 19/20
   =======  ============  ============  ============  ============

Before the tests for the first survivors the seed-2 draw failed the first
bar::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

and after them it passes, as it still does at cac8722::

   pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)

The draws of 432ab06 and cac8722 have the same survivors under the same
numbers. Playing the whole large-frame case caught no further mutant of the
three draws.

Caught by new tests
-------------------

Every mutant below is caught in the draws after the new tests. The changes of
seed-2 mutants 29, 92 and 94 and seed-3 mutants 6, 9 and 93 were also made by
hand on a copy of the RTL, and each failed its run.

.. table:: Survivors that the new tests catch

   =======  ======  =========================================================  ===============================================
   Draw     Number  Change                                                     Test (run)
   =======  ======  =========================================================  ===============================================
   Default  28      Bit 15 of activity record 29 (half B, slot 13) stuck at 0  Seven equal macroblocks in each half 4 above
                                                                               their +1 threshold (``+test=corners``)
   Seed 2   29      Checkerboard term of the BIST pattern stuck at 1           Tables read back after BIST as a checkerboard
                                                                               (``+test=bist``)
   Seed 2   92      Half's fixed scale reloaded in every cycle                 New fixed scale while the previous window waits
                                                                               for the rate controller (``+test=corners``)
   Seed 2   94      Row-stage terms dropped from the DCT's busy signal         Input held before a frame's last row, then
                                                                               ended (``+test=corners``)
   Seed 3   6       Bit 3 of the analyzer's copy of entry 17 stuck at 1        All copied factors 0, budget 40 bits above
                                                                               the estimate (``+test=rate``)              
   Seed 3   9       Bit 6 left out of the rate controller's ``SUM_ACT`` zero   ``SUM_ACT`` of 2^0 to 2^17 in two-macroblock
                    test                                                       frames (``+test=rate``)
   Seed 3   93      Half B's macroblock count kept at an empty close           Frame closed at a window boundary into half B
                                                                               after it held a window (``+test=corners``)
   =======  ======  =========================================================  ===============================================

Survivors that remain
---------------------

.. table:: Survivors after the new tests, with the reason that no test at the ports sees them

   =======  ======  ===================================================  ==========================================================
   Draw     Number  Change                                               Reason
   =======  ======  ===================================================  ==========================================================
   Default  92      ``needs_budget`` true for an empty window            An empty window never sets ``base_valid``, which the
                                                                         divider start also needs, so the term has no effect.
   Default  104     Multiplier step not cleared at a budget start        Adds three cycles to the budget product and changes
                                                                         ``W`` by at most one unit through a carry. The turnaround
                                                                         stays within 40 cycles, and the testbench checks no exact
                                                                         output timing. The frame of more than 2^24 bits in
                                                                         ``+test=rate`` did not show it.
   Seed 2   6, 28   Frame settings also taken when a new frame's first   The settings are taken again at that beat before any unit
                    beat is held or the old frame is closed              reads them, and the empty window of a close carries no
                                                                         macroblock. A copy of the RTL with change 28 passed
                                                                         the corners run.
   Seed 2   16      Address bit 6 of window SRAM B2 inverted             Reads and writes move alike, so the SRAM holds the same
                                                                         data at other words. The BIST uses its own address pins.
   Seed 2   19      Test enable of the quantizer's clock gate stuck at   The gate stays open, which changes the power only.
                    1                                                    ``make gating-check`` catches it.
   Seed 2   90      Code-table read enable high during a host write      The read data of a write cycle is not used.
   Seed 2   96      Code-table address loaded without ``accept``         The SRAM reads that address only when the lookup is
                                                                         accepted, and then with the same address.
   Seed 2   100     Window's clock request stuck at 1                    The gate stays open, which changes the power only.
                                                                         ``make gating-check`` catches it.
   Seed 3   108     Quantizer's clock request stuck at 1                 The gate stays open, which changes the power only.
                                                                         ``make gating-check`` catches it.
   =======  ======  ===================================================  ==========================================================

Clock-gate mutants
------------------

The three gate mutants (19, 100 and 108) showed that nothing checked a clock
gate closing when its unit is idle, since the power-virus probe checks only
that every gate is open. ``make gating-check`` now binds a probe into the
channel that counts the edges each gate passes once its unit is idle, against
the counts of the specification (VENC channel specification, Clock gating).
``make gating-check-negative`` makes each of the three changes by hand on a
copy of the RTL (``tests/cases/gating_mutants.py``), and each copy fails::

   ERROR: tests/gating_probe.sv:87: gating probe: the quantizer gate passed edge 15, 2 edges after the unit went idle at edge 13, 1 allowed
   PASS: the check refused the copy with quant_test_enable
   ERROR: tests/gating_probe.sv:87: gating probe: the window gate passed edge 15, 2 edges after the unit went idle at edge 13, 1 allowed
   PASS: the check refused the copy with window_request
   ERROR: tests/gating_probe.sv:87: gating probe: the quantizer gate passed edge 15, 2 edges after the unit went idle at edge 13, 1 allowed
   PASS: the check refused the copy with quant_request

The three are therefore caught by the project's check, but they remain
survivors of sign-off's own draw. Sign-off's mutant check runs only the
testbench's runs, which see the ports and cannot reach inside the design, so
no run of the testbench fails on a gate that stays open.

Coverage
--------

Coverage, run with ``signoff run signoff/venc.toml --only coverage -j 4
--out build/coverage`` at cac8722, passed with 99.559% of lines (1,805 of
1,813) and 99.282% of branches (968 of 975). At 432ab06 the figures were
99.557% (1,797 of 1,805) and 99.279% (964 of 971). The eight new lines are
those of the two assertion flags. Among the points not reached are a core
reset seen by the AHB slave with an access waiting (``venc_ahb.v:107``) and a
BIST mismatch (``venc_bist.v:260``), which needs a faulty SRAM.

The budget threshold case
-------------------------

Seed 3's draw on release 2.0's RTL left mutant 8, which takes bit 4 of the
window share ``W`` out of the minuend of the budget subtraction
(``W - W/16``, ``rtl/venc_rate_ctrl.v`` line 224)::

   note: survivor 8 (all): rtl/venc_rate_ctrl.v:224: u_rate_ctrl.window_share[4] stuck at 0 in 'window_share - {4'd0, window_share[29:4]}', in the logic of u_rate_ctrl.budget (Yosys's $sub, pin A, bit 4 of 30)

The fault lowers the budget by 16 bits in every window whose share has bit 4
set. The base scale only moves where the budget lies less than 16 bits above
a base-scale threshold, and no case of release 2.0 has such a window. With the
fault made in the model, all 21 cases give their streams unchanged. A frame of
16 macroblocks or fewer cannot reach it at all in its first window, since that
window's share is ``64 * (FRAME_WORDS - 1)``.

The case ``rate_edge`` is written from the model by ``tests/gen_cases.py
rate_edge``. It holds two rate-controlled frames that open with the same 16
macroblocks (camera content of seed 96), so their first windows have the same
estimate of 17,097 bits at trial scale 3. The generator steps ``FRAME_MBS``
from 17 to 32 and ``FRAME_WORDS`` until the first frame's budget equals the
estimate, where scale 3 passes its test with equality, and the second frame's
budget is one bit below it. It then checks in the model that three changes
alter the stream: the budget one bit lower, one bit higher, and without bit 4
of the share.

.. table:: First windows of the rate_edge case

   =====  ==========  =============  ======  ======  ========  ==========
   Frame  FRAME_MBS   FRAME_WORDS    W       Budget  Estimate  Base scale
   =====  ==========  =============  ======  ======  ========  ==========
   1      21          375            18,236  17,097  17,097    3
   2      26          464            18,235  17,096  17,097    4
   =====  ==========  =============  ======  ======  ========  ==========

With mutant 8 the first frame's budget is 17,081 and its base scale 4, so the
scale field of the first macroblock, in the frame's second word, already
differs. The case is played after the framing test, in the run
``+test=framing +then=rate +case=rate_edge`` of ``design_venc2.json`` and
``design_venc2_p60.json``, so the bench keeps twelve runs. That run grows
from 32,762 to 56,647 cycles at 8.695 ns and from 33,582 to 58,328 at
7.407 ns. The twelve runs together took 7.7 s and 8.7 s of simulation in
sign-off's bench check (runs *bench-venc2*, *bench-venc2_p60*), against the
limit of 40 s.

.. table:: Caught mutants before and after the case, all modules and control logic

   =======  ===========  ============  ============  ===================
   Draw     Level        Before        After         Survivors after
   =======  ===========  ============  ============  ===================
   Default  venc2        29/30, 18/20  29/30, 18/20  8, 92, 104
   Default  venc2_p60    29/30, 18/20  29/30, 18/20  8, 92, 104
   Seed 3   venc2        29/30, 19/20  30/30, 19/20  107
   Seed 3   venc2_p60    29/30, 19/20  30/30, 19/20  107
   =======  ===========  ============  ============  ===================

Each draw held the same mutants before and after. Seed 3's mutant 8 is now
caught by the new run on both levels, at the first word that it changes::

   8,all,caught,"test=framing,then=rate,case=rate_edge","rtl/venc_rate_ctrl.v:224: u_rate_ctrl.window_share[4] stuck at 0 ...
   [397607000] rate: FAIL word 1 (frame 0): got 9e8cfc01007c0100 tlast 0, expected 7e81bc0100c40100 tlast 0

The same change was made by hand in a copy of ``rtl/``, as
``{window_share[29:5], 1'b0, window_share[3:0]}`` in the minuend, and the new
run was played in the project's simulator on that copy and on ``rtl/`` at
both periods (runs *hand-NAME*). At each period the copy failed from the
line above on, until the bench stopped at its limit of 20 failures, and
``rtl/`` passed.

Seed 3's other survivor, 107, holds the quantizer's clock request with
``qt_req`` at 1. It changes the power only, and it is the ``quant_request``
copy that ``make gating-check-negative`` refuses.

The default draw still leaves mutants 8, 92 and 104. Mutants 92 and 104 keep
the reasons in the table of survivors above. Mutant 8 of the default draw
compares the step count of ``n * ACT`` with 6 instead of 4 (``act_step ==
3'd4``, ``rtl/venc_rate_ctrl.v`` line 441), so each product takes two more
steps, which add ``w_nmb[5]`` and ``w_nmb[6]`` of the 5-bit macroblock count
times the shifted ``ACT``. Those bits lie outside the vector. Sign-off runs
the bench in a two-state simulator, which reads them as 0, so every product
and every scale stays right, and only the records are read every seven cycles
instead of five. The bench checks the stream, not its exact timing, so every
run passes. The four-state simulator of the project reads the bits as
unknown, and the locked bench fails that copy with an unknown ``bs_tdata``
(record Area recovery in the RTL, Mutants). In sign-off's two-state
simulation the coded stream is the same for every input, so the mutant is
listed.

Each change keeps the project's checks on the bench's runs. ``make
port-trace`` gave equal ports with release 1.4's RTL in all twelve runs at
both periods, the new run included (56,647 and 58,328 cycles), and ``make
late-mutants`` killed all 32 mutants with the new run in its list.
Sign-off's coverage check on ``venc2`` with the new run reached 99.562% of
lines (1,817 of 1,825) and 99.285% of branches (972 of 979), run
*coverage-venc2*. It was not run before the change.

.. table:: Runs of the budget threshold case

   ==================  ============================================================================
   Run                 Command
   ==================  ============================================================================
   *mut-LEVEL-DRAW*    ``signoff run signoff/LEVEL.toml --only mutants -j 4 --out OUT``, with
                       ``--seed 3`` for seed 3's draw, before and after the change
   *bench-LEVEL*       ``signoff run signoff/LEVEL.toml --only design,bench -j 4 --out
                       build/bench-gap/bench-LEVEL``
   *hand-NAME*         ``tools/bench_run.sh +test=framing +then=rate +case=rate_edge
                       +period_ns=PERIOD`` with ``RTL`` the copy or ``rtl/``, at 8.695 and 7.407 ns
   *port-trace*        ``make port-trace`` and ``make port-trace GRADE=p60``
   *late-mutants*      ``make late-mutants``
   *coverage-venc2*    ``signoff run signoff/venc2.toml --only coverage -j 3 --out
                       build/bench-gap/coverage-venc2``
   ==================  ============================================================================

The four-SRAM derivative's levels did not exist when these runs were made,
so the case was not run on them. Their design descriptions must list the same
framing run.

Four-SRAM window derivative
---------------------------

Sign-off's mutant and coverage checks ran on the derivative's RTL at both
levels from commit 9cd59c6, whose RTL and testbench are those of 54e80e9, each
with its own output folder (runs *bist-w4-mutants*, *bist-w4p60-mutants*,
*bist-w4-coverage* and *bist-w4p60-coverage*):

.. code-block:: sh

   signoff run signoff/venc2_w4.toml --only mutants -j 4 --out build/signoff-runs/bist-w4-mutants
   signoff run signoff/venc2_w4_p60.toml --only mutants -j 4 --out build/signoff-runs/bist-w4p60-mutants
   signoff run signoff/venc2_w4.toml --only coverage -j 4 --out build/signoff-runs/bist-w4-coverage
   signoff run signoff/venc2_w4_p60.toml --only coverage -j 4 --out build/signoff-runs/bist-w4p60-coverage

.. table:: Default draw on the derivative's levels

   ================  ===============  ==============  ========================  ======================
   Level             All modules      Control logic   Lines                     Branches
   ================  ===============  ==============  ========================  ======================
   ``venc2_w4``      26/30 (86.7%)    18/20 (90%)     99.566% (1,837 of 1,845)  99.286% (974 of 981)
   ``venc2_w4_p60``  26/30 (86.7%)    18/20 (90%)     99.566% (1,837 of 1,845)  99.286% (974 of 981)
   ================  ===============  ==============  ========================  ======================

Both levels pass the bars with the same survivors under the same numbers, in
326 s and 294 s. Among the eight lines not covered is the derivative's BIST
mismatch (``venc_bist.v:381``), which needs a faulty SRAM, as in the base
channel.

Mutants 8, 92 and 104 lie in the rate controller, which the derivative does
not change, and are release 2.0's survivors (92 and 104 in the table above, 8
in the record Area recovery in the RTL, section Mutants). The other three lie
in the derivative's new BIST logic::

   note: survivor 22 (all): rtl/venc_bist.v:171: u_bist.op_final[2] stuck at 1
   note: survivor 23 (all): rtl/venc_bist.v:166: 'step >= 3'd3' stuck at 0, in the logic of u_bist.op_last
   note: survivor 28 (all): rtl/venc_bist.v:354: u_bist.busy[0] stuck at 1 in 'busy[e] & bist_mode', in the logic of u_bist.mb_ren

.. table:: Survivors in the derivative's BIST, with the reason that the testbench passes them and the project check that catches each

   ======  ==========================================  ==========================================  ==========================
   Number  Change                                      Reason                                      Caught by
   ======  ==========================================  ==========================================  ==========================
   23      The down elements (r0 w1, r1 w0, r0) of     Every engine reads what it wrote, so        ``make bist-check`` and the
           every engine shrink to one word each        ``bist_fail`` stays low, and ``bist_done``  exact ``bist_done`` cycle
                                                       rises after 10,258 cycles instead of        of ``make port-trace-w4``
                                                       20,488. The testbench asks for at least
                                                       10,240.
   22      The FIFO engine stops after its first       The window engine still sets the run        ``make bist-check``
           write                                       length. The core is reset after BIST and
                                                       the FIFO is written before it is read, so
                                                       no port sees the untested FIFO SRAMs.
   28      The window SRAMs' ``BIST_REN`` follows the  A macro takes no access without             ``make bist-check``
           idle engine's March state while             ``BIST_MEN``, so nothing reaches the
           ``bist_mode`` is high                       SRAMs or a port.
   ======  ==========================================  ==========================================  ==========================

Mutant 28 shows only where the engine's March state, which no reset clears,
stands at a read. In the four-state simulator that state is unknown from
``bist_mode`` to the first start, so ``BIST_REN`` is unknown with
``BIST_EN`` low and again in the setup cycle with ``BIST_EN`` high and
``BIST_MEN`` low. The run that the testbench stops ends in the first element,
a write, so after it ``BIST_REN`` stays low. A simulator that starts every flop
at 0 would not show the mutant at the pins.

Mutant 23 also moves ``bist_done`` at the ports, so the port trace against
release 2.0 (``make port-trace-w4``), which requires ``bist_done`` exactly
10,240 cycles after release 2.0's, refuses it by the run length alone. That
comparison was not run on a copy with the mutant for this record.

``make bist-check`` binds a probe at the BIST pins of every SRAM macro and
another at the channel's BIST ports for the ``+test=bist`` run. Every SRAM
must follow the whole March C- of the VENC channel specification (Memory
BIST) access by access, on both backgrounds: the order, direction and word of
each read and write, the written data and mask, the read data one cycle later,
10 reads and 10 writes per word, and no access after the last. ``BIST_WEN`` or
``BIST_REN`` without ``BIST_MEN`` fails, as does any BIST enable high or
unknown while ``BIST_EN`` is low. ``bist_done`` must rise exactly at the run
length from ``bist_start`` as the testbench counts it, 20,488 cycles with the
four-SRAM window (nine SRAMs) and 10,248 in the base channel (thirteen SRAMs).
The SRAM count comes from the window plan, and a probe that does not report
fails the check.

``make bist-check-negative`` makes each of the three changes by hand on a copy
of the RTL (``tests/cases/bist_mutants.py``), and each copy fails the check
while the testbench passes it (grade ``w4``)::

   ERROR: tests/bist_probe.sv:72: bist probe: venc_tb.dut.u_sram_qt.u_bist_probe: read of word 255 where the March has a read of word 254, at background 0, element 3, word 1 of 256, operation 0
   ERROR: tests/bist_probe.sv:233: bist probe: bist_done 10258 cycles after bist_start, 20488 expected
   PASS: the check refused the copy with down_stuck_low (testbench: BENCH PASS)
   ERROR: tests/bist_probe.sv:197: bist probe: venc_tb.dut.u_sram_fifo_hi.u_bist_probe: March not complete at bist_done (background 0, element 0, word 1 of 512, operation 0, 1 writes and 0 reads, 5120 expected each, 0 errors)
   PASS: the check refused the copy with fifo_final_stuck_high (testbench: BENCH PASS)
   ERROR: tests/bist_probe.sv:72: bist probe: venc_tb.dut.u_sram_win_a0.u_bist_probe: BIST MEN, WEN, REN 00x and 000 with BIST_EN low
   PASS: the check refused the copy with window_read_busy_stuck_high (testbench: BENCH PASS)

In the base channel (grade ``p50``) the negative cuts the table engine's down
elements to one word. The window engine still sets the run length and the
tables still end on the checkerboard, so the testbench passes it too::

   ERROR: tests/bist_probe.sv:72: bist probe: venc_tb.dut.u_sram_qt.u_bist_probe: read of word 255 where the March has a read of word 254, at background 0, element 3, word 1 of 256, operation 0
   PASS: the check refused the copy with table_down_stuck_low (testbench: BENCH PASS)

.. table:: ``make bist-check`` and its negative by grade (one BIST run each, wall time including compilation)

   ==========  =======================  ========  =====================  ========
   Grade       Check                    Time (s)  Negative               Time (s)
   ==========  =======================  ========  =====================  ========
   ``w4``      9 SRAMs, 20,488 cycles   3.8       3 of 3 copies refused  8.6
   ``w4_p60``  9 SRAMs, 20,488 cycles   4.0       3 of 3 copies refused  7.8
   ``p50``     13 SRAMs, 10,248 cycles  2.9       1 of 1 copy refused    3.2
   ``p60``     13 SRAMs, 10,248 cycles  3.3       1 of 1 copy refused    3.4
   ==========  =======================  ========  =====================  ========

The three stay survivors of sign-off's own draw, which runs only the
testbench and sees only the ports.

Sign-off's seed-3 draw on the derivative (``signoff run
signoff/venc2_w4.toml --only mutants --seed 3``, and the same for
``venc2_w4_p60``, runs *w4-seed3* and *w4p60-seed3* at ``58a5b81``) caught 29
of 30 and 19 of 20 in control (2 more proved equivalent) on both levels. Its
mutant 9, bit 4 of the window share stuck at 0 in the budget subtraction, is
the mutant that the rate_edge case was made for, and the framing run with the
``rate_edge`` chain caught it. Two survive. Mutant 107 (``qt_req`` stuck at 1
in the quantizer's clock request) survives as on the channel, and the gating
check's negative refuses the same change. Mutant 5 (``~here[0]`` stuck at 0
in the BIST's checkerboard, so that the odd data bits are never flipped)
writes and reads one consistent pattern, which fault-free SRAMs return, so no
port changes. The mutant takes one engine's slice of the unrolled loop, and on
the table engine the testbench would see it in the tables' read-back after
BIST, so ``make bist-check-negative`` now makes the change on the window
engine as a fourth copy (``checkerboard_odd_stuck``), which the testbench
passes and the probe's check of the March data refuses::

   PASS: the check refused the copy with checkerboard_odd_stuck

Seed 2 was not drawn on the derivative.

Late mutants after the first-beat term
--------------------------------------

The fix that leaves ``INPUT_HELD`` clear while a new frame's first beat waits
untaken added ``~pix_tuser`` to the hold term in ``rtl/venc_pixel_in.v``.
``make late-mutants`` then wrote no copy, because the pattern of the hold no
longer matched. The pattern now takes the term as optional, every changed hold
keeps it where the source has it, and the copy without it
(``input_held.first_beat_term_dropped``, the previous RTL) is a new mutant.
Two mutants that the same run killed before now pass all twelve runs:

.. table:: ``make late-mutants`` at 8.695 ns

   =======================================  ====================================  ============================
   Mutant                                   Previous RTL (``6ef17a3``)            RTL with the first-beat term
   =======================================  ====================================  ============================
   ``input_held.frame_open_dropped``        killed: STATUS in a stall on FIFO     survives 12 runs
                                            words read 0x30, 0x10 expected
   ``input_held.mb_active_added``           killed: STATUS in the fill of a       survives 12 runs
                                            frame's last macroblock read 0x24
   ``input_held.first_beat_term_dropped``   (the RTL itself)                      killed by the first run
   All 33                                   32 of 32 killed                       31 of 33 killed
   =======================================  ====================================  ============================

Both kills came from a new frame's first beat, waiting for window credit
between frames or behind the fill of a frame's last macroblock, which the new
term leaves out in the RTL and in the mutants alike. The mutants now differ
from the RTL only for a beat without ``pix_tuser`` that waits outside an open
frame, for ``ENABLE``, for credit or behind such a fill. No run of the locked
bench offers one, and the bench's end-of-case status check masks
``INPUT_HELD``. Both are listed as known survivors in the Makefile, and
``scripts/mutant_runs.sh`` requires each of them to survive and every other
mutant to be killed::

   KNOWN SURVIVOR: input_held.frame_open_dropped
   KNOWN SURVIVOR: input_held.mb_active_added
   MUTANTS PASS: 31 of 33 killed, 2 known survivors

The list was seen to refuse a killed mutant named as a survivor and a name
that is no mutant (a copy with ``input_held.event_stuck_low`` and
``input_held.frame_open_dropped`` on the first run alone), and without the
list the check fails with ``MUTANTS FAIL: 31 of 33 killed``. A test of a
first beat without ``pix_tuser`` that waits outside a frame would kill both.

The bench then gained the missing case at the end of ``+test=input_held``: a
frame's last macroblock ends with ``pix_tlast`` on its beat 49, and the source
offers a beat without ``pix_tuser``, which starts the next frame under rule 3
and waits behind the fill outside an open frame. ``STATUS`` must read 0x05
(``IDLE`` and ``FRAMING``) after the two frames. Both survivors fail it with
0x25, the RTL passes it, and the list of known survivors is empty::

   KILLED: input_held.frame_open_dropped by +test=fifo_full +then=input_held (... STATUS 00000025 after a beat without pix_tuser waited behind the fill of a ...)
   KILLED: input_held.mb_active_added by +test=fifo_full +then=input_held (... STATUS 00000025 after a beat without pix_tuser waited behind the fill of a ...)
   MUTANTS PASS: 33 of 33 killed
