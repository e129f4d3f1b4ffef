First placement on the designed floorplan
=========================================

The first run of the whole design through placement, on the RTL at
``TRIAL_SCALES = 2`` with 48,271 cells synthesized, used the floorplan of the
specification: window rows on the north and south edges split by a 120 um
channel, band macros facing the center line, 30 um keep-outs on every pin
edge, and the ten supply taps on TopMetal1.

The core was sized from the synthesized area with 12% for the tree and repair
at 56% utilization, which gave 3,269.76 x 1,190.70 um, 90 um taller than the
plan's estimate because the design has more cells than estimated.

.. table:: Setup slack at the slow corner after placement (ideal clocks, 5% derate)

   =====  ========  ========
   Mode   WNS (ns)  TNS (ns)
   =====  ========  ========
   func   +0.804    0
   bist   +0.804    0
   shift  +18.444   0
   =====  ========  ========

The worst path in ``func`` runs from the FIFO SRAM's ``B_DOUT`` into its
``DOUT`` register: the SRAM gives its data 6.97 ns after the clock with the
derate. The planned early SRAM clocks give this path its time back after the
clock tree. Hold was not repaired at placement, since the early SRAM clocks
are meant to cover the SRAM input hold time.

Placed utilization by the specification's definition is 51.5%, which the
tree, repair and routing are expected to raise to about 56%. The scan swap
replaced 8,815 flops; eight chains of 1,101 to 1,102 flops were stitched by
location, with 2 lockup latches. The flow through placement, equivalence, the
early sign-off and the floorplan check took 1 min 50 s on 8 threads.

A first layout of an earlier RTL with 63,000 cells needed a core 1.27 mm
tall; the area work in the first pass (see the synthesis record) avoided that.
