Worst paths of the closure layout
=================================

``make worst-paths`` read the final DEF of the closure run (run ``closure-1``,
commit ``ab25490``) with sign-off's own parasitics of that run and the
``func`` constraints, and listed the five worst setup paths at the slow corner
and the five worst hold paths at the fast corner, one path for each endpoint.
The largest step is the cell arc or wire that adds the most delay to the data
path.

Setup, slow corner
------------------

.. table::

   ==========  ==========================================  =============================================  =============  ============  ==========================================
   Slack (ns)  Startpoint                                  Endpoint                                       Clocks         Data (ns)     Largest step
   ==========  ==========================================  =============================================  =============  ============  ==========================================
   +0.276      ``scan_in[5]``                              ``u_ahb.word_addr[5]`` scan input              clk to hclk    0.783         input buffer ``input84``, 0.724 ns
   +1.055      ``pix_tvalid``                              ``u_cg_pixel`` clock gate enable               clk            2.659         ``sg13g2_or2_1``, 0.272 ns
   +1.191      ``u_vlc.queue_rp[2]``                       ``u_packer.pk_word[29]``                       clk            6.264         ``sg13g2_a221oi_1``, 0.967 ns
   +1.207      ``u_vlc.queue_rp[1]``                       ``u_packer.pk_word[22]``                       clk            6.341         ``sg13g2_o21ai_1``, 0.748 ns
   +1.250      ``u_vlc.queue_rp[1]``                       ``u_packer.pk_word[21]``                       clk            6.292         ``sg13g2_a21oi_1``, 1.006 ns
   ==========  ==========================================  =============================================  =============  ============  ==========================================

The worst path is a port path, not a register path. In ``func`` the scan
inputs carry the half-period budget that the sign-off configuration gives
them, and ``scan_in[5]`` enters the ``hclk`` part of chain 5 at the AHB
address register, so its budget counts from ``clk`` and the capture from
``hclk``. Its input buffer drives a long wire from the south edge and takes
most of the path. The scan-in pin is used only in shift, where its slack is
over 18 ns. The worst register path is the coder's queue to the packer's word
(+1.191 ns), in which the packer's two-codeword merge dominates.

Hold, fast corner
-----------------

.. table::

   ==========  ==========================================  =============================================  =============  ============  ==========================================
   Slack (ns)  Startpoint                                  Endpoint                                       Clocks         Data (ns)     Largest step
   ==========  ==========================================  =============================================  =============  ============  ==========================================
   +0.076      ``scan_in[2]``                              ``u_dct.col_acc[5][9]`` scan input             clk            0.107         input buffer ``input81``, 0.080 ns
   +0.078      ``u_out_fifo.fs_din[57]``                   ``u_sram_fifo_hi`` pin ``A_DIN[25]``           clk            0.064         ``rebuffer1215``, 0.063 ns
   +0.086      ``u_quant.side_pipe[0][2]``                 ``u_window.ws_wen[7]`` scan input              clk            0.001         wire, 0.001 ns
   +0.088      ``u_window.sram_lane[7][0]``                ``u_sram_win_b3`` pin ``A_BM[0]``              clk            0.117         hold buffer ``hold12975``, 0.053 ns
   +0.089      ``u_quant.cur_half``                        ``u_window.sram_addr[3][7]`` scan input        clk            0.001         wire, 0.001 ns
   ==========  ==========================================  =============================================  =============  ============  ==========================================

Hold is set by the scan stitch, where one flop's output feeds the next flop's
scan input through a short wire, and by the SRAM inputs, whose clock pins lead
the registers by design and whose hold repair added the buffers named above.

The reports themselves stay in the build folder (``worst_paths/`` of the final
stage). Not listed here: paths of ``bist`` and ``shift``, whose worst setup
and hold slack the sign-off run gives in the run record Closure.
