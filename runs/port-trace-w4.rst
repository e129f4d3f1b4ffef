Port trace of the four-SRAM window against release 2.0
======================================================

The four-SRAM derivative (level ``venc2_w4``, define ``VENC_WINDOW_1024``)
must code exactly as release 2.0 does. Its proof is a trace of every bench run
of ``design_venc2_w4.json`` at 8.695 ns and at 7.407 ns, written in every
``clk`` cycle at the ports and at every unit boundary of ``venc``, on the
derivative and on release 2.0's RTL (``rtl/`` of commit ``6b0679a``, taken from
git history). Each level is simulated as its design description says: its
files, the kit's models of its macros (``RM_IHPSG13_1P_1024x64_c2_bm_bist`` for
the derivative) and its defines. You run it with ``make port-trace-w4``, its
negative with ``make port-trace-w4-negative`` and the base configuration with
``make port-trace-base``. The traces go to ``build/sources/trace-2.0``.

What is compared
----------------

``tests/boundary_trace.sv`` writes the ports, 23 groups of boundary signals
and the BIST signals (synchronized ``bist_start``, ``bist_done``,
``bist_fail``). The groups hold the resets and mode synchronizers, the clock
requests, the AHB crossing, the settings, the status and idle bits, the table
access, every unit-to-unit interface from the pixel input to the output FIFO,
the functional ports of the table and FIFO SRAMs and their BIST pins.

The window's SRAM side is left out of the trace: ``ws_men``, ``ws_wen``,
``ws_ren``, ``ws_addr``, ``ws_din``, ``ws_bm``, ``ws_dout``, the window's
SRAM wrappers (``u_sram_win_*``) with their BIST pins and data registers, and
the window's parts of the BIST buses (``mb_*``). These differ in width between
the two plans. The gated clocks, ``front_idle``, ``back_idle`` and the
turnaround check's flops are not traced, since their enables and inputs are.

Two rules differ from equality in every cycle:

- The window's read data (``wrd_coef``, column ``read_data``) count in the
  cycles where ``wrd_valid`` is high in either trace. In other cycles the data
  register shows the SRAMs' held output through the read multiplexer, whose
  lanes follow the bank plan. Every unit after the window is traced in every
  cycle, so a use of those values would show there.
- The BIST run (``+test=bist``) is compared up to the synchronized
  ``bist_start`` of the run that raises ``bist_done``. The bench first starts a
  run that it stops after about 1,000 cycles, and that run lies inside the
  compared cycles. ``bist_done`` must then rise exactly 10,240 cycles later than
  in release 2.0, stay high as long, and ``bist_fail`` must take the same
  values from the start to the fall of ``bist_done``. The bench's own checks
  cover the stream after BIST.

The base configuration (``design_venc2.json``, no define) is compared without
either rule.

Results
-------

Runs *trace-base*, *trace-w4* and *trace-w4-negative* are the three targets at
commit ``45e8d80``, whose RTL is that of the commit "Four-SRAM window"
(``54e80e9``), run in turn from an empty build folder (run *trace-ci*). In the
table below a run that is equal gives the cycles compared, and the run that
differs gives the cycle of its first difference and the cycles traced. Every
bench run passed on both RTLs.

.. table::

   ==============================  ==============  =======  ==============  =======
   Run                             8.695 ns        Verdict  7.407 ns        Verdict
   ==============================  ==============  =======  ==============  =======
   test=smoke                      16,133          equal    16,947          equal
   test=sustained                  44,012          equal    44,834          equal
   test=virus                      37,877          equal    38,699          equal
   test=backpressure               60,474          equal    61,928          equal
   test=ahb                        28,048          equal    30,769          equal
   test=reset                      65,220          equal    70,132          equal
   test=rate                       415,142         equal    420,171         equal
   test=framing                    32,762          equal    33,582          equal
   test=bist                       23,405          equal    24,218          equal
   test=corners                    193,362         equal    203,477         equal
   test=testmode                   28,502          equal    31,024          equal
   test=fifo_full,then=input_held  56,488 of       differs  57,694 of       differs
                                   331,670                  334,301
   ==============================  ==============  =======  ==============  =======

The BIST run's figures, in ``clk`` cycles of the trace:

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
5's coefficients again::

   test=fifo_full,then=input_held: DIFFER
     boundaries differ first in cycle 56488: read_data 0150ffbbff3400d7 against 00720024ff84ff11

The quantized levels, events and codewords then differ in two cycles each, and
the packer's words into the FIFO SRAMs (``pk_word``, ``fs_din``) for 4,336
cycles (4,363 at 7.407 ns). The ports stay equal in every cycle, because the
bench no longer checks the stream in BIST mode and resets the core before it
codes again. The rule therefore refuses the derivative in this run at both
periods, and ``make port-trace-w4`` fails. The difference comes from a read
that release 2.0 also drops, and release 2.0's data are right only because of
its word layout.

Without the rule on the read data (run *trace-w4-strict*, the comparison of
*trace-w4*'s traces without ``--qualify``), ``test=reset`` differs too, first
in cycle 20,615 (21,444 at 7.407 ns), in read data during and after a core
reset. A count on those traces, not kept in the project, found the read data
different in 8,948 cycles of ``test=reset`` and 131,566 of
``test=fifo_full,then=input_held`` at 8.695 ns, with ``wrd_valid`` high in one
of them, cycle 56,488.

Negatives and the base configuration
------------------------------------

Run *trace-w4-negative* (``make port-trace-w4-negative``) applies
``tests/window_march_511.patch`` to a copy of the derivative in
``build/sources/trace-2.0/w4-negative/copy``, so that the window's March stops
at word 511. The copy passes the bench, whose own check asks for at least
10,240 cycles, and the comparison refuses it::

   march-511 bench: bist: bist_done after 10248 cycles, bist_fail 0
   PASS: the comparison refused the copy whose window March stops at word 511 (bist_done rises in cycle 33650 against 33650, 0 cycles later instead of 10240)

Copies of *trace-w4*'s traces at 8.695 ns with one fault each were refused in
the run that was changed: a port bit and a boundary bit changed in cycle
207,570 of ``test=rate``, a read data bit with ``wrd_valid`` high in cycle
380,167, the last cycle cut, the trace lost, ``bist_done`` one cycle late
(10,241 cycles later) and ``bist_fail`` set in the cycle of ``bist_done``.

Run *trace-base* (``make port-trace-base``) found the base configuration equal
to release 2.0 in every cycle of all twelve runs at both periods, the BIST run
included::

   PORT TRACE PASS: 12 of 12 runs equal to release 2.0 at 8.695 ns in every cycle (ports and boundaries)
   PORT TRACE PASS: 12 of 12 runs equal to release 2.0 at 7.407 ns in every cycle (ports and boundaries)

Run *trace-ci* took 2 minutes 50 seconds for the three targets, with 73
simulations, four at a time and one thread each. The traces take 1.3 GB for
each level at both periods.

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
