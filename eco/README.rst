Late changes
============

Each release after the frozen layout of release 1.2 is made as a change on the
routed database of the level before, and the RTL and testbench changes stand
here as patches that ``make`` applies, in this order, to a copy of ``rtl/``,
``tb/`` and the clock-gating probe.

.. table::

   ============================  =======  ==================================================
   File                          Release  Content
   ============================  =======  ==================================================
   ``fifo_full_rtl.patch``       1.3      ``STATUS`` bit 4, ``FIFO_FULL``
   ``fifo_full_bench.patch``     1.3      ``+test=fifo_full``
   ``fifo_full_probe.patch``     1.3      Gating probe for the bank's new request term
   ``input_held_rtl.patch``      1.4      ``STATUS`` bit 5, ``INPUT_HELD``
   ``input_held_bench.patch``    1.4      ``+test=input_held`` and ``+then=NAME``
   ``input_held_probe.patch``    1.4      Gating probe for the pixel input's hold terms
   ``mapped_p50.v.gz``           1.4      Mapped netlist of the 1080p50 metal-only ECO
   ``mapped_p60.v.gz``           1.4      Mapped netlist of the 1080p60 metal-only ECO
   ============================  =======  ==================================================

The two mapped netlists are generated files. ``flow/metal/map.tcl`` writes each
from the spare base's DEF and the grade's mapping table
(``flow/metal/map_p50.txt``, ``map_p60.txt``), and ``gzip -n`` compresses it.
They are kept so that CI can prove the metal-only change equal to the patched
RTL without building the layout (``make metal-equiv-committed``).
``make metal-netlist-check ECO=metal`` fails when a kept copy differs from the
netlist that the mapping writes.
