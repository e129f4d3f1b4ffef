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

.. table:: Tap currents at 1.2 times the power-virus power (sign-off run of the final layout)

   ====  ==========  =================  ============
   Rail  Edge        Position (um)      Current (mA)
   ====  ==========  =================  ============
   VDD   north       554.56, 1147.90    30.72
   VDD   north       1644.48, 1147.90   30.31
   VDD   north       2734.40, 1147.90   29.75
   VDD   south       1099.52, 16.34     9.70
   VDD   south       2189.44, 16.34     9.92
   VSS   south       554.56, 16.34      31.36
   VSS   south       1644.48, 16.34     30.15
   VSS   south       2734.40, 16.34     30.51
   VSS   north       1120.14, 1147.90   8.99
   VSS   north       2209.99, 1147.90   9.39
   ====  ==========  =================  ============

Each rail carries 110.4 mA in total. The three taps on each rail's own edge
feed a TopMetal1 bus along that edge and take most of the current. The bus
runs from the die edge inward in two parts, 21.34 um and 11 um wide, with a
3 um slot between them, so that no TopMetal1 shape needs slits. Each tap is a
6 um square pin on the outer part at the position given, in the block's
coordinates. The block's own drop from the taps is at most 4.4 mV per rail at
this current, which leaves the rest of the 24 mV for the chip's straps.
