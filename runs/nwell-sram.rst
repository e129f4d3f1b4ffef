NW.b1 markers inside the 256x32 SRAMs
=====================================

The first whole sign-off run reported 390 ``NW.b1`` markers (1.8 um of p-well
between n-wells of different nets) inside the three 256x32 SRAMs of the merged
GDS, while each macro alone is clean. The run's marker database is no longer
kept, so the markers were looked for again with the PDK's KLayout deck
(``run_drc.py --table nwell``, n-well connectivity on) on three layouts and on
the macro alone.

No marker could be reproduced. The merged GDS of the current layout (commit
``628dbd2``) gave no ``NW.b1`` marker anywhere, in the deck's deep mode and in
its tiling mode (500 um tiles, 30 um borders). The layout of commit
``ecaceb7``, the state that the first sign-off run read, was rebuilt from the
same netlist and also gave none, not even the 33 markers at the window SRAM
corners that sign-off had found on it. Clips of the merged GDS that cut
through a 256x32 SRAM across and along its array gave none either::

    venc_venc_nwell.lyrdb                                NW.b1: 0   (current layout, deep)
    a1_nwell_tiled.lyrdb                                 NW.b1: 0   (current layout, tiling)
    venc_venc_nwell.lyrdb                                NW.b1: 0   (layout of ecaceb7, deep)
    alone_RM_IHPSG13_1P_256x32_c2_bm_bist_nwell.lyrdb    NW.b1: 0   (macro alone)

The count of 390 is exactly three times the number of p-well gaps between
neighbouring n-well columns of the macro's bit-cell array. With the macro's
contacts removed, so that no n-well reaches a net, the deck marks 130 gaps in
each 256x32 SRAM, each 1.66 um wide and 73.34 um tall, at a pitch of 2.81 um,
from 45.44 um to 118.78 um above the macro's pin edge. The columns are 1.66 um
apart, which ``NW.b`` allows for one net (0.62 um) and ``NW.b1`` forbids for
two. In the full macro the contacts tie every column to ``VDDARRAY!``, and the
block's Metal5 straps join that pin to ``VDD``, so the columns are one net.

The block draws no NWell, Activ, Cont, GatPoly, Metal1 or Metal3 shape over
any of the three macros. Its only shapes there are the Metal2 wires at the pin
edge, the Metal4 and Metal5 of the macro grid and the TopMetal1 straps, which
can only join nets, never split them. The markers therefore belong to a view
of the macro in which its well ties were not seen, not to the layout, and the
block has nothing to fix.

.. table:: NW.b1 markers found with the PDK's deck

   =============================================  ========================
   Layout read                                    NW.b1 markers
   =============================================  ========================
   First sign-off run (reported, not kept)        423, 390 of them in the
                                                  256x32 SRAMs
   Layout of ``ecaceb7`` rebuilt, deep            0
   Current layout, deep and tiling                0
   256x32 SRAM alone                              0
   256x32 SRAM alone without its contacts         130
   512x64 SRAM alone without its contacts         258
   2P 512x32 SRAM alone without its contacts      0
   =============================================  ========================

What is not settled: the same loss of well ties would mark 258 gaps in each
512x64 window SRAM, and the first run reported none there, so the exact view
that the first run checked is not known. A flat-mode run of the deck on the
whole layout was stopped before it ended and gave no result. Sign-off's own
``drc`` leaves the inside of the PDK's macros out and was not run again here.
