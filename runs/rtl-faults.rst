RTL faults of release 2.1
=========================

Three faults of the RTL were mended at their cause, each with a testbench
check that fails on the RTL of release 2.1 and passes on the mended RTL. The
runs below are single testbench runs in the simulator at 8.695 ns, with the
new testbench on both RTLs.

Transfer at the first or second edge after ``hresetn``
------------------------------------------------------

The fabric reset's synchronizer holds the slave's reset through the second
``hclk`` edge after ``hresetn`` rises, and while it acted the slave kept
``ahb_readyout`` high and ignored a transfer. A master reset by ``hresetn``
may start its first transfer in the next cycle, so a transfer sampled at edge
1 or 2 got a zero-wait OKAY and was lost. The testbench had taken that as the
expected outcome. The slave now parks such a transfer with ``ahb_readyout``
low and decides it at the first edge after its reset as a new transfer.

.. table::

   ========================================  ====================================  ====================================
   Run ``+test=reset``                       Release 2.1 RTL                       Mended RTL
   ========================================  ====================================  ====================================
   ``hresetn`` write at edge 1, 2            ignored/ignored/ignored               OKAY/OKAY/OKAY
   Both resets, write at edge 1, 2           ignored/ignored/ignored               ERROR/ERROR/ERROR
   ``FRAME_WORDS`` write and ``ID`` read     all 12 "OKAY after 0 waits",          all 12 served, 0 failures
   at edge 1, 2 after pulses of 8 to 10      ``FRAME_WORDS`` kept its old value
   ========================================  ====================================  ====================================

On the release 2.1 RTL the whole run stops at the bench's limit of 20
failures inside the sweep, so the new check was run alone there, in a copy of
the run without the mid-traffic resets and sweeps (not kept).

``+test=ahb`` fails on the release 2.1 RTL at its access in the first cycle
after ``hresetn`` (``CTRL`` read 0x25 after a write of 0x52, and an ``ID``
read returning 0 after 0 waits) and passes on the mended RTL.

``INPUT_HELD`` while a new frame's first beat waits
---------------------------------------------------

The hold event excluded only a first beat that had been taken and held. A
beat with ``pix_tuser`` that waits untaken inside an open frame, at a
macroblock boundary for a free window half or behind the fill of a macroblock
that is not the frame's last, set the bit. The waiting beat's own
``pix_tuser`` now excludes those cycles.

.. table::

   ================================================  ==================  ==================
   Check at the end of ``+test=input_held``          Release 2.1 RTL     Mended RTL
   ================================================  ==================  ==================
   ``STATUS`` 40 cycles after a clear, first beat    0x30                0x10
   waiting at a full window (frames of 200)
   ``STATUS`` after a first beat waited through the  0x25                0x05
   fill of a frame's first macroblock
   ================================================  ==================  ==================

Window turnaround check in BIST mode
------------------------------------

The RTL's turnaround check kept counting after ``bist_mode`` stopped coding
and fired on legal input. It now rests from the rise of ``bist_hold`` until
the next core reset. Its flops drive nothing else, so the netlist does not
change. ``+test=bist`` now starts with ``bist_mode`` set 8,192 cycles into a
frame of 32 macroblocks, which stops the release 2.1 RTL on "window
turnaround passes 40 cycles".

The other assertions were checked for the same omission by a probe, a copy of
the testbench (not kept) that entered BIST mode at twelve points 731 cycles
apart from each of eight starting offsets (50 to 14,500 cycles after the
frame's first beat), held it for 300 cycles and reset the core, with and
without ``STRESS``. No assertion fired on the mended RTL in those 192 entries,
nor in 96 on the four-SRAM derivative (four offsets, without ``STRESS`` at
8.695 ns and with it at 7.407 ns). On the release 2.1 RTL, 48 entries without
``STRESS`` fired the turnaround check at entries 4,101, 8,051 and 8,092
cycles after the frame's first beat, and no other check fired.

Testbench time under sign-off's simulator
-----------------------------------------

The first sign-off of the mended derivative failed its bench in
``+test=fifo_full`` (shift 1: "a clear at hclk edge 1472, after the event,
left FIFO_FULL set"), in the RTL, coverage, mutant and netlist runs alike,
while the simulator passed the same run. The clearing-cycle trials anchor each
trial at the same distance in ps from the next ``hclk`` edge. Verilator, which
sign-off uses, evaluated ``$realtime`` inside the bench's function to whole ns
(origin 2,000 ps, period 14,000 ps), so the anchors matched on rounded times,
and the two trials at edge 1472 ran one ``clk`` cycle apart against the
event. The mended slave serves the first ``ID`` poll after the run's fabric
reset, which moved the later trials to such a phase. A debug copy of the bench
(not kept) showed it, and a build with release 2.1's slave passed. The time
now comes from a module whose time unit is 1 ps, and both simulators then find
the same edges in the same cycles (160,044 and 193,380 for ``FIFO_FULL``,
298,320 and 331,656 for ``INPUT_HELD``, ``venc2_w4`` at 8.695 ns).

Write data and the park state
-----------------------------

Sign-off's mutant draw then left ``'state == PARK' stuck at 1`` in the slave's
write-data stage alive (mutant 99): the stage loads ``ahb_wdata`` in every
cycle, which no run could see, since the bench holds the data through the wait
states. ``+test=ahb`` now writes ``FRAME_MBS`` and ``FRAME_WORDS`` with the
data inverted in every wait state and reads both back. A copy of the RTL with
that mutant fails it (``FRAME_MBS`` reads 0000c3a5 for 00003c5a).

Layouts
-------

The mended RTL was laid out afresh in all four levels from one commit, each
grade with its own flow settings, and every level's layout passed the
project's checks of ``make all``. The channel's 1080p50 grade first failed
the clock report at the slow corner::

   FAIL  slow    func  clk  insertion 3.219 ns, mean arrival 2.821 ns (limit 3.00)

Its window tree ran from the gate through about twenty single-fanout
inverters of size 1 and 2 to the window SRAMs' data registers
(``u_window.wrd_coef[52]``, 3.219 ns), as the 1080p60 grade's tree had done
before its settings changed (run record 1080p60 grade: closure). The
1080p50 grade now takes the same tree settings in ``flow/p50/config.mk``:
cells of size 4 and up and repeaters up to 240 um apart. The derivative's
grades kept theirs.

The 1080p60 grade's first layout failed sign-off's electrical group, where
one pin was over its capacitance limit at the slow corner::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer8163/X 300.3 fF (at most 300)

The global route's timing repair had put a size-1 rebuffer on a 500 um net of
the BIST's comparison (``net8163``, four loads), at 234 fF on the global
route's estimate. That repair takes no capacitance margin, and the design
repair that keeps 20% free ran before it. Both 1080p60 grades now keep 30%
free and repair the design once more after the timing repair
(``flow/p60/global_route_repair.tcl``), which buffered or resized 14 nets in
``venc2_p60``. The 1080p50 grades, whose layouts had no pin over, kept their
settings.

.. table::

   ==========================  ==============  ==============  ==============  ==============
   Figure                      ``venc2``       ``venc2_p60``   ``venc2_w4``    ``venc2_w4_p60``
   ==========================  ==============  ==============  ==============  ==============
   Setup slack, slow (ns)      +0.531          +0.076          +0.521          +0.006
   Hold slack, fast (ns)       +0.054          +0.073          +0.067          +0.075
   Insertion, slow (ns)        2.658           2.605           2.536           2.437
   Register skew, slow (ns)    0.262           0.325           0.238           0.186
   SRAM lead, slow (ns)        0.858 to 1.026  0.943 to 1.046  1.003 to 1.050  window 1.368 to
                                                                               1.396, others
                                                                               0.977 to 1.033
   Utilization / spares        55.8% / 0.48    56.2% / 0.48    55.5% / 0.45    56.0% / 0.48
   Global-route overflow       24 edges        16 edges        1 edge          0
   Router DRC                  0               0               0               0
   ==========================  ==============  ==============  ==============  ==============

Slacks are sign-off's, from runs ``v22-p50-rec``, ``v22-p60-rec``,
``v22-w4-rec`` and ``v22-w4p60-rec``: every group but DRC, with
``--record``, which wrote the levels' rows of ``runs/signoff.csv``. The clock
figures are from ``make clock-report`` on the hand-off extraction of the main
build, the rest from ``make all``. Overflow counts single-track gcell edges
after the last global route.

The 1080p60 slacks are thin. The derivative's worst path runs from the
quantizer's queue pointer into the run-level coder's entry registers
(``u_quant.queue_rp[1]`` to ``u_rlc.g_entry[3].entry[10]``, +0.006 ns), and
its next is ``pix_tuser`` into the pixel input's clock gate at the port's
budget (+0.014 ns). The channel's is the window's read select into
``u_window.wrd_coef[33]`` (+0.076 ns).
