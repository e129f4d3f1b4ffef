VENC channel specification
==========================

The VENC channel codes one 4:2:2 10-bit video stream into an intra bitstream of
constant frame size. Pixels arrive in macroblock order on a 32-bit AXI4-Stream,
pass through a two-lane 8x8 DCT and are coded in two passes over windows of
sixteen macroblocks. The first pass measures every macroblock and stores its
coefficients in a double-buffered coefficient window. A rate controller then
picks a quantizer scale for each macroblock from those measurements and from
the bits left in the frame. The second pass quantizes, scans, run-level codes
and variable-length codes the window, and a packer writes the bits into an
output FIFO that drains on a 64-bit AXI4-Stream. Software loads the tables and
the frame settings over a 32-bit AHB-Lite port.

The block is one hardened level, ``venc``, laid out flat in IHP SG13G2 with
thirteen SRAM macros. Four channels sit on the capture chip, one for each SDI
input, each coding 1080p50 in real time at 115 MHz. A derivative for a
smaller outline holds the coefficient window in four larger SRAMs and is a
configuration of the same RTL (see Four-SRAM window derivative).

The ports and registers, and the outcome wherever two requests meet on one
resource, are given in the interface description (VENC interface, all
sections). This document gives the function exactly enough for the reference
model (``model/venc_model.py``) and the RTL to agree bit for bit.

Data flow
---------

.. table:: Units in data-flow order

   ===================  ===================  =====================================================
   Unit                 Module               Work per cycle at full rate
   ===================  ===================  =====================================================
   Pixel input          ``venc_pixel_in``    One beat of two samples, framing checks
   DCT                  ``venc_dct``         Two samples in, two coefficients out
   Analyzer             ``venc_analyzer``    Activity and trial bit estimates of two coefficients
   Coefficient window   ``venc_window``      Two coefficients written, four read in zigzag order
   Rate controller      ``venc_rate_ctrl``   Window budget once a window, one scale a macroblock
   Quantizer            ``venc_quant``       Four coefficients, one quantizer-table read
   Run-level coder      ``venc_rlc``         Up to four levels in, up to two events out
   Variable-length      ``venc_vlc``         Two codewords, one from each code-table copy
   Packer               ``venc_packer``      Two codewords into the 64-bit word stream
   Output FIFO          ``venc_out_fifo``    512 x 64 words in two two-port SRAMs
   Host interface       ``venc_ahb``         AHB-Lite slave on ``hclk`` and its crossings
   Register bank        ``venc_regs``        Settings and status on ``clk``
   Memory BIST          ``venc_bist``        March test of all thirteen SRAMs
   ===================  ===================  =====================================================

Macroblocks and blocks
----------------------

A macroblock is 256 beats of two 10-bit samples, the first sample in
``pix_tdata[9:0]`` and the second in ``pix_tdata[25:16]``. Beats 0 to 127
carry sixteen rows of sixteen luma samples, beats 128 to 191 sixteen rows of
eight Cb samples, and beats 192 to 255 sixteen rows of eight Cr samples, each
in raster order. The macroblock is cut into eight 8x8 blocks, numbered in this
order:

.. table:: Blocks of a macroblock

   =====  =========  ====================  =====================
   Block  Component  Rows, columns         Class
   =====  =========  ====================  =====================
   0      Y          0 to 7, 0 to 7        0 (luma)
   1      Y          0 to 7, 8 to 15       0
   2      Y          8 to 15, 0 to 7       0
   3      Y          8 to 15, 8 to 15      0
   4      Cb         0 to 7                1 (chroma)
   5      Cb         8 to 15               1
   6      Cr         0 to 7                1
   7      Cr         8 to 15               1
   =====  =========  ====================  =====================

Transform
---------

Each block is transformed by a separable integer DCT. Rows are transformed
first, then columns. The samples are level-shifted, ``x = sample - 512``. With
the constant matrix ``A`` below, where ``k`` is the frequency and ``n`` the
sample index, the row stage computes for each row ``m`` of the block

``r[m][k] = (sum over n of A[k][n] * x[m][n] + 512) >>> 10``

and the column stage computes for each column ``u``

``F[v][u] = (sum over m of A[v][m] * r[m][u] + 8192) >>> 14``

where ``>>>`` is an arithmetic shift right, that is, rounding towards minus
infinity. ``A[k][n]`` is ``4096 * s(k) * cos((2n + 1) k pi / 16)`` rounded half
away from zero, with ``s(0)`` the square root of 1/8 and ``s(k) = 1/2``
otherwise:

.. table:: DCT matrix A (rows k = 0 to 7, columns n = 0 to 7)

   ==  ======  ======  ======  ======  ======  ======  ======  ======
   k   n=0     1       2       3       4       5       6       7
   ==  ======  ======  ======  ======  ======  ======  ======  ======
   0   1448    1448    1448    1448    1448    1448    1448    1448
   1   2009    1703    1138    400     -400    -1138   -1703   -2009
   2   1892    784     -784    -1892   -1892   -784    784     1892
   3   1703    -400    -2009   -1138   1138    2009    400     -1703
   4   1448    -1448   -1448   1448    1448    -1448   -1448   1448
   5   1138    -2009   400     1703    -1703   -400    2009    -1138
   6   784     -1892   1892    -784    -784    1892    -1892   784
   7   400     -1138   1703    -2009   2009    -1703   1138    -400
   ==  ======  ======  ======  ======  ======  ======  ======  ======

The matrix is symmetric or antisymmetric about its middle column, so the
butterfly form of the transform gives exactly the same sums. Row results lie
in -5792 to 5791 (14 bits) and coefficients in -4095 to 4095, so a
coefficient is stored as a 16-bit two's complement number without saturation.
``F[v][u]`` has raster index ``8v + u``, with ``v`` the vertical frequency.

Zigzag order
------------

Coefficients are scanned in the usual zigzag order. Zigzag position ``z``
holds raster index ``ZZ[z]``:

``0 1 8 16 9 2 3 10 17 24 32 25 18 11 4 5 12 19 26 33 40 48 41 34 27 20 13 6
7 14 21 28 35 42 49 56 57 50 43 36 29 22 15 23 30 37 44 51 58 59 52 45 38 31
39 46 53 60 61 54 47 55 62 63``

Position 0 is the DC coefficient. Group ``g`` (0 to 15) is positions ``4g``
to ``4g + 3``.

Quantizer table
---------------

The quantizer table holds 256 words of four 8-bit factors. The word at
address ``32 s + 16 c + g`` holds the factors for scale index ``s`` (0 to 7),
class ``c`` and group ``g``, with the factor of position ``4g + i`` in bits
``8i + 7`` to ``8i``. A factor ``R`` is the reciprocal of the weighted
quantizer step in units of 1/256, which software computes from its own weight
matrix and step sizes. Scale index 0 is the finest.

A coefficient ``F`` at position ``z`` of a block of class ``c``, in a
macroblock coded at scale index ``s``, is quantized to the level

``L = sign(F) * ((|F| * R + 128) >> 8)``

with ``R`` the factor of ``(s, c, z)``. A factor of 0 gives level 0. Levels
lie in -4094 to 4094. The DC coefficient is quantized in the same way.

First pass
----------

The analyzer measures each macroblock from its 512 coefficients.

Its activity ``ACT`` is the sum of ``|F|`` over the 504 AC coefficients (every
position but DC) of the eight blocks. It is at most 260,406, so it fits in 18
bits, and the window sum ``SUM_ACT`` of sixteen macroblocks fits in 22 bits.

The coefficient range alone would allow 504 x 4095 = 2,063,880, which needs
21 bits, but no block reaches the limit at every position. The bound follows
from the transform. With ``X`` the block of level-shifted samples and
``Ã = A / 4096``, each coefficient is ``Ã X Ãᵀ`` plus its rounding error. The
row stage rounds by at most 0.5, which reaches a coefficient through the
largest row sum of ``|A|`` (11,584) divided by 16,384, and the column stage
adds its own 0.5, so each coefficient is within 0.854 of the exact product.
Every row of ``A`` but the first sums to zero, so the mean of ``X`` reaches
only DC. By the Cauchy-Schwarz inequality the 63 exact AC magnitudes then sum
to at most ``sqrt(63) * σ² * 8 * 511.5 = 32,497.0``, where ``σ = 1.000273``
is the largest singular value of ``Ã`` and ``64 * 511.5²`` is the largest
energy of 64 samples from 0 to 1023 about their mean. With the rounding a
block sums to at most 32,550.8, and eight blocks to 260,406 < 2^18.

The largest ``ACT`` that a search over blocks of samples 0 and 1023 found is
247,536, which sets bit 17. It comes from a macroblock whose eight blocks
all carry the pattern below, 30,942 a block. A 1 stands for sample 1023 and
a 0 for sample 0. Luma sample ``(r, c)`` of the macroblock takes the pattern's
row ``r mod 8`` and column ``c mod 8``, and Cb and Cr sample ``(r, c)`` its
row ``r mod 8`` and column ``c``.

.. table:: Block pattern of the largest activity found

   ===  ==============
   Row  Columns 0 to 7
   ===  ==============
   0    10000010
   1    10100111
   2    00111101
   3    10001100
   4    10101010
   5    01100100
   6    00011111
   7    01110111
   ===  ==============

For each trial scale ``t`` it computes a bit estimate ``EST[t]``. The trial
scale indices depend on the parameter ``TRIAL_SCALES``:

.. table:: Trial scale indices

   ==============  ===================
   TRIAL_SCALES    Trial indices T
   ==============  ===================
   1               3
   2               1, 4
   3               1, 3, 5
   ==============  ===================

The analyzer cannot read the quantizer table, which the second pass owns. It
keeps a register copy ``RA[t][c][g]`` of byte 0 (the factor of position
``4g``) of the table word at address ``32 T[t] + 16 c + g``, written whenever
the host writes that word. A core reset does not clear the copy, just as it
does not clear the table. For every coefficient, DC included, the analyzer
forms the trial level ``l = (|F| * RA[t][c][g] + 128) >> 8`` with ``g`` the
coefficient's group, and its length ``len(l)``: 0 for ``l = 0``,
``2 * bitlength(l) + 1`` for ``l`` from 1 to 12, and 24 above 12, which is the
length of an escape with a 4-bit escape code. Then

``EST[t] = 35 + sum over the 512 coefficients of len(l)``

where 35 stands for the scale field and eight ends of block. ``EST`` fits in
16 bits. The records of a window are the ``ACT`` of each of its macroblocks
and the sums ``SUM_ACT`` and ``SUM_EST[t]`` over the window. The rate
controller needs no estimate of a single macroblock, so none is kept.

Windows and frames
------------------

A frame has ``FRAME_MBS`` macroblocks and is coded into exactly
``FRAME_WORDS`` 64-bit words. Both values, with the fixed-scale bit and scale,
are taken from the register bank at the frame's first beat and stay with that
frame through the rate controller, the packer and the output. A write to them
takes effect at the next frame.

Macroblocks are grouped into windows of sixteen, counted from the start of
each frame, so a frame has ``NW = ceil(FRAME_MBS / 16)`` windows and its last
window may be partial. A frame that is closed early by a new frame start (see
Framing) ends with a window of the macroblocks received so far, which can hold
none. A window never holds macroblocks of two frames.

Rate control
------------

The rate controller works on bits. At the first window of a frame it sets the
bits left to

``LEFT = 64 * FRAME_WORDS - 64``

which is the frame less its header. At each later window ``k`` (0 is the
first) of the frame it subtracts the bits coded in window ``k - 1``:

``LEFT = max(0, LEFT - CODED[k - 1])``

``CODED`` of a window is the sum of the lengths of the codewords that the
coder sends for its macroblocks, scale fields included. Codewords left out by
the frame-size guarantee (see Frame size) do not count, and codewords that
the packer drops do. The window budget is

``B = W - (W >> 4)``, with ``W = (LEFT * INV) >> 24``

and ``INV = floor(2^24 * min(16, M) / M)``, where ``M = FRAME_MBS - 16 k`` is
the number of macroblocks left in the frame. A full window thus gets its share
of the bits left by macroblock count, and the last window all of them. Every
budget, the last window's included, aims at 15/16 of that share to leave a
margin for the estimate error. No later window can correct the last window's
error, so the frame-size guarantee (see Frame size) keeps the frame complete
where that estimate falls short. ``INV`` depends only on the window index, so
the hardware computes it while the previous window is still being coded.

The window's base scale index is the smallest ``s`` from 0 to 7 whose estimate
passes the test below, or 7 if none does. With ``T[0] < ... < T[K-1]`` the
trial indices and ``E[i] = SUM_EST[i]``, scale ``s`` passes when

- ``s < T[0]``: ``(2 + T[0] - s) * E[0] <= 2 * B``,
- ``T[i] <= s <= T[i+1]``: ``(T[i+1] - s) * E[i] + (s - T[i]) * E[i+1] <= (T[i+1] - T[i]) * B``,
- ``s > T[K-1]``: ``4 * E[K-1] <= (4 + s - T[K-1]) * B``,

so each step finer than the first trial adds half its estimate, and each step
coarser than the last removes a quarter of the way towards zero. For ``s``
equal to a trial index both applicable tests reduce to ``E[i] <= B``.

Each macroblock ``m`` of a window of ``n`` macroblocks is then coded at

``s(m) = clamp(base + adj(m), 0, 7)``

with ``adj(m) = 0`` where ``SUM_ACT = 0``, otherwise ``+1`` where
``n * ACT(m) >= 2 * SUM_ACT``, ``-1`` where ``2 * n * ACT(m) < SUM_ACT``, and
0 in between. Busy macroblocks thus get a coarser scale and flat ones a finer
scale.

When the frame's fixed-scale bit is set, every macroblock of the frame is
coded at the frame's fixed scale index, and the rate controller's result is
not used.

Bitstream
---------

The bitstream is a sequence of codewords written most significant bit first
into 64-bit words, whose bit 63 is sent first. Every frame is exactly
``FRAME_WORDS`` words long, and ``bs_tlast`` marks its last word.

A frame starts with a 64-bit header, sent as two 32-bit codewords:
``0x56433031`` (ASCII ``VC01``), then ``FRAME_MBS`` in bits 31 to 16 and the
frame number in bits 15 to 0. The frame number counts frames from 0 after a
core reset, modulo 65536.

Each macroblock starts with its 3-bit scale index. Its eight blocks follow in
block order. A block is coded as a DC difference, AC run-level events in
zigzag order, and an end-of-block code:

- DC. The predictor of each component (Y, Cb, Cr) is 0 at the start of every
  macroblock and then takes the DC level of the component's previous block.
  The difference ``d = L(0) - predictor`` has size ``S``, the bit length of
  ``|d|`` (0 for ``d = 0``). The codeword is code-table entry ``192 + S``
  followed by ``S`` bits, ``d`` itself where ``d > 0`` and ``d + 2^S - 1``
  where ``d < 0``.
- AC. For each nonzero level ``v`` at positions 1 to 63, ``run`` is the count
  of zero levels since the previous nonzero AC level (or since position 1).
  Where ``run <= 15`` and ``|v| <= 12`` the codeword is entry
  ``12 * run + |v| - 1`` followed by one sign bit (1 for negative). Otherwise
  it is an escape: entry 208 followed by ``run`` in 6 bits, the sign bit and
  ``|v|`` in 13 bits.
- End of block. Entry 207, after the last nonzero AC level, or right after the
  DC codeword where every AC level is zero. It is left out where the level at
  position 63 is nonzero.

The code table holds 256 words. Bits 31 to 27 of an entry give its code
length ``N`` (0 to 27) and bits ``N - 1`` to 0 its code. Bits 26 to ``N`` of
an entry are ignored. Entries 209 to 255 are not used. Software must keep
every codeword within 32 bits: ``N`` at most 18 for the DC entries and at most
12 for the escape. The hardware does not check this. A longer codeword keeps
its length, but every bit after its 32nd is sent as 0, so it can decode wrong.

After the last macroblock of a frame the packer fills the frame with zero
bits up to its last word. A codeword that would pass the end of the frame's
last word is dropped, and so is every later codeword of that frame. The frame
then ends on its last word as usual, and the sticky ``OVERRUN`` status bit is
set. This can come before the frame's last macroblocks arrive. They are still
coded and dropped, so ``IDLE`` stays low, and ``OVERRUN`` and ``SHORTENED``
can be set, after the frame's last word has left. The coders keep running, so
the activity and the rate controller's ``CODED`` count do not change. The
frame-size guarantee below keeps every frame of at least its minimum size
clear of this rule, so with a code table that keeps the rule above the packer
drops codewords only from a smaller frame.

The format has the structure of VC-3 but is not meant to be read by a SMPTE
VC-3 decoder.

Frame size
----------

Every frame must arrive complete at ``FRAME_WORDS`` words, however far its
last window's estimate falls short. The variable-length coder therefore
holds back a reserve for the rest of the frame: the most that the shortest
coding of every block still to come can take, which is a DC codeword and an
end of block. Before it sends an AC codeword it checks that the bits already
sent, the codeword itself and the reserve of all that follows still fit in
the frame. Where they do not, the block ends early. The AC codeword and every
later AC codeword of the block are left out, and the block's end of block is
sent as usual. The next block starts afresh.

The reserve is fixed at the frame's start and does not depend on the content
still to come. With ``E`` the code length of entry 207 (end of block), it is

- 3 bits for every macroblock of the frame not yet started (its scale field),
- ``32 + E`` bits for every block not yet started, because a DC codeword is
  at most 31 bits long (``N`` at most 18 and ``S`` at most 13, see below),
  rounded up to 32, and an end of block follows it,
- ``E`` bits for the block in progress, until its end of block is sent or its
  AC codeword at position 63 is sent in place of one.

The levels lie in -4094 to 4094 (Quantizer table), so a DC difference lies
in -8188 to 8188 and ``S`` is at most 13. The count covers ``FRAME_MBS``
macroblocks from the frame's first codeword. The coder keeps the count as the
spare bits ``SPARE``, which are the frame's bits after the header less the
bits sent and less the reserve. At the frame's start

``SPARE = 64 * FRAME_WORDS - 64 - FRAME_MBS * (3 + 8 * (32 + E))``

and then for each codeword of length ``n`` in bitstream order:

.. table:: Spare bits of the frame-size guarantee

   ==============================  ============================================  ====================
   Codeword                        Sent where                                    ``SPARE`` after it
   ==============================  ============================================  ====================
   Scale field                     Always                                        ``SPARE``
   DC codeword                     Always                                        ``SPARE + 32 - n``
   AC codeword below position 63   The block has not ended, ``n <= SPARE``       ``SPARE - n``
   AC codeword at position 63      The block has not ended, ``n <= SPARE + E``   ``SPARE + E - n``
   End of block                    Always                                        ``SPARE``
   ==============================  ============================================  ====================

An AC codeword that is not sent ends its block, so the block's later AC
codewords are not sent either. Where the block's last codeword would have
been its AC codeword at position 63, the end-of-block codeword (entry 207) is
sent in its place, with ``SPARE`` unchanged. An end of block is never sent
twice. The scale, the DC codewords and the levels that the coder does not
leave out are the same as without the guarantee, and the DC predictors follow
the DC levels as usual.

While ``SPARE`` starts at zero or above it never falls below zero, so the bits
sent never pass the frame and the packer drops nothing. You must therefore
give every frame at least

``64 * FRAME_WORDS - 64 >= FRAME_MBS * (3 + 8 * (32 + E))``

which is 291 bits a macroblock with the default code table (``E = 4``). A
smaller frame starts with ``SPARE`` below zero. Its blocks then end early
until the reserve that each DC codeword releases brings ``SPARE`` back to
zero, and the packer's drop rule and ``OVERRUN`` remain the last resort.

The guarantee holds only for a code table that keeps the rule of the section
Bitstream, ``N`` at most 18 for the DC entries. A DC entry with a longer code
can make a DC codeword longer than 32 bits (``N = 20`` and ``S = 13`` give 33).
Such a codeword is sent with every bit after its 32nd as 0 (see Bitstream) but
keeps its length, so it takes ``SPARE`` one or more bits below where the table
above leaves it. A frame at its minimum size can then overrun, and the
packer's drop rule and ``OVERRUN`` apply as for a smaller frame.

When blocks end early
~~~~~~~~~~~~~~~~~~~~~

A block ends early wherever the bits sent so far, the next AC codeword and
the reserve of everything still to come would together pass the end of the
frame. The reserve counts 291 bits for each macroblock to come (with
``E = 4``), whatever its content, while a flat macroblock may take far fewer.
Blocks can therefore end early in a frame whose content would fit, where busy
macroblocks come first and flat ones follow, in frames of up to about twice
the minimum size. Above that the reserve is never reached by content that
fits. For example, a frame of 16 macroblocks and 110 words has 6,976 bits
after its header and starts with ``SPARE`` at 2,320. Its first four
macroblocks each hold eight blocks of a 6-bit DC codeword, fifteen 8-bit AC
codewords and an end of block (1,043 bits a macroblock), and its last twelve
are flat at 83 bits each. The whole content takes 5,168 bits, yet ``SPARE``
is 64 after the third macroblock, so the fourth keeps only 272 of its 960 AC
bits, all eight of its blocks end early, and the frame ends with 2,496 bits
of padding.

The rate controller's budgets aim at 15/16 of the bits left, so with camera
content the reserve is seldom reached. At a last-window margin of 1/16 the
reference model's 40 test pictures fill 0.953 of their frames on average,
and 19 of their 12,800 blocks end early, in 3 of the 40 frames (run record
Margin of the last window, Results). The sticky ``SHORTENED`` status bit is
set when a block of any frame ends early, so that software can tell a frame
that lost levels to the guarantee.

The rule applies to fixed-scale frames as well, whose macroblocks all keep
the fixed scale. A frame closed early by a new frame start (Framing, rule 1)
holds back the reserve of the macroblocks that never arrive, and those bits
become padding. Fill samples and discarded beats (rules 4 and 5) change no
macroblock count, so they do not touch the reserve. A decoder sees an
ordinary frame. A block that ended early decodes with zero levels after its
last sent AC codeword, and nothing in the stream marks it.

End of block and table writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coder keeps its own copy of entry 207 (code and length) and sends every
end of block from that copy, those that replace a left-out codeword and the
ordinary ones alike. ``E`` is the copy's length when the frame's header
passes the coder, which is before the frame's first output word. A
``CTABLE`` write to entry 207 updates the copy in the same cycle as the
table, and a core reset that meets the write leaves both old. A core reset
does not clear the copy, just as it does not clear the table.

The code and quantizer tables must be written only while the channel is
drained, with ``ENABLE`` low and the last frame out. A change of any entry
while a frame is coded would mix two tables in one frame, and a change of
entry 207 would also break the reserve. The core therefore refuses a table
access with an AHB ERROR, and leaves the table and the copy unchanged,
unless ``IDLE`` is set (see the VENC interface, Where requests meet).
``IDLE`` falls in the cycle after a frame's first beat is taken and rises
only after the frame's last word has left the FIFO. A table write that meets
the first beat of a frame completes within three cycles, long before the
frame's first codeword, so every codeword of a frame, its ends of block
included, comes from one table.

Range of the spare bits
~~~~~~~~~~~~~~~~~~~~~~~

``FRAME_MBS`` is at most 65,535, ``FRAME_WORDS`` at least 2 and at most
16,777,215, and ``E`` at most 27. ``SPARE`` is largest at the frame's bits
after the header, 1,073,741,696, because the reserve and the bits sent are
never negative. It is smallest at the start of a frame of 2 words, 65,535
macroblocks and ``E = 27``, at 64 - 65,535 * 475 = -31,129,061, and a table
that keeps the rule of the section Bitstream never takes it lower. ``SPARE``
thus needs 31 bits in two's complement, and the coder keeps it in 33 bits, so
it never wraps. The frame's reserve is at most 65,535 * (259 + 8 * 31) =
33,226,245 for any 5-bit length field, which fits the coder's 25 bits.

Timing
~~~~~~

Leaving codewords out changes no timing. The run-level coder reads and codes
every group of a block that ended early, and the variable-length coder takes
each of its transfers in the same cycle as without the guarantee, with the
left-out codewords as zero-length slots. The end of block of a block that
ended early is sent in the transfer that carries the block's last event, its
ordinary end of block or its AC event at position 63, which is the cycle in
which that codeword would have been sent without the guarantee. The last
codeword of each window, ``CODED`` and the window turnaround (see Throughput
and turnaround) therefore keep their timing whatever the guarantee leaves
out. The frame's reserve is multiplied out while the transfers behind the
frame's header wait, which holds the coder's input for a fixed 12 cycles.

Framing
-------

The pixel input counts beats within a macroblock and macroblocks within a
frame. ``pix_tlast`` and ``pix_tuser`` are checked against the count, and any
mismatch sets the sticky ``FRAMING`` status bit. Rule 3 sets ``FRAMING``, and
rule 2 does not. The rules are applied in this order:

1. A beat with ``pix_tuser`` starts a new frame. Inside a macroblock such a
   beat is taken at once. At a macroblock boundary of an open frame it is
   taken once a window half is free. If a macroblock is in progress, it is
   first completed with fill samples, and the frame in progress, if it has
   fewer than ``FRAME_MBS`` macroblocks, is closed early. The beat then
   becomes beat 0 of macroblock 0 of the new frame, and the frame settings
   are taken.
2. After a core reset, beats are discarded until one carries ``pix_tuser``.
3. After a frame's last macroblock, a beat without ``pix_tuser`` starts the
   next frame all the same.
4. ``pix_tlast`` on beat ``b`` below 255 ends the macroblock early. Beats
   ``b + 1`` to 255 are filled.
5. Where beat 255 lacks ``pix_tlast``, the macroblock still ends there, and
   following beats are discarded up to and including the next one with
   ``pix_tlast``, unless rule 1 applies first.

A fill sample is 512, which is zero after the level shift. While the pixel
input fills, ``pix_tready`` is low. A closed frame is coded as usual and then
padded to ``FRAME_WORDS``, so the output stays aligned to whole frames.

While ``ENABLE`` is low, the pixel input does not start a frame, so
``pix_tready`` stays low at a frame boundary and the channel drains. A frame
in progress is completed.

Throughput and turnaround
-------------------------

The first pass takes one beat a cycle, 256 cycles a macroblock. Beat 0 of a
macroblock is accepted only when the window half that will hold it is free,
so ``pix_tready`` also falls when the second pass falls behind. From release
1.4 such a hold inside a frame sets ``INPUT_HELD`` (see Output FIFO and
status), and so does a hold while the pixel input fills a macroblock other
than the frame's last.

The second pass reads four coefficients a cycle, a block in sixteen cycles,
and emits up to two codewords a cycle. The run-level coder carries events
across group boundaries, so a block costs about half its codeword count in
cycles. The window turnaround is the time from the later of the last codeword
of window ``n`` and the analyzer's last record of window ``n + 1`` to the
first quantized coefficient of window ``n + 1``. It is at most 40 cycles.
Blocks that end early do not move the last codeword (Frame size, Timing).

In the power virus every level is nonzero, so a block has 64 codewords and no
end of block, and a macroblock 513. Its rate is derived in the section
Power-virus rate.

Power-virus rate
----------------

The run-level coder sends two events a cycle and pairs them across group,
block and macroblock boundaries, and the code-table lookups and the packer,
which takes at most 64 bits a cycle, keep that pace. A power-virus macroblock
of 513 codewords therefore costs 256.5 cycles, and a window of 16 macroblocks
4,104 cycles, with no bubble at a block boundary. The window after next cannot
start its first pass until the window is freed, so two windows take the sum
of three terms:

.. table:: Power-virus cycles for two windows

   =====================================================  ======
   Term                                                   Cycles
   =====================================================  ======
   Half freed to its next window complete: 4,096 beats
   and the first pass's latency                           4,179
   Window complete to the first quantized coefficient     9
   First quantized coefficient to the last window read    4,116
   Two windows                                            8,304
   =====================================================  ======

That is 259.5 cycles a macroblock. 1080p50 needs 115 MHz / (8,160 x 50) =
281.9 cycles a macroblock, so the power virus keeps real time, and the
testbench fails above 281. With ordinary content the second pass takes about
145 cycles a macroblock and the first pass sets the rate, exactly 256 cycles.
This holds for frames of two or more macroblocks. A frame of one macroblock
can take a few cycles more.

Output FIFO and status
----------------------

The output FIFO keeps the packer's words in its two SRAMs and sends them on
``bs_*`` through a short read pipeline and a skid buffer, so that
``bs_tdata`` comes from a register. Beside the words it keeps the slot of
each frame's last word, a frame mark, from which it sends ``bs_tlast``. It
holds the packer back while it is full, of words or of frame marks, or while
``bist_hold`` is high. The VENC interface (Registers) gives both limits.

The register bank on ``clk`` holds the settings and the status. Each sticky
status bit is set in every cycle in which its unit's registered event is
high, and a write of 1 clears it only in a cycle without that event. The
pixel input raises the event of ``FRAMING``, the variable-length coder that of
``SHORTENED``, and the packer that of ``OVERRUN``. The FIFO raises the
frame-sent event, which counts ``FRAME_COUNT``, and the event of
``FIFO_FULL``. The pixel input also raises the event of ``INPUT_HELD``. Both
bits came as late changes in releases 1.3 and 1.4 and are part of the RTL
from release 2.0.

``FIFO_FULL`` reports that the bitstream DMA held the channel back. Its event
is a held cycle, in which the packer offers a word and the FIFO refuses it
because it is full of words or of frame marks, with ``bist_hold`` low.
``pk_ready`` alone does not carry it, since it also falls for ``bist_hold``.
The FIFO stands at the east end of the core and the bank in the middle, so
the FIFO registers the event in a flop (``st_fifo_full``) beside its
frame-sent flop (``st_frame_sent``). The bank takes it as it takes that one,
as the set of the sticky bit and as a term of its clock gate's request, and
the bit is set one cycle after the held cycle (VENC interface, Where requests
meet). The FIFO's own request needs no new term, because the FIFO still holds
words in the cycle after a held cycle, so its gate passes the edge that
clears the flop.

On the read side the bit is one more leg in the logic cone of bit 4 of the
bank's answer register (``hx_rdata[4]``), which already carries
``FIXED_SCALE`` bit 0 of ``CTRL`` and bit 4 of the counts and table words.
The crossing to the AHB slave is unchanged.

``INPUT_HELD`` reports that the channel held the frame-store reader back
inside a frame. A DMA stall does so once the pipeline has stopped behind the
FIFO, and so does content that codes slower than one macroblock per 256
cycles, such as the power virus at 259.1 in ``+test=virus``. Its event is a
cycle in which ``pix_tvalid`` is high, ``pix_tuser`` and ``pix_tready`` low
while a frame is open, no new frame's first beat is held, and ``bist_hold`` is
low. A frame is
open from its first beat until the first beat of its last macroblock is
taken, or until a new frame closes it, so a frame of one macroblock is never
open. Inside a macroblock ``pix_tready`` falls only while the pixel input
fills the macroblock or holds a new frame's first beat. In a frame's last
macroblock a fill comes only after the frame's last beat, so an open frame
without a held beat covers exactly the holds after a frame's first beat is
taken and before its last. A beat with ``pix_tuser`` is a new frame's first
beat, and AXI4-Stream keeps it stable while the beat waits. The event thus
takes the wait for window credit between two macroblocks of a frame and the
fill of any macroblock but the frame's last after an early ``pix_tlast``
(Framing, rule 4). It leaves out the wait at a frame boundary, for ``ENABLE``,
for window credit or for the fill of the last macroblock of the frame before,
the wait of a new frame's first beat inside an open frame, for a free window
half or behind a fill, and the cycles in which such a beat is held under rule
1, while the old macroblock is filled and the old frame closed.

The pixel input registers the event in a flop (``st_input_held``) on the
ungated ``clk``, which takes the event's condition in every cycle, and the
bank takes it as it takes the other status events, as the set of the sticky
bit and as a term of its clock gate's request. The bit is set one cycle after
the held cycle. The pixel input requests its clock only while it takes or
moves a beat, so its gate stays shut through a hold at a macroblock boundary.
The flop is placed on an ungated leaf for that reason, and because the path
from ``pix_tvalid`` into the pixel gate's enable has no setup slack for
another term in the 1080p60 grade. The flop has no reset. A core reset clears
the framing state at its first edge, so the flop holds 0 from the second edge
on, long before the reset ends. On the read side the bit is one more leg of bit 5 of
the bank's answer register, which already carries ``FIXED_SCALE`` bit 1 of
``CTRL``.

Clocks and resets
-----------------

.. table:: Clocks

   ========  =========  =========  ======================================
   Clock     Frequency  Period     Domain
   ========  =========  =========  ======================================
   ``clk``   115 MHz    8.695 ns   Every unit but the AHB slave
   ``hclk``  75 MHz     13.333 ns  AHB slave and its side of the crossing
   ========  =========  =========  ======================================

The channel comes in two grades from one RTL, in one outline and with the
same ports, modes, budgets in nanoseconds and taps. The 1080p60 grade, level
``venc_p60``, runs ``clk`` at 135 MHz in ``func`` and ``bist``. Everything
else in this specification holds for both.

.. table:: Grades

   ============  ============  ===============  ==========================================
   Grade         Level         ``clk``          Real time at
   ============  ============  ===============  ==========================================
   1080p50       ``venc``      115 MHz, 8.695   281.9 cycles a macroblock (8,160 x 50 a
                               ns               second)
   1080p60       ``venc_p60``  135 MHz, 7.407   275.7 cycles a macroblock (8,160 x 60 a
                               ns               second), 125.3 MHz at the sustained rate
   ============  ============  ===============  ==========================================

The power virus takes 259.5 cycles a macroblock in either grade, so both keep
real time. In the 1080p60 grade an SRAM read has 7.407 ns less 0.30 ns of
uncertainty and 5% derate, about 6.75 ns, before the SRAM clock lead is added,
against the 512-word macros' 6.4 to 6.7 ns at the slow corner.

The two clocks are asynchronous. Each active-low reset is synchronized into
its own domain by two flops and then used as a synchronous reset. Every unit
of the core has its own clock gate. Its enable is the unit's own request ORed
with the synchronized core reset, the synchronized ``bist_mode`` and
``STRESS``, so that a reset and the BIST reach every flop.

``rst_n`` must stay low for at least 8 cycles of ``hclk`` (107 ns), and
``hresetn`` for at least 8 cycles of ``hclk``. This covers the synchronizer,
the clock-gate latch and one round trip of the crossing handshake, so that no
request or acknowledge stays high across a reset of the other side.

A core reset alone returns the core to its reset state. The settings return
to their reset values, the pixel and bitstream ports take no transfer
(``pix_tready`` and ``bs_tvalid`` low), and a frame in progress is lost. The
quantizer and code tables keep their contents. An AHB access that needs the
core gets an ERROR response while the core is in reset.

A fabric reset alone returns the AHB slave to its reset state. The core codes
on with its own settings. The synchronized reset acts until the third
``hclk`` edge after ``hresetn`` rises, while a master may start at the first,
so the slave parks a transfer that it takes at the first or second edge, with
``ahb_readyout`` low, and decides it as a new transfer when its reset ends. The crossing payload registers are not reset and
hold their value until the other side has seen the request or acknowledge
fall, so a fabric reset in mid-access cannot change a setting.

The exact behaviour at the ports around each reset is given in the interface
description (VENC interface, Resets).

Clock gating
~~~~~~~~~~~~

Each gate is a latch clock gate (``sg13g2_slgcp_1``) whose latch is open
while ``clk`` is low, so the gate passes a rising edge of ``clk`` exactly when
its enable was high in the cycle before that edge. The enable is the unit's
own request ORed with the common opening, which is the synchronized core
reset, ``bist_hold`` or ``STRESS``. ``bist_hold`` rises with the synchronized
``bist_mode`` and falls once ``BIST_EN`` has been low for a cycle. ``scan_en``
drives the test enable of every gate, so that scan shift clocks every flop.

Every gate of both grades takes ``scan_en`` alone at its test enable. Release
1.4's 1080p60 metal-only ECO was the one exception (release note, Release
1.4).

A unit is idle when it has no work in flight and nothing is offered to it.
Once the common opening is low and the unit has gone idle, its gate passes at
most the number of edges given below, counted from the edge after which the
unit is idle, and then stays closed until the unit gets work again. Where the
opening ends after the unit went idle, the count runs from the last edge of
the opening, and the larger of the two counts applies. A count of 0 means that
the request falls in the cycle in which the unit goes idle, so the latch
blocks the next edge. Each count comes from the request terms that outlast
the idle state.

.. table:: Edges that a gate passes once its unit is idle

   =====================  ==========================================  =====  =======  ========================================
   Unit                   Idle when                                   After  After    Request terms that outlast idle
                                                                      idle   opening
   =====================  ==========================================  =====  =======  ========================================
   Pixel input            It reports idle, takes no beat and          0      0        None
                          ``pix_tready`` needs no change
   DCT                    It reports idle and no sample pair arrives  0      0        None
   Analyzer               No coefficient pair and no quantizer-table  4      0        Its pipeline: two stages after every
                          write arrive                                                pair, and two more that write the
                                                                                      record after a macroblock's last pair
   Coefficient window     It reports idle and no macroblock start,    0      1        The SRAM enables, which follow
                          frame close, coefficient pair, record,                      ``STRESS`` one cycle late
                          window take, window done or read request
                          arrives
   Rate controller        It reports idle, no window is offered and   0      0        None
                          no coded count arrives
   Quantizer              It reports idle and no scale and no table   0      1        The table SRAM enable, which follows
                          access arrive                                               ``STRESS`` one cycle late
   Run-level coder        It reports idle and no group is offered     0      0        None
   Variable-length coder  It reports idle and no event and no table   0      1        The code-table SRAM enables, which
                          access arrive                                               follow ``STRESS`` one cycle late
   Packer                 It reports idle and no codeword is offered  0      0        None
   Output FIFO            It reports idle and no word is offered      0      1        The read enable, which follows
                                                                                      ``STRESS`` one cycle late
   Register bank          The crossing's request and acknowledge are  0      1        ``core_in_reset``, which falls one
                          low and no table access or status event                     edge after the core reset ends
                          is pending
   Memory BIST            The synchronized ``bist_mode`` is low       0      1        ``hold_last`` and ``hold_settled``,
                                                                                      one edge after ``bist_hold`` falls
   =====================  ==========================================  =====  =======  ========================================

The units that report idle are the nine whose ``idle`` outputs make up the
``IDLE`` status bit. Every other term of their requests is work in flight or
an input that offers work, and the request terms that follow a read, a write
or a table access are covered by the unit's own idle state until they fall.
A change of ``ENABLE`` or of the window's credit while the pixel input waits
at a macroblock boundary reaches ``pix_tready`` at the next edge, and the unit
counts as busy in that cycle. ``bist_hold`` is still high in the first cycle
after the synchronized ``bist_mode`` falls, so the BIST always goes idle inside
the opening, and only its count after the opening applies.

No gate is kept open while its unit is idle in the ``func`` mode. The common
opening and the test enable keep every gate open on purpose. The core reset
does so because a synchronous reset needs clock edges, and ``bist`` mode
because the BIST and the ``DOUT`` registers of every SRAM must capture.
``STRESS`` does so for the power virus (see Power virus), and scan shift so
that every chain shifts.

``make gating-check`` binds a probe (``tests/gating_probe.sv``) into the
channel and runs ``+test=sustained`` and ``+test=ahb`` with
``+quiet_cycles=100``, which holds every input quiet for 100 cycles after the
power-up reset and after the sustained run's last frame. The probe counts the
edges that each gate passes in every idle period of both runs and fails a
count above the table. At the end of each quiet period every unit must be
idle. The register run sets and clears ``STRESS`` while the channel is idle,
which reaches the count after the opening of the four units whose SRAM
enables follow ``STRESS``, and the register bank's comes from every core
reset. ``make gating-check-negative`` runs the sustained run on three copies
of the RTL, with the quantizer gate's test enable, the window's request or the
quantizer's request held at 1, and each must fail.

``GATING_RUNS`` names the runs of the check, each with its number of quiet
periods (``sustained:2 ahb:1``). With all eleven runs of the testbench
(``smoke:1 sustained:2 virus:1 backpressure:1 ahb:1 reset:1 rate:1 framing:1
bist:1 corners:1 testmode:1``), every gate closed within its counts, and every
count of the table was reached except the BIST's. That one is not reached
because every BIST run of the testbench ends under ``STRESS`` or a core reset.

The register bank's request also takes the ``FIFO_FULL`` and ``INPUT_HELD``
events. The check's own runs hold ``bs_tready`` high and never hold a beat
back inside a frame, so it adds ``+test=fifo_full`` and ``+test=input_held``
with one quiet period each, and the probe counts the bank as busy while
either event is pending, as it does for the other status events. The
``INPUT_HELD`` flop runs on the ungated clock, so a held beat is no work for
the pixel input's gate, whose request and idle condition are those of release
1.2. The probe judges only gates that stay open, so a lost request term is
caught by the run itself. Without the bank's ``FIFO_FULL`` term the first
read of ``STATUS`` in a stall returns 0.

Modes
-----

.. table:: Modes

   =========  =====================================  ==============================================
   Mode       Clocks                                 Held by case analysis
   =========  =====================================  ==============================================
   ``func``   ``clk`` of the grade, ``hclk`` 13.333   ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
   ``shift``  both 40 ns from the tester             ``test_mode`` 1, ``scan_en`` 1
   ``bist``   ``clk`` of the grade, ``hclk`` 13.333   ``bist_mode`` 1, ``test_mode`` 0, ``scan_en`` 0
   =========  =====================================  ==============================================

``bist_mode`` is synchronized into ``clk``. One sequencer drives the clock
gates, the functional SRAM enables and ``BIST_EN`` from that copy, so every
SRAM sees its functional enable forced low at least one cycle before and after
its ``BIST_EN`` changes. After a BIST run you must reset the core and reload
both tables.

Memory BIST
-----------

In ``bist`` mode a rising edge of the synchronized ``bist_start`` runs a March
C- test (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) on all
thirteen SRAMs at once through their BIST ports, with a solid and then a
checkerboard background. ``bist_done`` rises when every SRAM has finished and
``bist_fail`` is set on any mismatch. Both hold until the next start. A run
ends with the reads of the checkerboard background, so it leaves every SRAM
holding that background, in which each bit differs from the bits beside it in
its word and from the same bit of the next word. Until you load them again,
the tables read as alternating words 0x55555555 and 0xAAAAAAAA.

Scan
----

Every flop is replaced by ``sg13g2_sdfrbpq_1`` after synthesis and stitched
into eight balanced chains by location. A lockup latch sits wherever a chain
passes from ``hclk`` flops to ``clk`` flops. ``scan_out`` is gated by
``scan_en``.

Memories
--------

.. table:: SRAM macros

   ================  ===================================  =====  ===============  ==========
   Use               Macro                                Count  Size (um)        Area (mm2)
   ================  ===================================  =====  ===============  ==========
   Window half A, B  ``RM_IHPSG13_1P_512x64_c2_bm_bist``  8      784.48 x 191.34  1.201
   Quantizer table   ``RM_IHPSG13_1P_256x32_c2_bm_bist``  1      416.64 x 118.78  0.049
   Code tables       ``RM_IHPSG13_1P_256x32_c2_bm_bist``  2      416.64 x 118.78  0.099
   Output FIFO       ``RM_IHPSG13_2P_512x32_c2_bm_bist``  2      685.49 x 219.77  0.301
   Total                                                  13                      1.651
   ================  ===================================  =====  ===============  ==========

A window half holds 16 macroblocks of 512 coefficients, 8,192 coefficients in
4 x 512 words of four. Each block is spread over the four SRAMs of its half so
that the four positions of a zigzag group lie in four different SRAMs and the
two coefficients written in one cycle never share one. Byte masks write single
coefficients. The FIFO SRAMs hold bits 63 to 32 and 31 to 0 of each word;
port A writes and port B reads.

Every SRAM sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1,
passes the BIST ports through and holds the register that takes ``DOUT``.
That register is placed at the macro's pin edge and is shared by the datapath
and the BIST, and all multiplexing follows it. Every SRAM input is driven
from a flop. The wrappers assert the datasheet rules in simulation: no
functional access one cycle before and after a ``BIST_EN`` change, and never
one address on both FIFO ports in a cycle in which either port writes.

At the slow corner the 512-word macros give ``DOUT`` 6.4 to 6.7 ns after the
clock and the 256-word ones 5.1 to 5.3 ns, against a period of 8.695 ns less
0.30 ns of uncertainty and 5% derate, about 7.96 ns. The inputs need 1.05 ns
of hold on ``DIN`` and ``BM`` and 0.85 ns on ``ADDR``, against a flop's
clock-to-output of about 0.33 ns. The SRAM clock pins are therefore clocked
0.8 to 1.3 ns before the mean arrival at the registers. This covers the hold
time without delay cells and gives the read path the same time back. The
register skew limit of 0.6 ns applies to the registers of each clock, and the
SRAM clock pins are held to that early window instead.

Registers and arithmetic of the units
-------------------------------------

From release 2.0 five units hold fewer registers or adders than in release
1.4. Every port has the same value in every cycle of every testbench run as
with release 1.4's RTL, at 8.695 ns and at 7.407 ns, so the function, the
throughput and every latency seen at the ports are unchanged.

The analyzer keeps one bank of sixteen activity records, one for each slot of
a window, each bit held by a kit multiplexer. The rate controller reads a
window's records within 80 cycles after it takes the window. The next
window's first record is written at least a macroblock after the take,
because that window fills the half that the second pass frees only after the
take, so no record is overwritten before it is read. ``SUM_ACT`` and
``SUM_EST[t]`` stay one set for each half.

The rate controller reads ``SUM_ACT`` and ``SUM_EST[t]`` of the half that it
holds through the analyzer's read port, which it also uses for the records,
and keeps no copy of them. The analyzer writes the sums of a half only while
that half fills, and never while the rate controller holds it. The budget
``B`` is taken from the product ``W`` directly, which holds from the end of
its multiplication until the next window's budget starts. ``n * ACT(m)`` is
formed one bit of ``n`` a cycle, five cycles a macroblock, by a shift and an
addition. Inside the channel only the scale handshake of a window's second
macroblock moves, by three cycles, and the quantizer takes every scale in the
same cycle as before.

The window's data and lane flops serve the SRAM of the same number in both
halves, since the two always take the same value. Each of these flops drives
one SRAM of the north row and one of the south row across the band, and only
the address flops stay one for each SRAM at its pin edge. A coefficient lies
in -4095 to 4095, so the pair stage and the data flops keep 13 bits, which
are sign-extended to the 16-bit field at the SRAM pins, and the stored word
is unchanged. The pair stage keeps the block address once for both lanes.

The quantizer takes the table address of each factor read, ``32 s + 16 c +
g``, from the marks that follow the read to its returned word, since they
carry the same scale, class and group.

Each DCT pass forms its seven constant products from shared terms, five
additions for the butterfly sum and seven for the difference, at most four
additions deep. The equivalence checker proves the DCT equal to release
1.4's from reset.

.. table:: Constant products of each DCT pass, each term one addition

   ==========  ============================================  =================================
   Operand     Terms                                         Products
   ==========  ============================================  =================================
   Sum         3 = 1 + 2, 49 = 1 + 16 x 3, 53 = 49 + 4,      1448 = 8 x 181, 1892 = 4 x 473,
               181 = 53 + 128, 473 = 49 + 8 x 53             784 = 16 x 49
   Difference  3 = 1 + 2, 17 = 1 + 16, 25 = 1 + 8 x 3,       2009, 1703, 1138 = 2 x 569,
               167 = 64 x 3 - 25, 569 = 25 + 32 x 17,        400 = 16 x 25
               1703 = 167 + 512 x 3, 2009 = 128 x 17 - 167
   ==========  ============================================  =================================

Planned size
------------

The table gives the standard cells of the first synthesis of release 2.0's
RTL before and after these changes, against release 1.4's RTL (release 1.2's
sources with the late changes of releases 1.3 and 1.4). Each unit is
synthesized with the hierarchy kept across the unit borders at the slow
corner and 8.695 ns, and the flat synthesis has the settings of the layout's.

.. table:: Standard cells by unit, 1080p50 grade

   ===============================  =======  =======  =======  =======  =======  =======
   Unit                             Release  Area     Merged   Area     Release  Area
                                    1.4      (um2)    RTL      (um2)    2.0      (um2)
                                    cells             cells             cells
   ===============================  =======  =======  =======  =======  =======  =======
   DCT                              14,046   255,714  13,874   253,980  13,681   252,092
   Analyzer                         4,212    87,242   4,197    87,117   3,505    66,636
   Coefficient window               1,818    38,064   1,823    38,039   1,644    32,144
   Rate controller                  5,374    67,290   5,406    67,437   4,914    60,345
   Quantizer                        4,109    64,749   4,125    64,683   4,146    64,424
   Run-level coder                  3,051    39,998   3,044    40,241   3,031    40,084
   Variable-length coder            5,236    81,408   5,243    81,625   5,236    81,543
   Packer                           2,559    30,362   2,571    30,487   2,600    30,742
   Output FIFO                      2,061    37,444   2,057    37,506   2,058    37,532
   Pixel input                      461      8,933    463      8,962    470      9,014
   Register bank                    694      12,007   687      11,954   690      12,043
   Host interface                   405      8,450    406      8,494    404      8,499
   Memory BIST                      1,506    24,245   1,481    23,995   1,473    23,982
   SRAM wrappers                    977      35,134   977      35,134   993      35,250
   Top, clock gates, synchronizers  656      6,685    664      6,545    729      7,135
   All units                        47,165   797,724  47,018   796,197  45,574   761,465
   Flat synthesis                   46,843   795,292  46,694   793,753  45,194   758,612
   Flat synthesis, 1080p60          47,143   796,907  47,217   797,999  45,966   764,781
   ===============================  =======  =======  =======  =======  =======  =======

The flat synthesis of release 2.0 holds 8,057 registers against 8,532, and
4.4% less standard-cell area than before the changes. Unit areas move by up
to about 1,000 um2 between runs as synthesis rebalances the paths, which is
as much as the quantizer's and the DCT's savings. At the layout's ratio of
placed to synthesized area in release 1.4 (1.2705, Area study for a smaller
outline, Summary), the 1080p50 grade places about 964,000 um2 of standard
cells before the flow's own savings, against 1,012,767 um2 in release 1.4.

Floorplan
---------

The core is a wide rectangle with the data flowing from west to east. Window
half A is a row of four 512x64 SRAMs along the north edge and half B a row of
four along the south edge, each flipped so that its pins face the center. The
SRAMs fill Metal1 to Metal4 and Metal5 runs east to west, so no signal can
cross a macro row. Each row is therefore split into two pairs by a channel of
about 120 um at mid-width. The AHB pins and ``hclk`` enter the north channel,
and ``clk``, ``rst_n`` and the scan and BIST pins enter the south channel,
which also puts the clock root at the middle of the core. The pixel pins are on
the west edge and the bitstream pins on the east edge.

The band between the rows holds the logic in data-flow order: pixel input and
DCT at the west end, the analyzer and the window write port behind them, the
rate controller and the register bank in the middle, then the quantizer,
coders and packer, and the output FIFO at the east end. The five band SRAMs
stand on two sides of the band with their pins facing its center line, never
in front of a window row's pin edge. The two FIFO SRAMs stand side by side
along the south side at the east end, ``u_sram_fifo_hi`` nearest the
bitstream pins, and the quantizer table and both code tables form one abutted
group along the north side, over the FIFOs. A column of the band thus holds at
most one FIFO and one table, so the FIFOs no longer set the band's height as
they did when they stood in one column (releases 1.0 to 1.4). Every window
SRAM keeps a placement keep-out of 15 um along its pin edge and every band
SRAM one of 30 um, for its ``DOUT`` registers and input flops. The band
macros' corners are where global routing runs closest to capacity, so they
keep the wider keep-out.

.. table:: Macro places of release 2.0, lower-left corner in um

   ==========================  ===================================  ===========  ============
   Macros                      x                                    y            Pins face
   ==========================  ===================================  ===========  ============
   North window row (half A)   9.60, 799.68, 1,704.80, 2,494.88     908.64       south
   South window row (half B)   9.60, 799.68, 1,704.80, 2,494.88     11.34        north
   ``u_sram_qt``, ``ct0``,     1,804.80, 2,227.04, 2,649.28         709.86       south
   ``ct1``
   ``u_sram_fifo_lo``,         1,708.38, 2,493.87                   282.68       north
   ``u_sram_fifo_hi``
   ==========================  ===================================  ===========  ============

.. table:: Sizes of release 2.0's core

   =========================================================  ===========================
   Item                                                       Value
   =========================================================  ===========================
   Row of four 512x64 SRAMs and the channel                   4 x 784.48 + 120 = 3,258 um
   Die                                                        3,288.96 x 1,111.32 um,
                                                              3,655,087 um2
   Core (288 rows)                                            3,269.76 x 1,088.64 um
   Band between the window pin edges                          706.0 um
   Least gap between the keep-outs of facing band macros      147.4 um
   Placeable area (core less macros and keep-outs)            1,712,968 um2
   Standard-cell area at 56%                                  0.96 mm2
   =========================================================  ===========================

The outline is fixed at release 2.0's RTL freeze. The 1080p50 layout places
968,529 um2 of standard cells with the spares, 52,588 um2 less than release
1.4's, and 56.1% of the placeable area without them. The 1080p60 layout places
970,787 um2 (56.2% without the spares), so one outline holds both. The cells by kind and by unit, against
release 1.4's, are in the generated area tables (Standard-cell area of level
venc2) and in the run record Release 2.0: first layout of both grades (Area
against release 1.4).

The die is 53 um lower than release 1.4's (3,288.96 x 1,164.24 um), which the
area recovery of the RTL and the flow and the two-sided band give back. The
width, the window rows, the channels, the pins' order and the x of the north
and south pins and of the power taps are those of release 1.4. The west and
east pins keep their order over the shorter edge.

Utilization is the standard-cell area, with scan, tree and repair cells and
without fill, decap and spare cells, over the core area less the macros and
their keep-outs. It must be 55 to 57% on the routed database, with the spare
cells at most 0.5 points beside it. One outline serves both grades and holds
the larger grade's cells.

No cell rows stand within 29 um of the core's north and south edges, under the
TopMetal1 edge buses (see Power grid and IR drop), because the other rail does
not reach the cell rails there. These strips are keep-outs and count as such
in the utilization.

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and
TopMetal2 belongs to the chip.

Power grid and IR drop
----------------------

Metal5 stripes cross the SRAMs' Metal4 supply pins, and TopMetal1 straps run
above them. Each rail is fed through exactly five taps on TopMetal1, where the
chip's TopMetal2 straps drop their vias. ``VDD`` has three taps on the north
edge, at one sixth, one half and five sixths of the width, and two on the
south edge, at one third and two thirds. ``VSS`` has the mirror arrangement.
These ten points are the only power sources in the IR analysis.

A TopMetal1 bus of ``VDD`` along the north edge, and one of ``VSS`` along the
south edge, spreads each tap's current over its third of the width. The bus
reaches from the die edge to 24 um inside the core, 35.34 um in all. TopMetal1
wider than 30 um needs slits (the PDK's rule Slt.c.TM1), so each bus is drawn
as two parallel parts with a 3 um slot between them, 10 um inside the core
edge. The outer part is 21.34 um wide and holds the taps, 5 um inside the core
edge. The inner part is 11 um wide. The rail's own TopMetal1 straps cross the
slot every 45.41 um and join the two parts. The other rail's straps stop 5 um
short of the bus, except the two that carry its taps at one third and two
thirds of the width, which pass through 5 um gaps in both parts.

.. table:: TopMetal1 of the edge supply, measured inward from the die edge

   ==============================  =================  ===========
   Shape                           Extent (um)        Width (um)
   ==============================  =================  ===========
   Outer part of the bus           0 to 21.34         21.34
   Slot                            21.34 to 24.34     3
   Inner part of the bus           24.34 to 35.34     11
   Tap pin, a 6 um square          13.34 to 19.34     6
   End of the other rail's straps  40.34              6 (strap)
   ==============================  =================  ===========

The static drop must stay within 2% of the supply, 24 mV, per rail at every
instance at 1.2 times the power-virus power. The drop is linear in the
current, so at the power-virus power itself the limit is 2% / 1.2 = 1.66% of
the 1.2 V typical supply, 19.9 mV. The chip's straps up to the taps belong to
the chip's own budget. The integration notes give each tap's current.

Power virus
-----------

The ``STRESS`` bit opens every clock gate and turns every idle SRAM cycle into
a read, so that every SRAM is accessed in every cycle. A FIFO read caused by
``STRESS`` uses an address away from the write pointer. The power-virus run
(``+test=virus``) loads both tables in full and codes three noise-only frames
of 32 macroblocks at scale index 0 with ``STRESS`` set, so that every level is
nonzero and the codes are the longest. ``FRAME_WORDS`` is the largest frame's
coded words plus 16, so nothing is dropped. A frame of two windows is one
whole period of the steady state, in which the second pass sets the pace (see
Power-virus rate), and three such frames keep the run at about 37,900 cycles,
under the limit of 50,000.

The power-virus power is the average over a window of that run. The window
opens at the rising edge of ``clk`` that takes the first beat of the second
frame and closes at the edge that takes the first beat of the third frame. The
run prints the two edges as ``FIGURE virus_from_ns`` and ``FIGURE
virus_to_ns``. The table load (515 host writes, about 8,400 cycles), the first
frame, in which the pipeline fills, and the third frame lie outside it. Before
the window opens, the first pass has already waited once for a free window
half, so the window starts in the steady state. Inside it, the second frame's
pixels arrive, and the second pass codes the last window of the first frame
and the first window of the second. At its end, the third frame's pixels are
still arriving, so no unit has fallen idle.

The testbench checks the window at the ports, and it fails the run where a
condition is not met. It cannot see the SRAMs, the clock gates or the units'
own requests, because it does not reach inside the design. A probe bound into
the SRAM wrappers, the clock gates and the top level (``tests/virus_probe.sv``)
checks those in a separate run of the same testbench, ``make virus-activity``.
The same run with ``STRESS`` cleared halfway through the window must fail, and
``make virus-activity-negative`` shows that it does.

.. table:: Power-virus window, measured by ``+test=virus`` and ``make virus-activity`` on the RTL

   =====================  ===========================================  =====================================
   Condition              Required in the window                       Measured
   =====================  ===========================================  =====================================
   Extent                 At most 8,304 cycles, the rate derivation's  Cycles 16,827 to 25,117 (8,290),
                          figure for two windows                       146,323.2 to 218,413.1 ns
   Pixel input            A beat offered in every cycle, all 8,192     98 cycles refused, 8 and 90 at the
                          beats of the frame taken, and a beat         two windows' first beats
                          refused only at a window's first beat
   Bitstream              ``bs_tready`` high, a word at least every    5,977 words, longest gap 51 cycles
                          64 cycles                                    at the frame boundary
   Settings               ``CTRL`` reads ``STRESS`` set, ``STATUS``    As required
                          not ``IDLE``
   SRAM enables           Every SRAM accessed in every cycle           13 of 13 in every cycle
   FIFO write port        At least 72.0% of the cycles                 72.1%
   Clock gates            Every enable high in every cycle             12 of 12 in every cycle
   =====================  ===========================================  =====================================

The FIFO's write port writes only when the packer completes a word, so its
share follows the coded bits, 5,977 words in 8,290 cycles. Its read port
reads in every cycle, so every FIFO SRAM is still accessed in every cycle.

Every unit's own clock request, which is ORed with ``STRESS`` into its gate
enable, shows whether the unit works. The register bank answers only the
host, and the BIST works only in ``bist`` mode, so both stand idle with their
clocks running.

.. table:: Unit requests in the power-virus window (``make virus-activity``)

   =====================  ========  ========
   Unit                   Required  Measured
   =====================  ========  ========
   Pixel input            98.5%     98.9%
   DCT                    99.5%     99.8%
   Analyzer               98.5%     98.9%
   Coefficient window     100%      100%
   Rate controller        92.5%     92.9%
   Quantizer              100%      100%
   Run-level coder        99.0%     99.1%
   Variable-length coder  100%      100%
   Packer                 99.0%     99.4%
   Output FIFO            100%      100%
   Register bank          None      0.1%
   Memory BIST            None      0%
   =====================  ========  ========

Verification
------------

The reference model (``model/venc_model.py``) follows this specification and
writes the testbench's cases with ``tests/gen_cases.py``. The self-checking
testbench ``venc_tb`` compares every output word and ``bs_tlast`` with the
model's stream and the status bits at the end of each case.

.. table:: Testbench runs

   ========================  ==============================================================
   Run                       What it checks
   ========================  ==============================================================
   ``+test=smoke``           One frame of 20 macroblocks at a fixed scale, with DC, escape and
                             end-of-block codewords in one macroblock
   ``+test=sustained``       128 macroblocks at full rate with rate control, prints
                             ``FIGURE cycles_per_mb`` (at most 256)
   ``+test=virus``           The power virus, prints ``FIGURE virus_cycles_per_mb`` (at most 281)
                             and the window's ``virus_from_ns`` and ``virus_to_ns``, checks the
                             window at the ports (see Power virus), under 50,000 cycles
   ``+test=backpressure``    Random gaps on ``pix_tvalid`` and ``bs_tready`` over two frames, with
                             a full FIFO that stalls the input
   ``+test=ahb``             Registers, tables, ERROR responses, writes whose data is inverted
                             in the wait states, the first cycle after each reset
   ``+test=reset``           Each reset alone and both together at the minimum length, in
                             mid-traffic, in each hclk cycle after the release and in each cycle
                             of a crossing (see the table below)
   ``+test=rate``            Constant frame size, a partial last window, fixed-scale frames
                             below the guarantee's minimum size that overrun, taken after a
                             change of settings during the first frame, a rate-controlled
                             frame whose last window is underestimated by more than a quarter,
                             which arrives complete with blocks ended early, and a frame of
                             264,192 words and 8,100 macroblocks that the next frame closes after
                             56. Every word of its four windows and its padding is checked,
                             ``LEFT`` stays above 2^24 in each window, and the three full
                             windows still set base scale 2. Then frames
                             of a flat macroblock and one of activity 2^k (k from 0 to 17),
                             whose scales must move off the base, and a frame whose copied
                             factors are all 0 and whose budget passes the estimate by 40 bits,
                             so a copied factor bit stuck at 1 raises the base scale
   ``+test=framing``         Every framing rule
   ``+test=bist``            BIST mode entered 8,192 cycles into a frame of 32 macroblocks at
                             full rate, then a core reset and the smoke case coded again. Memory
                             BIST entered from traffic with ``STRESS`` set, a run stopped by
                             clearing ``bist_mode``, and the checkerboard that a whole run
                             leaves in both tables
   ``+test=corners``         One-macroblock frames, an exact activity threshold, a frame below
                             the guarantee's minimum size filled exactly before its last
                             codewords, which the packer then drops, and the largest activity:
                             a window of 16 macroblocks of the block pattern of the largest
                             ``ACT`` (``SUM_ACT`` 3,960,576), then a last window in which that
                             macroblock lies just above its +1 threshold, so a lost top bit of
                             ``ACT`` or ``SUM_ACT`` changes the stream. Then a window in each
                             half with seven equal macroblocks whose ``16 * ACT`` passes
                             ``2 * SUM_ACT`` by 4, so that a lost bit of any of their 14
                             activity records changes a scale. Last, a frame closed early at a
                             window boundary, whose empty last window goes to the half that
                             the frame before used for one macroblock, and a frame started at
                             a new fixed scale while the previous frame's window still waits
                             for the rate controller, and an input held before the last row of
                             a frame and then ended, which the DCT must still finish
   ``+test=testmode``        The reset pins acting directly while ``test_mode`` is high
   ``+test=fifo_full``       From release 1.3, in the testbench patch. Holds ``bs_tready``
                             low with long frames and with frames of 2 words, reads and
                             clears ``FIFO_FULL``, and sets it again in the clearing cycle.
                             Enters BIST from traffic with ``bs_tready`` high and expects the
                             bit clear, and reads every register with bit 4 set and clear
   ``+test=input_held``      From release 1.4, in the second testbench patch. Holds the input
                             inside a frame behind a DMA stall with the pixel input otherwise
                             idle, reads and clears ``INPUT_HELD`` in the hold, withdraws and
                             offers the beat again, and enters BIST in the hold. Checks that
                             the waits at a frame boundary, for ``ENABLE`` and for window
                             credit, the fill of a frame's last macroblock, a new frame
                             inside a frame's first macroblock, a BIST entry from traffic, a
                             new frame's first beat that waits in an open frame for a free
                             window half or behind a fill, and a beat without ``pix_tuser``
                             behind the fill of a frame's last macroblock leave the bit clear, and that fills of a frame's first
                             macroblock after an early ``pix_tlast`` set it with nothing else
                             waking the register bank.
                             Keeps the bit over ``hresetn``, clears it with ``rst_n``, reads
                             every register with bit 5 set and clear, and sets it again in
                             the clearing cycle
   ``+then=input_held``      From release 1.4, with ``+test=fifo_full``. After that test the
                             testbench resets both domains as at power-up and runs
                             ``+test=input_held`` in the same simulation. ``+then`` takes any
                             test but ``reset`` and ``ahb``, which need their own power-up
                             reset
   ``+case=rate_edge``       From release 2.1, as ``+test=framing +then=rate +case=rate_edge``.
                             After the framing test the rate test plays this case alone: two
                             rate-controlled frames that open with the same 16 macroblocks
                             (estimate 17,097 bits). The first window's budget equals the
                             estimate in the first frame (base scale 3, met with equality) and
                             is one bit short of it in the second (base scale 4), so a budget
                             one bit off changes a scale
   ========================  ==============================================================

The sign-off command's bench takes at most twelve runs, so each level lists
``+test=fifo_full +then=input_held`` as its twelfth run, which covers both
status bits and keeps every earlier run. The first part runs the same cycles
as ``+test=fifo_full`` alone. In the same way the framing run is listed as
``+test=framing +then=rate +case=rate_edge``. With ``+case`` the rate test plays
that case alone, so the first test of such a run must not read ``+case``
(``rate`` and ``backpressure`` do).

Every reset pulse of the testbench is exactly the minimum length of 8 ``hclk``
cycles. The power-up reset starts at time 0, so in the netlist simulations of
sign-off, which run every testbench run from three random start states and
from all ones on the synthesized and the final netlist, it clears a random
state. The RTL runs of the testbench start from zeros.

.. table:: Reset cases and the runs that cover them

   ==========================  =======================  =======================  =======================
   Case                        ``rst_n`` alone          ``hresetn`` alone        Both together
   ==========================  =======================  =======================  =======================
   From a random start state   ``+test=reset``,         ``+test=ahb``,           Power-up of every
                               power-up, after          power-up, after          other run
                               ``hresetn`` alone        ``rst_n`` alone
   In mid-traffic, with an     ``+test=reset``          ``+test=reset``          ``+test=reset``
   access waiting
   Access in each ``hclk``     ``+test=reset``,         ``+test=reset``,         ``+test=reset``,
   cycle after the release     cycles 1 to 9            cycles 1 to 9            cycles 1 to 9
   In each cycle of a          ``+test=reset``, 12      ``+test=reset``, 12      ``+test=reset``, 12
   crossing                    offsets, register and    offsets, register and    offsets, register and
                               table write              table write              table write
   First cycle after, with     ``+test=ahb``            ``+test=ahb``            ``+test=reset``
   the settings afterwards
   ==========================  =======================  =======================  =======================

The sweep after the release makes one reset pulse for each cycle and each of
three release times within the ``hclk`` period, with a write and a read. It
expects ERROR before the slave has seen the core run after ``rst_n`` rises (3
``clk`` edges and then 3 ``hclk`` edges, taken from the simulated edges), and
an ordinary answer with wait states otherwise, also at the first and second
``hclk`` edge after ``hresetn`` rises. The reset run then releases ``hresetn``
after pulses of 8, 9 and 10 cycles and starts a write of ``FRAME_WORDS`` and
a read of ``ID`` at once, so that they are sampled at edge 1 or 2, and
expects both served. The RTL answers ERROR up to edge 3 or 4 after ``rst_n`` and serves from
edge 4 or 5, depending on where the ``clk`` edges fall.

Each case folder under ``tests/cases`` holds ``$readmemh`` files whose first
value is a count: ``setup.hex`` and ``mid.hex`` (AHB writes as address and data,
before the stream and after its first beat), ``pixels.hex`` (each beat with
``pix_tuser`` in bit 33 and ``pix_tlast`` in bit 32), ``expect.hex`` (each
word with ``bs_tlast`` in bit 64) and the optional ``hold.hex`` (beats at which
the input pauses). ``info.hex`` holds the frame, macroblock and window counts,
the first frame's size and the expected status bits.

The frame-size guarantee adds the boundary cases below. Each runs with the
default code table (``E = 4``) unless it says otherwise, and the testbench
compares its output with the reference model as in every run. The model
reports, for every AC decision of the guarantee, the margin ``room - n``,
where ``room`` is ``SPARE`` below position 63 and ``SPARE + E`` at it, so a
case that needs a margin of 0 or -1 is found by stepping ``FRAME_WORDS``
and the content's seed in the model.

.. table:: Boundary cases of the frame-size guarantee

   ===========================  ===============================================  ============================================
   Case (run)                   Content and settings                             Expected outcome
   ===========================  ===============================================  ============================================
   Spare bits 0 at the start    64 macroblocks of camera content at fixed        The frame arrives complete at 292 words,
   (``+test=corners``)          scale 0, ``FRAME_MBS`` 64, ``FRAME_WORDS`` 292   the packer drops nothing, ``OVERRUN``
                                (``SPARE`` starts at 0)                          stays clear and ``SHORTENED`` is set
   Spare bits -1 at the start   11 macroblocks of camera content at fixed        ``SPARE`` is back at 0 or above after the
   (``+test=corners``)          scale 0, ``FRAME_MBS`` 11, ``FRAME_WORDS`` 51    first DC codeword, so the frame arrives
                                (``SPARE`` starts at -1, one bit below the       complete and ``OVERRUN`` stays clear
                                minimum)
   AC codeword at the margin    One macroblock of noise at fixed scale 0,        The codeword of margin 0 is sent, the one
   (``+test=corners``)          ``FRAME_MBS`` 1, with ``FRAME_WORDS`` and seed   of margin -1 is left out and ends its
                                chosen so that an AC codeword below position     block, and the block's end of block follows
                                63 meets margin 0, and in a second frame -1
   Position 63 at the margin    One macroblock of noise at fixed scale 0 with    The codeword of margin 0 is sent with no
   (``+test=corners``)          nonzero level 63, ``FRAME_MBS`` 1, with          end of block. At margin -1 it is left out
                                ``FRAME_WORDS`` and seed chosen so that the      and the end of block is sent in its place,
                                codeword at position 63 meets margin 0           with ``SPARE`` unchanged
                                (``n = SPARE + E``), and in a second frame -1
   Entry 207 written while      A ``CTABLE`` write of entry 207 with ``N = 12``  ERROR, entry 207 and the coder's copy keep
   coding (``+test=rate``)      after the first output word of a busy frame      their value, and the frame matches the
                                at ``FRAME_MBS`` 64, ``FRAME_WORDS`` 292         model coded with the old entry
   Frame below the minimum      The ``+test=rate`` frames at a quarter of the    Blocks end early from the first, the packer
   (``+test=rate``)             minimum size                                     drops codewords, ``OVERRUN`` and
                                                                                 ``SHORTENED`` are set, and the frame ends on
                                                                                 its last word
   Limits of the spare bits     Entry 207 with ``N = 27``, ``FRAME_MBS``         ``SPARE`` starts at -31,129,061. Every AC
   (``+test=corners``)          65,535, ``FRAME_WORDS`` 2, one macroblock of     codeword is left out, the frame is 2 words
                                camera content at fixed scale 0, then the next   long, and ``OVERRUN``, ``SHORTENED`` and
                                frame's first beat, which closes the frame       ``FRAMING`` are set. A counter that wraps
                                early                                            sends AC codewords and fails the comparison.
   ===========================  ===============================================  ============================================

The 40-cycle turnaround is asserted in the RTL in every run while coding
runs. The check rests from the rise of ``bist_hold`` until the next core
reset, since BIST mode stops coding. ``make
virus-activity`` checks the power-virus window inside the channel (see Power
virus), and ``make gating-check`` the closing of every clock gate (see Clock
gating). The netlist checks
are ``make xprop-sim`` (no control output unknown after reset, started with
every clock gate closed) and ``make scan-sim`` (a pattern shifted through all
eight chains).

Late changes and spare cells
----------------------------

Releases 1.0 to 1.2 were frozen layouts, and the two status bits that came
later were made on them without a new layout: ``FIFO_FULL`` in release 1.3 as
an ECO on the routed database, and ``INPUT_HELD`` in release 1.4 as a
metal-only change on spare cells (release note, Releases 1.3 and 1.4). Each
release builds from its own commit (``make release``). Release 2.0 has both
bits in its RTL (see Output FIFO and status), so its layout is a new one from
the RTL, and its spare cells are part of the base layout, so that a later
change can be made with the metal and via masks alone.

Spare groups
~~~~~~~~~~~~

Every group holds the same 17 cells, 55.2 um of row and 208.7 um2 in all. The
diodes are there because a metal-only change cannot add one, and the buffers
of drive 4 repeat a long ECO wire.

.. table:: Cells of a spare group

   ==============  ====================  =====  =====================================
   Cell            Master                Count  Role in the name
   ==============  ====================  =====  =====================================
   Scan flop       ``sg13g2_sdfrbpq_1``  1      ``flop``
   2-input mux     ``sg13g2_mux2_1``     1      ``mux``
   Buffer          ``sg13g2_buf_4``      2      ``buf0``, ``buf1``
   XOR2            ``sg13g2_xor2_1``     1      ``xor``
   AOI21           ``sg13g2_a21oi_1``    1      ``aoi``
   OAI21           ``sg13g2_o21ai_1``    1      ``oai``
   NAND2           ``sg13g2_nand2_1``    2      ``nand0``, ``nand1``
   NOR2            ``sg13g2_nor2_1``     2      ``nor0``, ``nor1``
   Inverter        ``sg13g2_inv_1``      2      ``inv0``, ``inv1``
   Antenna diode   ``sg13g2_antennanp``  2      ``diode0``, ``diode1``
   Tie-low         ``sg13g2_tielo``      1      ``tielo``
   Tie-high        ``sg13g2_tiehi``      1      ``tiehi``
   ==============  ====================  =====  =====================================

A cell of group ``gNN`` is named ``spare_gNN_`` and its role. Every input of
the group is on its tie-low net ``spare_gNN_lo``, except the flop's
``RESET_B``, which is on the tie-high net ``spare_gNN_hi``, and every output
is open. An unused spare is therefore no clock sink and no chain flop, and it
draws no switching power.

Spare stage
~~~~~~~~~~~

The route step places the spare groups after the clock trees and before
global routing (``flow/spares.tcl``), so that the router wires their tie nets
with every other net and fill comes after. Each group has a site. Nine sites
stand in a 3 x 3 grid at a pitch of 100 um around the median place of each of
three units where status and control changes fall, and 12 more over the rest
of the band between the window rows. A site on a macro or keep-out moves to
its nearest edge. Both grades have 40 groups, 680 cells.

.. table:: Group sites

   ======================  ==============================================
   Sites                   Centre
   ======================  ==============================================
   Pixel input             ``u_pixel_in`` cells without sample registers
   Register bank           ``u_regs`` and ``u_ahb`` cells
   Packer and output FIFO  ``u_packer`` and ``u_out_fifo`` cells
   Band                    Grid over the rest of the band
   ======================  ==============================================

A group is legalized alone, with two free sites on either side of each cell,
while every other cell stands still, and takes the first of 17 anchors round
its site where it spans at most 50 um. The cells are then fixed and held
``dont_touch`` with their nets. Until detailed routing ends, the outputs of
each group share one net, so that the router keeps a way open to each output,
and ``flow/post_route.tcl`` takes those nets out again and fails if one stayed
open. ``make check-spare-reach`` then routes a trial net per group on Metal1
to Metal4 with every routed net held, and fails unless it reaches every
output.

The stage writes the map of the spares, one line per cell with its instance,
master, place in um, orientation and group, and the group outlines. The
routed floorplan check reads the map (``SPARE_MAP``) and keeps the utilization
band on the function's cells, with the spares beside it at no more than 0.5
points. It also requires each group to hold the 17 cells above, every spare to
be tied and every spare flop to be outside the chains. The map is part of the
hand-off (``venc_spares.txt``).

Tie cells
~~~~~~~~~

Each tie cell drives at most 16 pins (``TIE_GROUP_SIZE``). The tie nets are
held from the placement's repair on, so that no repair step gives an SRAM pin
a tie of its own, and they are regrouped by the loads' final places after
detailed placement. The scan stages keep their ties in groups of 8. The
placement check fails on a tie net with more pins than the group size or one
that is not held.

Four-SRAM window derivative
---------------------------

A derivative of the channel holds the coefficient window in four
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` instead of eight 512x64, so it has nine
SRAMs and a smaller outline. It comes from the same RTL and codes exactly as
the base channel does, cycle for cycle at every port. This section gives what
the derivative changes, and everything else in this specification holds for
it as written for the base channel.

Configuration
~~~~~~~~~~~~~

The define ``VENC_WINDOW_1024`` selects the four-SRAM window. The level's
design description gives it to synthesis and simulation, and the testbench
overrides no parameter. Without the define the RTL is the channel.

.. table:: Levels of the channel

   ================  ==================  ===============  =======
   Level             Window              ``clk``          Grade
   ================  ==================  ===============  =======
   ``venc2``         Eight 512x64        115 MHz, 8.695   1080p50
                                         ns
   ``venc2_p60``     Eight 512x64        135 MHz, 7.407   1080p60
                                         ns
   ``venc2_w4``      Four 1024x64        115 MHz, 8.695   1080p50
                                         ns
   ``venc2_w4_p60``  Four 1024x64        135 MHz, 7.407   1080p60
                                         ns
   ================  ==================  ===============  =======

The top module, ports, clocks, modes, port prefixes and pin order are those
of the base channel.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: SRAM macros of the derivative

   ================  ====================================  =====  ===============  ==========
   Use               Macro                                 Count  Size (um)        Area (mm2)
   ================  ====================================  =====  ===============  ==========
   Window half A, B  ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  4      784.48 x 336.46  1.056
   Quantizer table   ``RM_IHPSG13_1P_256x32_c2_bm_bist``   1      416.64 x 118.78  0.049
   Code tables       ``RM_IHPSG13_1P_256x32_c2_bm_bist``   2      416.64 x 118.78  0.099
   Output FIFO       ``RM_IHPSG13_2P_512x32_c2_bm_bist``   2      685.49 x 219.77  0.301
   Total                                                   9                       1.506
   ================  ====================================  =====  ===============  ==========

A window half holds its 16 macroblocks of 512 coefficients in two banks of
1,024 words of four coefficients. ``u_sram_win_a0`` and ``u_sram_win_a1`` are
banks 0 and 1 of half A, and ``u_sram_win_b0`` and ``u_sram_win_b1`` those of
half B.

Position ``z`` of a block (group ``g = z[5:2]``, place ``i = z[1:0]``) lies in
bank ``i[1]`` of its half, except in groups 9 and 12, where it lies in bank
``i[1] XOR i[0]``. In the bank it takes word ``{slot, block, g[3:1]}`` and
lane ``{g[0], p}``, where ``p`` is ``i[0]``, or ``i[1]`` in groups 9 and 12.
Each group thus holds two positions in one word of each bank, and two groups
share a word.

.. table:: Banks and lanes of the four positions of each group

   ==================  ===================  ===================
   Groups              Banks of i = 0 to 3  Lanes of i = 0 to 3
   ==================  ===================  ===================
   Even groups but 12  0, 0, 1, 1           0, 1, 0, 1
   Odd groups but 9    0, 0, 1, 1           2, 3, 2, 3
   9                   0, 1, 1, 0           2, 2, 3, 3
   12                  0, 1, 1, 0           0, 0, 1, 1
   ==================  ===================  ===================

The DCT writes ``F[v][u]`` and ``F[v+4][u]`` in one cycle, and the two must
fall in different banks. The plain rule, bank ``i[1]`` in every group, puts 4
of a block's 32 pairs into one bank, so groups 9 and 12 split their positions
across the banks. ``make bank-plan`` simulates the window with its wrappers
and requires every pair in two banks, a block in 64 places and every group in
one word of each bank. ``make bank-plan-negative`` shows it refusing the plain
rule.

.. table:: Window accesses per cycle at full rate

   ======================  ======================================  ======================================
   Access                  Base channel                            Derivative
   ======================  ======================================  ======================================
   Write, half filled      2 of its 4 SRAMs, one lane each         Both banks, one lane each
   Read, half coded        All 4 SRAMs, one lane each              Both banks, two lanes each
   Word address            ``{slot, block, z[5:4]}``, 9 bits       ``{slot, block, g[3:1]}``, 10 bits
   Window SRAMs accessed   6 of 8                                  4 of 4
   ======================  ======================================  ======================================

Byte masks write single coefficients as in the base channel. A read carries
the half, ``g[0]`` and a flag for groups 9 and 12 down the three-cycle select
pipeline, and the multiplexer after the ``DOUT`` registers picks two lanes of
each bank of the coded half. Read latency, the pair stage, the turnaround and
the throughput are unchanged, and the power virus still accesses every SRAM in
every cycle and opens every clock gate.

Every window SRAM has input flops of its own (address, data, lanes and
enables) at its pin edge. The two halves stand 1.6 mm apart in one row, so
the data and lane flops that the base channel shares between the halves (see
Registers and arithmetic of the units) would have to drive both across that
distance. The wrapper of the window SRAMs, ``venc_sram_sp1024x64``, works as
the other wrappers do (see Memories) and passes the 10-bit ``A_BIST_ADDR``
through.

BIST of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The memory BIST runs the same March C- with both backgrounds on all nine
SRAMs, on three engines that start together. Engine 0 runs the window SRAMs
with 10-bit addresses up to word 1,023, engine 1 the quantizer and code
tables, and engine 2 the FIFO SRAMs up to word 511. In the base channel the
window and the FIFO, both 512 words deep, share engine 0. An engine takes 20
cycles a word, so the window sets the length of the run. ``bist_done`` rises
20,488 ``clk`` cycles after ``bist_start`` as the testbench counts them,
against 10,248 in the base channel. ``make bist-check`` follows the March
word by word at every SRAM's BIST pins and requires ``bist_done`` at exactly
that cycle.

SRAM clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1024-word macro gives ``DOUT`` 7.17 to 7.58 ns after its clock at the slow
corner, 0.86 ns later than the 512-word macro, and its inputs have the same
setup and hold. By the Liberty figures the read keeps about 0.9 ns at 8.695 ns
with the base channel's lead, so ``venc2_w4`` clocks every SRAM 0.8 to 1.3 ns
before the mean arrival at the registers. At 7.407 ns the same lead would
leave the read about 0.15 ns short. In ``venc2_w4_p60`` the four window SRAMs
therefore lead the register clock by 1.25 to 1.6 ns at the slow corner, which
their inputs' setup slack pays for, and every other SRAM keeps 0.8 to 1.3 ns.
The lead is made by delaying the register tree, so the insertion delay rises
with it and must stay within 3.0 ns. ``make clock-report`` checks each SRAM
against its own window.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four window SRAMs stand in one row along the north edge at the base
channel's window x, pins south, with a channel of 120.64 um between the pairs
for the AHB pins and ``hclk``. The five band macros stand along the south
edge, pins north. The quantizer table and both code tables form one abutted
group that ends at the channel's west side, and the two FIFO SRAMs stand side
by side at the east end, ``u_sram_fifo_hi`` nearest the bitstream pins. The
south edge between the tables and the FIFOs, x 1,584.16 to 1,902.78 um, is
left open for ``clk``, the resets, scan and BIST. Every window SRAM keeps a
placement keep-out of 15 um along its pin edge and every band macro one of
30 um.

.. table:: Macro places of the derivative, lower-left corner in um

   ==========================  ===================================  ===========  ============
   Macros                      x                                    y            Pins face
   ==========================  ===================================  ===========  ============
   ``u_sram_win_a0``, ``a1``,  9.60, 799.68, 1,704.80, 2,494.88     684.14       south
   ``b0``, ``b1``
   ``u_sram_qt``, ``ct0``,     323.04, 745.28, 1,167.52             11.34        north
   ``ct1``
   ``u_sram_fifo_lo``,         1,902.78, 2,593.87                   11.34        north
   ``u_sram_fifo_hi``
   ==========================  ===================================  ===========  ============

On the south edge the tables take no band area, which gives an outline three
rows lower than the base channel's table place over the FIFOs (run record
Floorplan trial of the four-SRAM window derivative, Choice of the table
place). The placer then puts the DCT in the band east of the opening and the
quantizer, both coders and the register bank west of it.

At 56% the core height is ``(A / 0.56 + T) / 3,269.76 um``, rounded up to
whole rows of 3.78 um, with ``A`` the standard-cell area to place and ``T``
the core area that macros, keep-outs and edge strips take. The 1080p60 grade's
916,428 um2 in its placement trial (run *trial2-w4-A-p60*) give 266.9 rows, so
the outline is 267 rows and serves both grades.

.. table:: Sizes of the derivative's core

   =========================================================  ===========================
   Item                                                       Value
   =========================================================  ===========================
   Row of four 1024x64 SRAMs and the channel                  4 x 784.48 + 120.64 =
                                                              3,258.56 um
   Die                                                        3,288.96 x 1,031.94 um,
                                                              3,394,009 um2
   Core (267 rows)                                            3,269.76 x 1,009.26 um, from
                                                              (9.60, 11.34)
   Band from the south core edge to the window pin edge       672.80 um
   Core that macros, keep-outs and edge strips take (``T``)   1,662,409 um2
   Placeable area (core less ``T``)                           1,637,629 um2
   Standard-cell area at 56%                                  0.92 mm2
   =========================================================  ===========================

The die is 261,078 um2 (7.1%) smaller than the base channel's and keeps its
width. Utilization is defined as for the base channel and must be 55 to 57%
on the routed database, with the spare cells at most 0.5 points beside it.
Forty spare groups would take 0.51 points of the smaller placeable area, so
the band sites of the spare stage stand in seven columns instead of eight.

The north and south pins keep the base channel's x, the north ones on the new
top edge. The west and east pins keep their order, and each takes the same
share of the band above the south macros (y 236.11 to 679.14 um) that it had
of release 1.4's band between its window rows, on the Metal3 tracks and at
least two tracks apart.

.. table:: Pins of the derivative

   ====================================  ======  ======  ====  ========================
   Interface                             Edge    Layer   Pins  Position (um)
   ====================================  ======  ======  ====  ========================
   Pixel input                           west    Metal3  36    y 236.46 to 679.14
   Bitstream output                      east    Metal3  67    y 296.52 to 594.72
   AHB-Lite, ``hclk``, ``hresetn``       north   Metal2  88    x 1,589.28 to 1,699.68
   ``clk``, ``rst_n``, scan and BIST     south   Metal2  24    x 1,589.28 to 1,699.68
   ====================================  ======  ======  ====  ========================

The taps keep the base channel's x, and the north ones stand 5 um inside the
new top edge of the core. The TopMetal1 edge buses, the grid and the edge
strips are those of the base channel.

.. table:: Power taps of the derivative, centres in um

   ====  =====  ==========================  ========
   Rail  Edge   x                           y
   ====  =====  ==========================  ========
   VDD   north  554.56, 1,644.48, 2,734.40  1,015.60
   VDD   south  1,099.52, 2,189.44          16.34
   VSS   south  554.56, 1,644.48, 2,734.40  16.34
   VSS   north  1,120.14, 2,209.99          1,015.60
   ====  =====  ==========================  ========

Size of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The table gives the standard cells of the derivative's first synthesis
against release 2.0's, grouped by unit in the same way as in Planned size, at
the slow corner and 8.695 ns (run record Cells by unit of the four-SRAM window
derivative). The flat rows count the SRAM macros among the cells, 13 in
release 2.0 and 9 in the derivative.

.. table:: Standard cells by unit, release 2.0 and the derivative, 1080p50

   ===============================  =======  =======  ==========  =======
   Unit                             Release  Area     Derivative  Area
                                    2.0      (um2)    cells       (um2)
                                    cells
   ===============================  =======  =======  ==========  =======
   DCT                              13,681   252,092  13,817      253,086
   Analyzer                         3,505    66,636   3,484       66,581
   Coefficient window               1,644    32,144   1,275       26,909
   Rate controller                  4,914    60,345   4,949       60,612
   Quantizer                        4,146    64,424   4,136       64,605
   Run-level coder                  3,031    40,084   3,161       41,011
   Variable-length coder            5,236    81,543   5,229       81,535
   Packer                           2,600    30,742   2,636       30,903
   Output FIFO                      2,058    37,532   2,066       37,744
   Pixel input                      470      9,014    461         8,998
   Register bank                    690      12,043   691         12,078
   Host interface                   404      8,499    408         8,650
   Memory BIST                      1,473    23,982   1,283       20,486
   SRAM wrappers                    993      35,250   629         21,925
   Top, clock gates, synchronizers  729      7,135    656         6,795
   All units                        45,574   761,465  44,881      741,921
   Flat synthesis                   45,194   758,612  44,654      740,208
   Flat synthesis, 1080p60          45,966   764,781  44,987      741,205
   ===============================  =======  =======  ==========  =======

The derivative holds 7,718 registers against 8,057. It drops 256 ``DOUT``
registers in the window wrappers, 45 registers in the window and 38 in the
memory BIST, and those three units give 22,056 um2. The other units keep
their registers and move by up to about 1,000 um2, as between any two
syntheses. The flat standard-cell area is 2.4% smaller at 8.695 ns and 3.1%
smaller at 7.407 ns.

Layout area of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables compare the standard cells of the derivative's released layouts
with release 2.0's, by kind and by unit, as ``make area-breakdown`` writes
them for each level (runs *release-2.0*, *release-2.0-p60*, *release-2.1-w4*
and *release-2.1-w4-p60*). Fill is left out, and the spare cells are counted.

.. table:: Standard-cell area of the layouts by kind, um2 (release runs of releases 2.0 and 2.1, ``make area-breakdown``)

   ==================================  =============  =============  ==========  =============  =============  ==========
   Kind                                     2.0, p50     Derivative      Change       2.0, p60     Derivative      Change
   ==================================  =============  =============  ==========  =============  =============  ==========
   Scan flops                                511,652        490,124     -21,528        511,652        490,124     -21,528
   Clock gates                                   370            370          +0            370            370          +0
   Lockup latches                                 29             58         +29             58             58          +0
   Scan-out gates                                 73             73          +0             73             73          +0
   Logic at its synthesized size             332,084        334,405      +2,321        345,754        337,166      -8,588
   Tie cells                                   4,122          3,854        -268          4,122          3,854        -268
   Clock-tree buffers and inverters           28,628         25,705      -2,923         24,505         20,573      -3,932
   Hold buffers                                6,109          1,660      -4,449            918            270        -648
   Other repair buffers                       54,655         48,321      -6,334         56,709         48,902      -7,807
   Logic rebuilt by repair                     5,227          1,589      -3,638          1,214          3,825      +2,611
   Resizing of synthesized cells                 816            940        +124            682              0        -682
   Spare cells                                 8,346          7,512        -834          8,346          7,512        -834
   Antenna diodes                             16,417         10,326      -6,091         16,384         10,315      -6,069
   Total                                     968,529        924,936     -43,593        970,787        922,869     -47,918
   ==================================  =============  =============  ==========  =============  =============  ==========

.. table:: Standard-cell area of the layouts by unit, um2 (the same runs)

   ============================================  =============  =============  ==========  =============  =============  ==========
   Unit                                               2.0, p50     Derivative      Change       2.0, p60     Derivative      Change
   ============================================  =============  =============  ==========  =============  =============  ==========
   Pixel input                                          13,251         12,997        -254         13,158         13,307        +149
   DCT                                                 303,041        304,482      +1,441        307,454        306,797        -657
   Analyzer                                             81,167         81,575        +408         81,093         81,360        +267
   Coefficient window                                  104,553         65,531     -39,022        102,434         64,301     -38,133
   Rate controller                                      68,009         68,691        +682         68,954         69,034         +80
   Quantizer                                            82,494         82,229        -265         82,038         81,140        -898
   Run-level coder                                      46,583         47,033        +450         46,469         46,748        +279
   Variable-length coder                               108,011        105,743      -2,268        107,777        105,852      -1,925
   Packer                                               34,466         34,592        +126         34,149         34,192         +43
   Output FIFO                                          57,317         58,132        +815         57,400         56,798        -602
   Register bank                                        15,384         15,491        +107         15,373         15,451         +78
   AHB slave                                            11,864         11,988        +124         11,904         11,926         +22
   Memory BIST                                          30,415         25,625      -4,790         30,564         25,189      -5,375
   Clock roots, resets and mode synchronizers            2,415          2,079        -336          2,221          1,921        -300
   Scan chains                                             933            953         +20          1,236            989        -247
   Shared by several units                                 279            285          +6            218            352        +134
   Spare groups                                          8,346          7,512        -834          8,346          7,512        -834
   Total                                               968,529        924,936     -43,593        970,787        922,869     -47,918
   ============================================  =============  =============  ==========  =============  =============  ==========

The layouts shrink by 43,593 um2 (4.5%) in the 1080p50 grade and 47,918 um2
(4.9%) in the 1080p60 grade. The window gives 39,022 um2 of it (its ``DOUT``
registers, input flops and SRAM pin diodes), and the memory BIST 4,790 um2.
The rest is repair: the single row puts the FIFOs and tables along the south
edge, where release 2.0's band between the tables and the FIFOs was crowded,
so fewer repair and hold buffers are needed. Each grade holds the function's
cells at 56.0% and 55.9% of the placeable area, with the spare cells 0.46
points beside.

Verification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-trace-w4`` runs every testbench run of the derivative at 8.695 and
7.407 ns against the base configuration of the same sources and requires every
port and every unit boundary but the window's SRAM side to be equal in every
cycle. The BIST run is compared cycle by cycle up to the synchronized
``bist_start``, and from there ``bist_done`` must rise at the cycle given
above with ``bist_fail`` equal. From the first cycle of ``bist_hold`` to the
end of the next core reset only the ports are compared, because the shared
``DOUT`` registers then hold March data that differ with the depth, and the
reset after the BIST meets ``hclk`` at another phase. ``make
port-trace-w4-negative`` shows the comparison refusing a copy whose window
March stops at word 511. The run record Port trace of the four-SRAM window
against release 2.0 gives the cycles left out in each run.
