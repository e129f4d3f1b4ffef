First synthesis and the choice of TRIAL_SCALES
==============================================

The whole design was synthesized flat at the slow corner with every register
kept (``tools/synth.tcl``), before the outline was set.

The first synthesis, at ``TRIAL_SCALES = 2``, gave 58,616 cells, almost twice
the plan's estimate of 31,000. Three causes stood out: the DCT's transpose
buffer built every held bit from two gates, the analyzer kept an estimate
record of every macroblock that the rate controller never reads, and the
analyzer's registers were wider than their values. The hold of each stored
bit became one kit multiplexer, the unused records were removed, and the
registers were narrowed to the ranges that the specification gives. That
brought the design to 49,497 cells at ``TRIAL_SCALES = 2``.

``TRIAL_SCALES = 1`` is nearest to the estimate, at 45,500 cells. The
reference model compared the three settings on 40 test pictures of 40
macroblocks at 900 bits per macroblock:

.. table:: Rate control against TRIAL_SCALES (model, pictures of seeds 20 to 59)

   ==============================  =======  =======  =======
   Figure                          1        2        3
   ==============================  =======  =======  =======
   Mean window estimate error      7.4%     5.1%     5.4%
   Frames that overran             3 of 40  0 of 40  3 of 40
   ==============================  =======  =======  =======

With one trial scale the last window was underestimated by 7 to 9%, more than
the 1/16 margin. The last window's margin was therefore raised to 1/4 in the
specification. No frame of the 40 then overran, at a mean fill of 0.903 of the
frame, and ``TRIAL_SCALES = 1`` was chosen.

.. table:: Cells by unit, TRIAL_SCALES = 1, each unit synthesized on its own

   ==================  ======  =========  ===========
   Unit                Cells   Registers  Area (um2)
   ==================  ======  =========  ===========
   ``venc_dct``        13,832  2,687      253,162
   ``venc_analyzer``    5,244  1,122      102,237
   ``venc_rate_ctrl``   4,968    450       63,431
   ``venc_quant``       4,481    690       69,179
   ``venc_vlc``         3,697    695       61,321
   ``venc_window``      2,944    547       47,124
   ``venc_rlc``         2,587    305       35,654
   ``venc_packer``      2,236    181       27,089
   ``venc_out_fifo``    2,096    492       37,596
   ``venc_bist``        1,442    257       23,651
   ``venc_regs``          681    144       11,760
   ``venc_pixel_in``      603    125       10,308
   ``venc_ahb``           310    128        8,573
   Whole ``venc``      45,500  8,467      780,096
   ==================  ======  =========  ===========

The whole design has fewer cells than the sum of its units, since flat
synthesis removes logic whose outputs nothing reads. Against the plan's
estimate lines, the design has 8,467 flops (8,000 planned), two shared tie
cells before layout (about 2,100 after layout groups them by location, 1,000
planned) and about 37,000 logic cells (21,000 planned). The clock tree comes
with the layout. The excess is the DCT, whose transpose buffer alone holds
1,792 bits, and the rate controller's exact arithmetic.
