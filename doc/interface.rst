VENC interface
==============

The VENC channel has two clock domains. The core runs on ``clk`` and holds the
coding pipeline, the register bank and the memory BIST. The AHB-Lite slave runs
on ``hclk`` and reaches the register bank through a request and acknowledge
handshake. Pixels enter on a 32-bit AXI4-Stream slave, the bitstream leaves on a
64-bit AXI4-Stream master, and the scan and BIST pins serve production test.
The function behind these ports is given in the VENC channel specification.

Ports
-----

Every input is sampled on the rising edge of its clock, and every output
changes after that edge. An input marked asynchronous is taken through a
two-flop synchronizer, so you may change it at any time.

.. table:: Clocks and resets

   ===========  =========  =====  ============  ==============================================
   Port         Direction  Width  Clock         Meaning
   ===========  =========  =====  ============  ==============================================
   ``clk``      in         1      (clock)       Core clock, 115 MHz
   ``rst_n``    in         1      asynchronous  Core reset, active low
   ``hclk``     in         1      (clock)       Fabric clock, 75 MHz, asynchronous to ``clk``
   ``hresetn``  in         1      asynchronous  Fabric reset, active low
   ===========  =========  =====  ============  ==============================================

.. table:: Pixel input, AXI4-Stream slave

   ==============  =========  =====  =======  =========================================================
   Port            Direction  Width  Clock    Meaning
   ==============  =========  =====  =======  =========================================================
   ``pix_tdata``   in         32     ``clk``  Two 10-bit samples, the first in bits 9 to 0, the second in
                                              bits 25 to 16. The other bits are ignored.
   ``pix_tvalid``  in         1      ``clk``  Beat valid
   ``pix_tready``  out        1      ``clk``  Beat taken when ``pix_tvalid`` is also high
   ``pix_tlast``   in         1      ``clk``  Last beat of a macroblock (beat 255)
   ``pix_tuser``   in         1      ``clk``  First beat of a frame
   ==============  =========  =====  =======  =========================================================

.. table:: Bitstream output, AXI4-Stream master

   =============  =========  =====  =======  ========================================================
   Port           Direction  Width  Clock    Meaning
   =============  =========  =====  =======  ========================================================
   ``bs_tdata``   out        64     ``clk``  Bitstream word, bit 63 sent first
   ``bs_tvalid``  out        1      ``clk``  Word valid
   ``bs_tready``  in         1      ``clk``  Word taken when ``bs_tvalid`` is also high
   ``bs_tlast``   out        1      ``clk``  Last word of a frame
   =============  =========  =====  =======  ========================================================

.. table:: Register port, AHB-Lite slave

   ================  =========  =====  ========  =====================================================
   Port              Direction  Width  Clock     Meaning
   ================  =========  =====  ========  =====================================================
   ``ahb_sel``       in         1      ``hclk``  Slave select (HSEL)
   ``ahb_addr``      in         12     ``hclk``  Byte address (HADDR). Bits 1 and 0 are ignored.
   ``ahb_trans``     in         2      ``hclk``  Transfer type (HTRANS)
   ``ahb_write``     in         1      ``hclk``  Write transfer (HWRITE)
   ``ahb_size``      in         3      ``hclk``  Transfer size (HSIZE), 3'b010 only
   ``ahb_wdata``     in         32     ``hclk``  Write data (HWDATA)
   ``ahb_ready``     in         1      ``hclk``  Bus ready (HREADY)
   ``ahb_readyout``  out        1      ``hclk``  Slave ready (HREADYOUT)
   ``ahb_resp``      out        1      ``hclk``  Response (HRESP), 1 for ERROR
   ``ahb_rdata``     out        32     ``hclk``  Read data (HRDATA)
   ================  =========  =====  ========  =====================================================

.. table:: Scan and BIST

   ===============  =========  =====  ============  =================================================
   Port             Direction  Width  Clock         Meaning
   ===============  =========  =====  ============  =================================================
   ``test_mode``    in         1      static        High in scan test. The resets then act directly.
   ``scan_en``      in         1      ``clk``       Scan shift enable, also opens every clock gate
   ``scan_in``      in         8      ``clk``       Scan chain inputs
   ``scan_out``     out        8      ``clk``       Scan chain outputs, low while ``scan_en`` is low
   ``bist_mode``    in         1      asynchronous  Memory BIST mode
   ``bist_start``   in         1      asynchronous  A rising edge starts a BIST run
   ``bist_done``    out        1      ``clk``       BIST run complete, held until the next start
   ``bist_fail``    out        1      ``clk``       A mismatch was found, held until the next start
   ===============  =========  =====  ============  =================================================

A macroblock is 256 beats in the order of the VENC channel specification
(Macroblocks and blocks). Every frame on ``bs_*`` is exactly ``FRAME_WORDS``
words long and ends with ``bs_tlast``. Both streams follow the AXI4-Stream
handshake, so you may hold ``pix_tvalid`` or ``bs_tready`` low in any cycle.

Registers
---------

The registers are 32 bits wide at the byte addresses below. Bits that a table
does not list read as 0, and writes to them are ignored.

.. table:: Register map

   ===============  ===============  =========  ===============  ==============================================
   Address          Name             Access     Reset            Content
   ===============  ===============  =========  ===============  ==============================================
   0x000            ``CTRL``         RW         0                Channel control, fields below
   0x004            ``FRAME_MBS``    RW         0                Bits 15 to 0, macroblocks in a frame
   0x008            ``FRAME_WORDS``  RW         0                Bits 23 to 0, 64-bit words in a frame
   0x00C            ``STATUS``       R, W1C     0x01 (``IDLE``)  Status, fields below
   0x010            ``FRAME_COUNT``  RO         0                Bits 15 to 0, frames sent on ``bs_*``,
                                                                 counted modulo 65536
   0x014            ``ID``           RO         fixed            0x56454E43
   0x018            ``PARAMS``       RO         fixed            Bits 1 and 0, ``TRIAL_SCALES``
   0x400 + 4a       ``QTABLE[a]``    RW, idle   kept             Quantizer table word a, a from 0 to 255
   0x800 + 4a       ``CTABLE[a]``    RW, idle   kept             Code table entry a, a from 0 to 255
   ===============  ===============  =========  ===============  ==============================================

.. table:: CTRL fields

   =====  ===============  =============================================================
   Bits   Name             Meaning
   =====  ===============  =============================================================
   0      ``ENABLE``       Start frames. Acts at once, but only at a frame boundary.
   1      ``STRESS``       Open every clock gate and read every idle SRAM. Acts at once.
   2      ``FIXED``        Code the frame at ``FIXED_SCALE`` instead of rate control
   6:4    ``FIXED_SCALE``  Scale index of a fixed-scale frame
   =====  ===============  =============================================================

.. table:: STATUS fields

   ====  ==============  ============================================================================
   Bit   Name            Meaning
   ====  ==============  ============================================================================
   0     ``IDLE``        Read only. The pixel input, the DCT, both window halves, the second pass,
                         the packer and the FIFO are empty, so the tables may be accessed.
   1     ``OVERRUN``     Sticky. A frame's coded data passed ``FRAME_WORDS``, which only a frame
                         below the frame-size guarantee's minimum can do. Write 1 to clear.
   2     ``FRAMING``     Sticky. The pixel input found a framing error. Write 1 to clear.
   3     ``SHORTENED``   Sticky. The frame-size guarantee left out an AC codeword, so a block of a
                         frame ended early. Write 1 to clear.
   4     ``FIFO_FULL``   Sticky, from release 1.3. The output FIFO was full and held the packer
                         back, so the bitstream DMA (``bs_tready``) held the channel back. Write 1
                         to clear. Releases 1.0 to 1.2 read 0.
   5     ``INPUT_HELD``  Sticky, from release 1.4. The pixel input held a beat back inside a frame,
                         so the frame-store reader had to wait. Write 1 to clear. Releases 1.0 to
                         1.3 read 0.
   ====  ==============  ============================================================================

``FRAME_MBS``, ``FRAME_WORDS``, ``FIXED`` and ``FIXED_SCALE`` are taken when a
frame's first beat becomes its beat 0 (VENC channel specification, Framing,
rule 1), so a write takes effect at the next frame. Inside a macroblock such a
beat is taken at once. At a macroblock boundary of an open frame it is taken
once a window half is free. Set
``FRAME_MBS`` to at least 1 and ``FRAME_WORDS`` to at least 2, load both
tables, and write ``CTRL`` with ``ENABLE`` last. A table write goes to the
quantizer table and to the analyzer's copy of its factors, and a ``CTABLE``
write goes to both code table copies. A ``CTABLE`` write to entry 207 also
goes to the coder's copy of the end-of-block codeword, from which every end
of block is sent. A ``CTABLE`` read returns copy 0. Write the tables only
while the channel is drained, with ``ENABLE`` low and the last frame out,
because a change while a frame is coded would mix two tables in one frame.
The core refuses a table access with ERROR unless ``IDLE`` is set.
The settings live on ``clk``, so a read always returns what the core uses.

The output FIFO holds 512 words in its SRAMs, and up to five more that it has
read towards ``bs_tdata``. Its SRAMs hold the last words of at most four
frames. A held cycle is a cycle in which the packer offers a word and the FIFO
refuses it, because its SRAMs hold 512 words, or because the word ends a frame
and the SRAMs already hold the ends of four frames. Long frames reach the
first limit while ``bs_tready`` is low, and short frames, such as frames of 2
words, the second. Every held cycle sets ``FIFO_FULL``. In ``bist`` mode the
core holds the packer back for the memory BIST (``bist_hold``), from the cycle
in which it sees ``bist_mode`` until the SRAMs are back in functional use.
Those cycles are not held cycles, even where the FIFO is also full.

The pixel input holds a beat back in a cycle in which ``pix_tvalid`` is high
and ``pix_tready`` low. Such a cycle is inside a frame when the frame's first
beat has been taken and its last has not. It is then a held cycle of the pixel
input, and every one sets ``INPUT_HELD``. These holds are inside a frame:

- Between two macroblocks of a frame that has more to come, while the window
  has no free half for the next macroblock. The second pass is then behind,
  because the DMA holds the output back or because the content codes slower
  than one macroblock per 256 cycles.
- While the pixel input fills a macroblock that ended early with
  ``pix_tlast`` (VENC channel specification, Framing, rule 4), unless it is
  the frame's last macroblock.

These holds leave the bit clear:

- The wait at a frame boundary before a frame's first beat is taken, for
  ``ENABLE`` or for a free window half.
- The fill of a frame's last macroblock after an early ``pix_tlast``. The
  frame's last beat has then been taken, and the beat held back is the next
  frame's first, so this too is a wait at a frame boundary.
- The cycles in which a new frame's first beat, taken inside a macroblock or
  while a frame was open, is held until the new frame starts, while the old
  macroblock is filled, the old frame is closed and the new frame waits for
  ``ENABLE`` and a free window half (VENC channel specification, Framing,
  rule 1).
- Every cycle with ``bist_hold`` high.

Register port
-------------

The slave takes a transfer in its address phase when ``ahb_sel``,
``ahb_trans[1]`` and ``ahb_ready`` are high. It takes the write data in the
first cycle of the data phase, so ``ahb_wdata`` must be valid in that cycle. A
transfer that waits for the end of the slave's reset (see Resets) takes it
again in each cycle until then.
Each transfer then crosses to ``clk`` and its answer crosses back, and
``ahb_readyout`` stays low until the answer has arrived. Transfers are served
one at a time, in order.

.. table:: Data phase at 75 MHz and 115 MHz

   ================================  =====================================
   Access                            Data-phase cycles of ``hclk``
   ================================  =====================================
   Register read or write            8 (7 wait states)
   ``QTABLE`` or ``CTABLE`` access   10 to 12, set by the table's answer
   ERROR decided in the core         9
   ERROR decided in the slave        2
   ================================  =====================================

With ``clk`` at 135 MHz no data phase is longer.

An OKAY response ends the data phase with ``ahb_readyout`` high and
``ahb_resp`` low. ``ahb_rdata`` then holds the read data of a read and 0 of a
write. An ERROR response takes the standard two cycles: one with
``ahb_readyout`` low and ``ahb_resp`` high, then one with both high. You may
start the next transfer in the second cycle. ``ahb_rdata`` is 0 in every cycle
but the last of an OKAY read. IDLE and BUSY transfers, and cycles without
``ahb_sel``, get a zero-wait OKAY, and ``ahb_readyout`` is high whenever no
transfer of this slave is in its data phase.

.. table:: ERROR responses

   ===============================================  ==================================================
   Case                                             Effect
   ===============================================  ==================================================
   ``ahb_size`` other than 3'b010                   No access. Decided in the slave.
   Address 0x01C to 0x3FC or 0xC00 to 0xFFC         No access. Decided in the core.
   ``QTABLE`` or ``CTABLE`` access while not idle   No access. Decided in the core from ``IDLE``.
   Any access while the core is in reset            No access. Decided in the slave, see Resets.
   An access waiting when the core enters reset     The slave withdraws the request. A write may
                                                    have taken effect, see Resets.
   ===============================================  ==================================================

A write to ``FRAME_COUNT``, ``ID`` or ``PARAMS`` is ignored and answered with
OKAY.

Resets
------

Each reset is synchronized into its own domain by two flops and then acts
synchronously, so the clock of its domain must run while the reset is low.
The logic takes its reset state at the third rising edge of its clock after
the pin falls, and it runs again from the third rising edge after the pin
rises. ``rst_n`` must stay low for at least 8 cycles of ``hclk`` (107 ns), and
``hresetn`` for at least 8 cycles of ``hclk``. That covers the synchronizers,
the clock gates and one round trip of the handshake. You may hold both resets
low together, and you may release them in either order. You may stop ``hclk``
between transfers. The core codes on.

.. table:: What each reset does

   ===========  ====================================================  =============================================
   Reset        Returns to reset state                                Keeps
   ===========  ====================================================  =============================================
   ``rst_n``    The coding pipeline, every setting and status bit,    Both tables and the analyzer's factor copy
                ``FRAME_COUNT`` and the frame number, the BIST and
                its outputs
   ``hresetn``  The AHB slave                                         Every setting, status bit and table. The
                                                                      core codes on.
   ===========  ====================================================  =============================================

.. table:: Ports around a core reset

   ===============================  =========================================  ===========================================
   Port                             While the core is in reset                 After the reset ends
   ===============================  =========================================  ===========================================
   ``pix_tready``                   Low                                        Low at the frame boundary until you set
                                                                               ``ENABLE``. Beats are then discarded until
                                                                               one carries ``pix_tuser``.
   ``bs_tvalid``                    Low                                        Low until the first word of a new frame
   ``bist_done``, ``bist_fail``     Low                                        Low until a BIST run ends
   Register port                    ERROR for every transfer                   ERROR until ``clk`` has had 3 rising edges
                                                                               and then ``hclk`` 3, after ``rst_n`` rises.
                                                                               A transfer sampled at that third ``hclk``
                                                                               edge is served as usual.
   ===============================  =========================================  ===========================================

The register port reports the core's reset from about 3 ``clk`` and 3
``hclk`` edges after ``rst_n`` falls. A transfer that is answered before then
completes as usual, and the reset then clears a setting that it wrote. A
transfer still waiting when the slave sees the reset ends with ERROR. Its
write may or may not have reached the core, so a ``QTABLE`` or ``CTABLE``
entry then holds either the old or the new word, never a mix. Write it again
after the reset. The analyzer's copy of a ``QTABLE`` word can then differ from
the table until you write the word again.

.. table:: Ports around a fabric reset

   ===============================  =========================================  ===========================================
   Port                             While the slave is in reset                After the reset ends
   ===============================  =========================================  ===========================================
   ``ahb_readyout``                 High, and low in the wait states of a      High. A transfer is taken in the first
                                    transfer taken after ``hresetn`` rises     cycle.
   ``ahb_resp``, ``ahb_rdata``      0                                          0 until a response
   ===============================  =========================================  ===========================================

The slave's own reset ends at the third ``hclk`` edge after ``hresetn``
rises. A transfer sampled at the first or second edge gets wait states until
then and is then served as usual, or gets ERROR if the core is in reset. A
transfer while ``hresetn`` is low has no effect. The first transfer after the
reset may get a few more wait states while the core finishes an access that
the reset cut off. An access that the reset cuts off reaches the
core either whole or not at all, because the handshake's address, data and
answer registers are not reset. A setting then holds either its old or its
new value. The slave launches a request only two ``hclk`` edges after it took
the write data, so a transfer that meets the falling edge of ``hresetn`` is
cut off before it reaches the core. Keep ``ahb_trans`` IDLE while ``hresetn``
is low, as AHB-Lite requires. In the two cycles after ``hresetn`` falls, before
the reset acts, a transfer may still be taken and is then cut off.

Memory BIST
-----------

The memory BIST runs a March C- test on all thirteen SRAMs at once, with a
solid and then a checkerboard background, as the VENC channel specification
(Memory BIST) describes. Run it at the core clock in this order:

1. Set ``bist_mode``. The core stops every functional SRAM access.
2. Hold ``bist_start`` low, and after at least 8 ``clk`` cycles raise it for
   at least 3 ``clk`` cycles. A run starts only on a rising edge that the core
   sees in ``bist`` mode.
3. Wait for ``bist_done``, which rises 10,248 ``clk`` cycles after
   ``bist_start`` rises, within one cycle of synchronizer delay. The 256-word
   SRAMs finish after 5,124 cycles.
4. Read ``bist_fail``. It is high if any SRAM returned wrong data.
5. Clear ``bist_mode``, reset the core and load both tables again.

``bist_done`` and ``bist_fail`` hold their values until the next start, so
you may read them at any time after ``bist_done`` rises. To run again, lower
``bist_start`` for at least 3 ``clk`` cycles and raise it again.

Where requests meet
-------------------

.. table:: Outcomes of requests that meet on one resource

   ====================================================  ====================================================
   Requests                                              Outcome
   ====================================================  ====================================================
   AHB access and a core reset                           ERROR once the slave sees the reset. A write
                                                         answered earlier is then cleared by the reset.
   AHB access and a fabric reset                         The access reaches the core whole or not at all.
   ``QTABLE`` or ``CTABLE`` access while coding          ERROR, and the table and the coder's copy of entry
                                                         207 are unchanged. The core decides from ``IDLE``
                                                         when the access reaches it. A write that meets a
                                                         frame's first beat completes before the frame's
                                                         first codeword, so every frame is coded from one
                                                         table.
   Setting write during a frame                          ``ENABLE`` and ``STRESS`` act at once.
                                                         ``FRAME_MBS``, ``FRAME_WORDS``, ``FIXED`` and
                                                         ``FIXED_SCALE`` act from the next frame.
   ``STATUS`` clear and a new event in one cycle         The bit stays set.
   ``FIFO_FULL`` after a held cycle                      The FIFO registers the event at the edge of
                                                         ``clk`` that ends the held cycle, and the
                                                         register bank sets the bit at the next edge. The
                                                         bit reads 1 from the second cycle after the held
                                                         cycle.
   ``FIFO_FULL`` clear and its event in one cycle        The event wins and the bit stays 1. The event
                                                         counts in the cycle after the held cycle, when it
                                                         reaches the register bank. A clear taken in the
                                                         held cycle itself clears the bit, and the event
                                                         sets it again at the next edge.
   ``STATUS`` read and a ``FIFO_FULL`` event             The register bank takes the read data in the
                                                         cycle in which it answers. A read answered in the
                                                         held cycle or in the cycle after it returns the
                                                         bit as it was before the event. A later read
                                                         returns 1.
   ``FIFO_FULL`` and a BIST entry from traffic           ``bist_hold`` holds the packer back, which does
                                                         not set the bit. With ``bs_tready`` high the bit
                                                         keeps its value. A held cycle before
                                                         ``bist_hold`` rises still sets it.
   ``FIFO_FULL`` and a core reset                        The reset clears the bit and the event on its way
                                                         from the FIFO, so the bit reads 0 after the reset
                                                         even where the packer was held in the last cycle
                                                         before the reset acted.
   ``FIFO_FULL`` and a fabric reset alone                The bit keeps its value, and held cycles go on
                                                         setting it, because the register bank is in the
                                                         core domain. A clear that the reset cuts off
                                                         reaches the core whole or not at all.
   ``INPUT_HELD`` after a held cycle                     The pixel input registers the event at the edge
                                                         of ``clk`` that ends the held cycle, and the
                                                         register bank sets the bit at the next edge. The
                                                         bit reads 1 from the second cycle after the held
                                                         cycle.
   ``INPUT_HELD`` clear and its event in one cycle       The event wins and the bit stays 1. The event
                                                         counts in the cycle after the held cycle, when it
                                                         reaches the register bank. A clear taken in the
                                                         held cycle itself clears the bit, and the event
                                                         sets it again at the next edge. In a hold that
                                                         goes on, every clear is overridden.
   ``STATUS`` read and an ``INPUT_HELD`` event           A read answered in the held cycle or in the cycle
                                                         after it returns the bit as it was before the
                                                         event. A later read returns 1.
   Hold at a frame boundary                              The bit keeps its value, whether the first beat
                                                         waits for ``ENABLE``, for a free window half or
                                                         for the fill of the last macroblock of the frame
                                                         before, and while a new frame's first beat is
                                                         held.
   Hold inside a frame                                   Every held cycle sets the bit, whether the DMA or
                                                         the second pass holds the input back or the pixel
                                                         input fills a macroblock other than the frame's
                                                         last, and with the pixel input otherwise idle.
   ``INPUT_HELD`` and a BIST entry during a hold         ``bist_hold`` ends the event from the cycle in
                                                         which the core sees ``bist_mode``, so a clear in
                                                         ``bist`` mode then holds. A held cycle before
                                                         ``bist_hold`` rises still sets the bit. A hold
                                                         that goes on after ``bist_hold`` falls sets it
                                                         again, and the core reset that must follow the
                                                         BIST clears it.
   ``pix_tvalid`` withdrawn in a hold                    AXI4-Stream does not allow it, but a reset of the
                                                         frame-store reader can do it. The event ends in
                                                         that cycle, and a later clear holds.
   ``INPUT_HELD`` and a core reset                       The reset clears the bit. The event flop has no
                                                         reset, but it takes 0 at the second edge of the
                                                         reset, so the bit reads 0 after the reset even
                                                         where a beat was held in the last cycle before
                                                         the reset acted.
   ``INPUT_HELD`` and a fabric reset alone               The bit keeps its value, and held cycles go on
                                                         setting it. A clear that the reset cuts off
                                                         reaches the core whole or not at all.
   ``FRAME_COUNT`` read and a frame sent in one cycle    Either count may be read.
   FIFO read and write in one cycle                      Both proceed on different slots. A write into a full
                                                         FIFO waits one cycle for the slot just read, so no
                                                         word is lost or sent twice.
   ``bist_mode`` set during traffic                      With or without ``STRESS``, functional SRAM access
                                                         stops before the BIST takes the SRAMs. Coding
                                                         stops, and the data in flight is lost. Beats that
                                                         the pixel input takes in ``bist`` mode are lost
                                                         too, so reset the core afterwards.
   ``bist_start`` during a BIST run                      Ignored
   ``bist_mode`` cleared during a BIST run               The run stops and ``bist_done`` stays low.
   Core reset during a BIST run                          The run stops and both BIST outputs go low.
   ====================================================  ====================================================

Four-SRAM window derivative
---------------------------

The derivative of the channel, levels ``venc2_w4`` (1080p50) and
``venc2_w4_p60`` (1080p60), holds its coefficient window in four larger SRAMs
(VENC channel specification, Four-SRAM window derivative). Its ports,
registers, resets and the outcomes above are those of the base channel, and
it codes the same stream in the same cycles. What differs for you is the
memory BIST and the place of the pins:

- The BIST tests nine SRAMs instead of thirteen, with the same sequence and
  the same meaning of ``bist_done`` and ``bist_fail``.
- ``bist_done`` rises 20,488 ``clk`` cycles after ``bist_start`` rises,
  within one cycle of synchronizer delay, so allow that long in step 3 of
  Memory BIST before you read ``bist_fail``.
- The block is 1,031.94 um high. The pixel pins lie on the west edge at y
  236.46 to 679.14 um and the bitstream pins on the east edge at y 296.52 to
  594.72 um, in the base channel's order. The north and south pins keep
  their x.
