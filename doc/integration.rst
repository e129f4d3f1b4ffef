Integration notes
=================

The VENC channel is delivered as one hardened block, ``venc``, for the capture
chip, which carries four copies stacked north to south. This page gives what
you need to place, supply, time and test it at the chip level.

Deliverables
------------

.. table::

   ============  ======================================  ===============================
   View          File (after ``make``)                   Note
   ============  ======================================  ===============================
   Layout        ``build/flow/final/venc.gds``           SRAMs and kit cells included
   Abstract      ``build/flow/final/venc.lef``           Pins, obstructions, supply pins
   Netlist       ``build/flow/final/venc.v``             With scan chains
   Timing views  ``build/flow/final/venc_<corner>.lib``  One session for each corner
   Parasitics    ``build/flow/final/venc.spef``
   Constraints   ``constraints/``                        One set for each mode
   IR drop maps  ``runs/ir/``                            One for each rail
   ============  ======================================  ===============================

Bitstream format
----------------

The bitstream has the structure of VC-3, but its code tables and headers are
the project's own. It is not meant to be read by a SMPTE VC-3 decoder. Software
loads the code table and the quantizer table, so a decoder must use the same
tables.

Clocks and resets
-----------------

``clk`` runs at 115 MHz and ``hclk`` at 75 MHz, asynchronous to each other. Both
resets are active low and asynchronous at the pins, and each must stay low for
at least 8 cycles of ``hclk``. In scan shift both clocks come from the tester
at 25 MHz with the same edges.

Supply
------

Each rail enters through five taps on TopMetal1, where the chip's TopMetal2
straps must drop their vias. The block draws no TopMetal2. The drop from the
taps to any instance is within the block's 2% budget; the drop in the chip's
straps up to the taps is the chip's own. The current of each tap at 1.2 times
the power-virus power is given below for that budget.
