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
testbench and sees only the ports. Seeds 2 and 3 were not drawn on the
derivative.
