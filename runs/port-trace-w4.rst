Port trace of the four-SRAM window against release 2.0
======================================================

The four-SRAM derivative (level ``venc2_w4``, define ``VENC_WINDOW_1024``)
must code exactly as the channel does. Its proof is a trace of every bench run
of ``design_venc2_w4.json`` at 8.695 ns and at 7.407 ns, written in every
``clk`` cycle at the ports and at every unit boundary of ``venc``, on the
derivative and on a reference. Up to run *trace-hold* the reference was release
2.0's RTL (``rtl/`` of commit ``6b0679a``, taken from git history). Since the
fixes of the AHB port, ``INPUT_HELD`` and the turnaround check it is the base
configuration of the same checkout (``design_venc2.json``), and the base
configuration is compared with release 2.0 on the runs that the fixes leave
alone (Reference after the fixes, below). Each level is simulated as its
design description says: its files, the kit's models of its macros
(``RM_IHPSG13_1P_1024x64_c2_bm_bist`` for the derivative) and its defines. You
run it with ``make port-trace-w4``, its negative with ``make
port-trace-w4-negative`` and the base configuration with ``make
port-trace-base``. The traces go to ``build/sources/level-trace``.

What is compared
----------------

``tests/boundary_trace.sv`` writes the ports, 29 columns of boundary signals
and the BIST signals (synchronized ``bist_start``, ``bist_done``,
``bist_fail``). The columns hold the resets and mode synchronizers, the clock
requests, the AHB crossing, the settings, the status and idle bits, the table
access, every unit-to-unit interface from the pixel input to the output FIFO,
the functional ports of the table and FIFO SRAMs and their BIST pins.
``core_rst``, ``bist_hold``, the packer's word (``word_data``, with
``pk_valid`` as ``word_valid``) and the FIFO's write data (``fifo_data``, with
``fs_wen`` as ``fifo_write``) have columns of their own, because the rules
below name them.

The window's SRAM side is left out of the trace: ``ws_men``, ``ws_wen``,
``ws_ren``, ``ws_addr``, ``ws_din``, ``ws_bm``, ``ws_dout``, the window's
SRAM wrappers (``u_sram_win_*``) with their BIST pins and data registers, and
the window's parts of the BIST buses (``mb_*``). These differ in width between
the two plans. The gated clocks, ``front_idle``, ``back_idle`` and the
turnaround check's flops are not traced, since their enables and inputs are.

The ports are compared in every cycle of every run, except in the BIST run
after the synchronized ``bist_start``. Three rules differ from equality in
every cycle at the boundaries:

- The window's read data (``wrd_coef``, column ``read_data``) count in the
  cycles where ``wrd_valid`` is high in either trace. In other cycles the data
  register shows the SRAMs' held output through the read multiplexer, whose
  lanes follow the bank plan. Every unit after the window is traced in every
  cycle, so a use of those values would show there.
- While the memory BIST holds the channel, the datapath's contents are not
  specified in either design. The window drops every read under ``bist_hold``,
  and the bench resets the core before it codes again. The boundaries are
  therefore left out from the first cycle with ``bist_hold`` high to the last
  cycle of the next pulse of ``core_rst``, the synchronized ``rst_n`` from
  ``u_core_rst_sync``. The span stays open if ``bist_hold`` falls and rises
  again before that reset. The packer's word and the FIFO's write data have no
  reset, so they keep a word from the span after it. Each stays left out until
  it is next loaded, that is until the first cycle with ``pk_valid``, or
  ``fs_wen``, high in either trace. Both traces must show the same spans.
- The BIST run (``+test=bist``) is compared up to the synchronized
  ``bist_start`` of the run that raises ``bist_done``. The bench first starts a
  run that it stops after about 1,000 cycles, and that run lies inside the
  compared cycles, at the ports alone under the rule above. ``bist_done`` must
  then rise exactly 10,240 cycles later than in release 2.0, stay high as
  long, and ``bist_fail`` must take the same values from the start to the fall
  of ``bist_done``. The bench's own checks
  cover the stream after BIST.

Each run's verdict lists the cycles that the second rule left out, and how
many of them differ.

The base configuration (``design_venc2.json``, no define) is compared without
these rules.

Results
-------

Run *trace-hold* is the five targets ``make port-trace-base``,
``port-trace-w4``, ``port-trace-w4-negative``, ``port-trace`` and
``port-trace-negative`` at commit ``8d623e3``, in turn, with the traces of
release 2.0, release 1.4 and both levels removed first. The derivative's RTL is
that of the commit "Four-SRAM window" (``54e80e9``). Run *trace-w4* is the
same comparison at commit ``45e8d80``, before the rule on the BIST hold. Every
bench run passed on both RTLs. In the table a run that is equal gives the
cycles compared, and a run that differs gives the cycle of its first
difference.

.. table::

   ==============================  ==============  ==============  ==============  ==============
   Run                             *trace-w4*                      *trace-hold*
   ------------------------------  ------------------------------  ------------------------------
   \                               8.695 ns        7.407 ns        8.695 ns        7.407 ns
   ==============================  ==============  ==============  ==============  ==============
   test=smoke                      16,133          16,947          16,133          16,947
   test=sustained                  44,012          44,834          44,012          44,834
   test=virus                      37,877          38,699          37,877          38,699
   test=backpressure               60,474          61,928          60,474          61,928
   test=ahb                        28,048          30,769          28,048          30,769
   test=reset                      65,220          70,132          65,220          70,132
   test=rate                       415,142         420,171         415,142         420,171
   test=framing                    32,762          33,582          32,762          33,582
   test=bist                       23,405          24,218          23,405          24,218
   test=corners                    193,362         203,477         193,362         203,477
   test=testmode                   28,502          31,024          28,502          31,024
   test=fifo_full,then=input_held  differs in      differs in      331,670         334,301
                                   56,488          57,694
   ==============================  ==============  ==============  ==============  ==============

Run *trace-hold* ends with::

   PORT TRACE PASS: 12 of 12 runs equal to release 2.0 at 8.695 ns in every cycle (ports and boundaries, read_data where read_valid is high, boundaries left out from bist_hold to the end of the next core_rst, word_data after it until word_valid, fifo_data after it until fifo_write, test=bist up to the synchronized bist_start with bist_done 10240 cycles later)
   PORT TRACE PASS: 12 of 12 runs equal to release 2.0 at 7.407 ns in every cycle (ports and boundaries, read_data where read_valid is high, boundaries left out from bist_hold to the end of the next core_rst, word_data after it until word_valid, fifo_data after it until fifo_write, test=bist up to the synchronized bist_start with bist_done 10240 cycles later)

Only two runs enter BIST mode, so the rule on the BIST hold leaves cycles out
of no other run. The cycles it left out in run *trace-hold*, with those that
differ in brackets:

.. table::

   ==============================  ========  =====================  ======================  ===============  ===============
   Run                             Period    Spans                  Boundaries left out     ``word_data``    ``fifo_data``
                                   (ns)                                                     after them       after them
   ==============================  ========  =====================  ======================  ===============  ===============
   test=bist                       8.695     10,061 to 23,404       13,344 (0)              0                0
   test=bist                       7.407     10,874 to 24,217       13,344 (0)              0                0
   test=fifo_full,then=input_held  8.695     56,484 to 56,830       3,366 (18)              6,150 (4,324)    59,490 (4,325)
                                             66,179 to 66,540
                                             215,483 to 215,845
                                             235,230 to 237,523
   test=fifo_full,then=input_held  7.407     57,690 to 58,041       3,389 (21)              59,594 (4,348)   59,598 (4,349)
                                             67,416 to 67,784
                                             217,839 to 218,207
                                             237,824 to 240,122
   ==============================  ========  =====================  ======================  ===============  ===============

In the BIST run the bench stops its first BIST without a core reset, so the
span that opens in cycle 10,061 (10,874 at 7.407 ns) runs past the synchronized
``bist_start`` and the rest of the compared cycles lose their boundaries. Run
*trace-w4* compared them, and they were equal there too. In
``test=fifo_full,then=input_held`` every boundary that differs lies in the
first span and in the word and write data after it. The other three spans and
the words after them are equal. At 8.695 ns the ends of the left-out spans in
the verdict are::

   test=fifo_full,then=input_held: same in 331670 cycles
     boundaries left out in 3366 cycles from bist_hold to the end of core_rst, different in 18: 56484 to 56830, 66179 to 66540, 215483 to 215845, 235230 to 237523
     word_data left out in 6150 cycles more, until word_valid, different in 4324: 56831 to 61154, 66541 to 67079, 215846 to 216336, 237524 to 238319
     fifo_data left out in 59490 cycles more, until fifo_write, different in 4325: 56831 to 61155, 66541 to 67080, 215846 to 216337, 237524 to 291656

The BIST run's figures, in ``clk`` cycles of the trace, are the same in runs
*trace-w4* and *trace-hold*:

.. table::

   ==========================================  ==========  ==========  ==========  ==========
   Figure                                      8.695 ns                7.407 ns
   ------------------------------------------  ----------------------  ----------------------
   \                                           Release     Four-SRAM   Release     Four-SRAM
                                               2.0         window      2.0         window
   ==========================================  ==========  ==========  ==========  ==========
   Synchronized ``bist_start`` of the run      23,404      23,404      24,217      24,217
   ``bist_done`` rises                         33,650      43,890      34,463      44,703
   From the synchronized start                 10,246      20,486      10,246      20,486
   From ``bist_start`` (the bench's figure)    10,248      20,488      10,248      20,488
   ``bist_fail``                               0           0           0           0
   Cycles of the whole run                     58,351      68,589      60,801      71,041
   ==========================================  ==========  ==========  ==========  ==========

``bist_done`` rises exactly 10,240 cycles later at both periods. The
boundaries part first in cycle 33,648 (34,461 at 7.407 ns), where release
2.0's BIST drops ``BIST_EN`` at the table SRAMs and the derivative's, still
testing the window, does not. The whole run is 10,238 (10,240) cycles longer,
not 10,240, because the reset and table reload after BIST meet ``hclk`` at
another phase.

The difference in test=fifo_full,then=input_held
------------------------------------------------

This run enters BIST mode with frames flowing. The quantizer issues a read of
group 6 in the first cycle in which ``bist_hold`` is high, since its request
flop was set in the cycle before. The window holds its SRAM enables low under
``bist_hold``, so the read is dropped, but its read pipeline still raises
``wrd_valid`` four cycles later, with the word that the SRAMs last read. In
release 2.0 that word is the one of groups 4 to 7, read two cycles before, so
the lane of group 6 holds the right coefficients. In the four-SRAM plan groups
4 and 5 share a word and group 6 lies in the next, so the quantizer takes group
5's coefficients again. Run *trace-w4* refused the derivative there at both
periods::

   test=fifo_full,then=input_held: DIFFER
     boundaries differ first in cycle 56488: read_data 0150ffbbff3400d7 against 00720024ff84ff11

The quantized levels, events and codewords then differ in two cycles each. The
last codeword reaches the packer in cycle 56,819, the first cycle of the core
reset, and the packer offers a word that differs with ``pk_valid`` high. The
FIFO takes it into its write data register, but the reset clears ``fs_wen``,
so the word is never written. The reset clears ``pk_valid`` too, but not the
word registers, so ``pk_word`` and ``fs_din`` hold the differing word for
4,336 cycles (4,363 at 7.407 ns), until the next frame's header is packed and
written in cycles 61,155 and 61,156. The ports stay equal in every cycle. The
difference comes from a read that release 2.0 also drops, and release 2.0's
data are right only because of its word layout.

The fix is the rule on the BIST hold under What is compared. The span of the
first hold (cycles 56,484 to 56,830) holds the read data, levels, events and
codewords that differ, and the word and write data are left out after it until
they are next loaded.

Without the rule on the read data (run *trace-w4-strict*, the comparison of
*trace-w4*'s traces without ``--qualify``), ``test=reset`` differs too, first
in cycle 20,615 (21,444 at 7.407 ns), in read data during and after a core
reset. A count on those traces, not kept in the project, found the read data
different in 8,948 cycles of ``test=reset`` and 131,566 of
``test=fifo_full,then=input_held`` at 8.695 ns, with ``wrd_valid`` high in one
of them, cycle 56,488.

Negatives and the base configuration
------------------------------------

``make port-trace-w4-negative`` applies ``tests/window_march_511.patch`` to a
copy of the derivative in ``build/sources/level-trace/w4-negative/copy``, so that
the window's March stops at word 511. The copy passes the bench, whose own
check asks for at least 10,240 cycles, and the comparison refuses it::

   march-511 bench: bist: bist_done after 10248 cycles, bist_fail 0
   PASS: the comparison refused the copy whose window March stops at word 511 (bist_done rises in cycle 33650 against 33650, 0 cycles later instead of 10240)

It then plants one fault in each copy of the derivative's traces at 8.695 ns
(``tests/cases/port_trace_changed.py``). The case gives the run it changed and
the text that the refusal must hold, the changed cycle and column where there
is one, and ``scripts/port_trace_planted.sh`` requires that text in the
refusal of that run. In run *trace-hold* every case was refused for its fault:

.. table::

   ==============  ==============================  ==========================================================
   Case            Run                             Refusal
   ==============  ==============================  ==========================================================
   port_bit        test=rate                       ports differ first in cycle 207570
   boundary_bit    test=rate                       boundaries differ first in cycle 207570: core_rst
   read_data_bit   test=rate                       boundaries differ first in cycle 380167: read_data
   last_cycle_cut  test=rate                       415141 cycles traced against 415142
   trace_lost      test=rate                       No such file or directory (the run's trace)
   done_late       test=bist                       bist_done rises in cycle 43891, 10241 cycles later
   fail_set        test=bist                       bist_fail takes 0 1 0 against 0
   hold_before     test=fifo_full,then=input_held  boundaries differ first in cycle 56483: levels
   hold_after      test=fifo_full,then=input_held  boundaries differ first in cycle 56831: levels
   hold_port       test=fifo_full,then=input_held  ports differ first in cycle 56657
   hold_load       test=fifo_full,then=input_held  boundaries differ first in cycle 61155: word_data
   hold_late       test=fifo_full,then=input_held  bist_hold spans differ: 56485 to 56830 against 56484 to
                                                   56830
   ==============  ==============================  ==========================================================

The five ``hold_`` cases test the rule on the BIST hold at its edges. A
boundary changed in the last cycle before the first hold and in the first
cycle after its core reset is refused, as is a port changed in the middle of
the span, where the boundaries are left out. The packer's word changed where
it is next loaded after the span is refused, and so is a copy whose
``bist_hold`` rises a cycle late, whose span would otherwise hide its first
cycle.

``make port-trace-negative`` plants a fault in copies of ``make
port-trace``'s traces of ``rtl/`` and compares them with release 1.4's. It
used to compare the copies with the boundaries too, although ``make
port-trace`` compares ports alone, because the area recovery moved a unit
boundary. Every copy was then refused for the boundaries, whatever was planted.
It now compares as ``make port-trace`` does (``PORT_TRACE_ARGS``) and requires
the refusal to name the planted fault. The boundary case was dropped, since no
boundary is compared there. In run *trace-hold*::

   PASS: the comparison refused test=rate with port_bit (ports differ first in cycle 207571: 0100000000000000000 10000000000000 against 1100000000000000000 10000000000000)
   PASS: the comparison refused test=rate with last_cycle_cut (415141 cycles traced against 415142)
   PASS: the comparison refused test=rate with trace_lost ([Errno 2] No such file or directory: 'build/sources/p50/port_trace-negative/trace_lost/test=rate/trace.txt')

Both negatives fail on a copy with nothing planted (case ``none``, run
*trace-none*, after *trace-hold*). Compared with the boundaries as before, the
unchanged copy is refused, but not for a planted fault, and the negative fails
too::

   $ make port-trace-w4-negative W4_TRACE_CASES=none
   FAIL: the comparison passed the traces with none
   $ make port-trace-negative PORT_TRACE_CASES=none
   FAIL: the comparison passed the traces with none
   $ make port-trace-negative PORT_TRACE_CASES=none PORT_TRACE_ARGS=
   FAIL: the comparison refused the traces with none, but not for the planted fault (nothing planted)
       boundaries differ first in cycle 16820: 03000 0ffff000200010001 1001aa against 14100 0ffff000200010001 1001aa

``make port-trace-base`` found the base configuration equal to release 2.0 in
every cycle of all twelve runs at both periods, the BIST run included, and
``make port-trace`` found ``rtl/`` equal to release 1.4 at the ports in all
twelve runs (run *trace-hold*)::

   PORT TRACE PASS: 12 of 12 runs equal to release 2.0 at 8.695 ns in every cycle (ports and boundaries)
   PORT TRACE PASS: 12 of 12 runs equal to release 2.0 at 7.407 ns in every cycle (ports and boundaries)
   PORT TRACE PASS: 12 of 12 runs equal to release-1.4 in every cycle (ports)

Run *trace-hold* took 4 minutes 47 seconds, with four simulations at a time
and one thread each:

.. table::

   ==========================  ==========
   Target                      Wall time
   ==========================  ==========
   ``port-trace-base``         109 s
   ``port-trace-w4``           55 s
   ``port-trace-w4-negative``  52 s
   ``port-trace``              67 s
   ``port-trace-negative``     4 s
   ==========================  ==========

``port-trace-base`` includes the traces of release 2.0 at both periods, which
``port-trace-w4`` then reuses. The three targets that CI runs took 3 minutes
36 seconds here, against 2 minutes 50 seconds in run *trace-ci* before the
rule. The
traces take 1.3 GB for each level at both periods.

Reference after the fixes
-------------------------

Three fixes changed the RTL and the bench on purpose. A transfer taken at the
first or second ``hclk`` edge after ``hresetn`` rises is parked and served, a
new frame's first beat that waits untaken leaves ``INPUT_HELD`` clear, and the
turnaround check rests from ``bist_hold`` to the next core reset. The BIST run
now opens with a section that sets ``bist_mode`` 8,192 cycles into a frame of
32 macroblocks, resets the core and codes the smoke case again. On commit
``daa4021`` release 2.0's RTL fails four of today's runs, and ``make
port-trace-base`` stopped before any comparison::

   8.695: 8 of 12 runs passed
   7.407: 8 of 12 runs passed
   FAIL: a bench run failed on release 2.0's RTL

``make port-trace-w4`` depends on the same traces and failed with it, and
``make port-trace`` against release 1.4 differed in the same six runs. Run
*trace-fixes* traced the base configuration of ``daa4021`` and release 2.0's
RTL on all twelve runs to find which runs the fixes touch. The table gives
release 2.0's bench verdict and the cycle in which the ports first differ:

.. table::

   ==============================  ============  =============  =============
   Run                             Release 2.0   8.695 ns       7.407 ns
   ==============================  ============  =============  =============
   test=smoke                      pass          equal          equal
   test=sustained                  pass          equal          equal
   test=virus                      pass          equal          equal
   test=backpressure               pass          equal          equal
   test=rate                       pass          equal          equal
   test=corners                    pass          equal          equal
   test=ahb                        fail          27,818         30,502
   test=reset                      fail          12,976         13,802
   test=framing,then=rate          pass          32,797         33,620
   test=bist                       fail          equal          equal
   test=testmode                   pass          18,608         20,284
   test=fifo_full,then=input_held  fail          51,771         52,937
   ==============================  ============  =============  =============

In ``test=framing,then=rate`` and ``test=testmode`` the difference is
``ahb_readyout``: the reset of both domains before ``+then=rate`` and after
test mode is followed by a read of ``ID`` at such an edge, which is now parked.
``test=bist`` is equal in every cycle, but release 2.0's turnaround check
fires in the run's new section, so its bench fails. The three other runs fail
the bench's new checks.

The derivative's claim does not depend on release 2.0, so ``make
port-trace-w4`` now compares it with the base configuration of the same
checkout in all twelve runs, with the same options. ``make port-trace-base``
compares the base configuration with release 2.0's RTL in every cycle of the
six runs that the fixes leave alone (``RELEASED_RUNS`` in the Makefile, which
gives the reason for each other run), and traces release 2.0 on those alone.
``make port-trace`` compares ``rtl/`` with release 1.4 on the same six runs.

The new section of the BIST run needs no change of the comparison. It raises
no ``bist_start``, so the BIST rule still ends the compared cycles at the
synchronized start of the run that raises ``bist_done``. Its hold opens a span
that the core reset after it closes, and nothing in that span differs. Results
of run *trace-fixes* on commit ``745de06``:

.. table::

   ==============================  ==============  ==============  ==============  ==============
   Target                          Before (``daa4021``)            After (``745de06``)
   ------------------------------  ------------------------------  ------------------------------
   \                               8.695 ns        7.407 ns        8.695 ns        7.407 ns
   ==============================  ==============  ==============  ==============  ==============
   ``port-trace-base``             no traces       no traces       6 of 6 equal    6 of 6 equal
   ``port-trace-w4``               no traces       no traces       12 of 12 equal  12 of 12 equal
   ``port-trace-w4-negative``      not run         not run         13 refused      not run
   ``port-trace``                  6 of 12 differ  not run         6 of 6 equal    not run
   ==============================  ==============  ==============  ==============  ==============

The BIST run of the derivative against the base configuration at 8.695 ns::

   test=bist: same in 56674 cycles up to the synchronized bist_start
     boundaries left out in 13756 cycles from bist_hold to the end of core_rst, different in 0: 16701 to 17112, 43330 to 56673 (end of the compared cycles)
     word_data left out in 12736 cycles more, until word_valid, different in 0: 17113 to 29848
     fifo_data left out in 12737 cycles more, until fifo_write, different in 0: 17113 to 29849
     bist_done rises in cycle 77159 against 66919, 20486 and 10246 cycles after the synchronized bist_start in cycle 56673
     bist_fail 0 in both from the start to the fall of bist_done

At 7.407 ns the spans are 17,512 to 17,925 and 45,793 to 59,136, and
``bist_done`` rises in cycle 79,622 against 69,382. The derivative's BIST run
is 10,238 cycles longer at both periods, as before. In
``test=fifo_full,then=input_held`` the boundaries left out differ in 18 cycles
(21 at 7.407 ns), and the packer's word after them in 4,324 (4,348), as
against release 2.0 in run *trace-hold*. The March-511 copy and the twelve
planted faults are refused against the new reference::

   PASS: the comparison refused the copy whose window March stops at word 511 (bist_done rises in cycle 66919 against 66919, 0 cycles later instead of 10240)
   PASS: the comparison refused test=bist with done_late (bist_done rises in cycle 77160 against 66919, 10241 cycles later instead of 10240)
   PASS: the comparison refused test=fifo_full,then=input_held with hold_late (bist_hold spans differ: 56480 to 56824, ...)

``port-trace-base`` took 115 s, ``port-trace-w4`` 66 s and
``port-trace-w4-negative`` 60 s, with ``make port-trace`` beside them. In
``make ci`` from an empty build folder at commit ``6e6536a`` the three passed
in 130, 82 and 68 s, and ``port-trace`` in 52 s.

The six runs that the fixes change are no longer compared with any release,
only the derivative with the base configuration in them, and the bench's own
checks cover the fixes. The hold cases of the negative are planted in
``test=fifo_full,then=input_held`` alone, not at the new span of the BIST run.

What was not checked
--------------------

- The simulator is four-state. In ``test=bist`` no window has been read when
  ``bist_mode`` rises, so the window's read select and ``wrd_coef`` stay
  unknown in both traces until the first read after BIST (cycle 54,891 in
  release 2.0, 65,129 in the derivative). The March data that the design review
  expects to reach ``wrd_coef`` about 1,540 cycles after the start therefore do
  not show, and the derivative's first BIST run, stopped after about 1,000
  cycles, is compared without them.
- The window's SRAM side is not compared. The bank-plan check (``make
  bank-plan``) covers where each coefficient is written and read.
- Only the twelve runs of the locked bench are traced. A boundary cycle that no
  run reaches is not covered.
- The rule on the read data and the choice of the second synchronized
  ``bist_start`` are this record's reading of the design review's R1, which
  names one start and asks for every cycle.
- The rule on the BIST hold leaves the BIST run's boundaries out from cycle
  10,061 (10,874 at 7.407 ns) to the synchronized ``bist_start``, 13,344
  cycles, because the bench stops its first BIST without a core reset. Those
  cycles were equal in run *trace-w4*, and a count in *trace-hold* found none
  different, but a fault there would now show only at the ports.
- The packer's word and the FIFO's write data stay left out after a span until
  they are next loaded, which in ``test=fifo_full,then=input_held`` lasts up to
  54,133 cycles after the fourth hold (to cycle 291,656 at 8.695 ns). Only the
  word's 4,324 cycles after the first hold (4,348 at 7.407 ns) differ there,
  and the write data's one more.
- The planted faults are tested at 8.695 ns alone. Both periods use the same
  comparison.
