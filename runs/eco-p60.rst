ECO of release 1.3, 1080p60 grade
=================================

Run ``eco-p60-1`` made the ECO of release 1.3 (``STATUS`` bit 4,
``FIFO_FULL``) on the frozen routed layout of the 1080p60 grade, that of
release 1.2 (final DEF ``6fed52c3``, MD5), with ``make final ECO=1 GRADE=p60``,
and signed it off with ``signoff run signoff/venc_p60_eco.toml --record`` on
every group but DRC and, on the same database, ``--only drc`` with the kit's
extra rules. The ECO's final DEF came out equal byte for byte in two builds
from different folders (MD5 ``1b62c5ef``).

What changed
------------

Synthesis of the patched RTL gave 47,356 cells. The router's netlist update
matched every register and port of the frozen layout by name, proved 3,538 of
its nets equal to the patched netlist's, and took in two flops, twelve gates
and two tie cells. It removed four gates of the old cones of the read data's
bit 4 and of the register bank's clock request (``_039381_``, ``_039382_``,
``_039384_`` and ``_041045_``). The new flops entered chain 7 ahead of
``u_out_fifo.st_frame_sent`` and chain 5 ahead of ``u_regs.shortened``, each on
a leaf of its unit's gated clock with room (the register bank's first choice
had eight sinks).

.. table:: New cells, as placed

   ======================================  ================  ==================
   Cell                                    Master            Place (um)
   ======================================  ================  ==================
   ``u_out_fifo.st_fifo_full$_SDFF_PP0_``  sg13g2_sdfrbpq_1  2645.28, 619.92
   ``u_regs.fifo_full$_SDFFE_PP0P_``       sg13g2_sdfrbpq_1  1881.60, 589.68
   12 gates of the event and the bank      nor, nand, and,   1771 to 2874,
                                           a21oi, a22oi,     589 to 703
                                           a221oi
   2 tie cells of the flops' resets        sg13g2_tiehi      beside each flop
   ======================================  ================  ==================

Placement locked every frozen cell and moved only the new ones into free
sites. Routing held the 56,929 other routed nets as special wiring and routed
the 46 nets whose pins changed (14 new, 32 with other pins) on Metal1 to
Metal4. Its first round, held to 60 seconds, left 414 violations around five new cells,
whose pins lay under held Metal2 wires. Those cells were moved off their sites and the
second round routed clean. No antenna diode was needed.

Results
-------

From the logs of the netlist change, the routing and ``make eco-compare``::

   Of 46158 inputs of registers, blocks and output ports 13 get another signal. 12 gates of the new
   netlist come, 0 signals are mended by a few gates, 1 inputs of gates move. The solver proved 3538
   nets equal and gave up on 0.
   Of 272772 cells 4 go and 16 come; 2 pins of cells that stay change nets; 46 nets have other pins.
   ECO route round 1: 414 violations
   ECO route round 2: 0 violations
   DEF COMPARISON PASS: only nets whose pins changed were rerouted, none gained Metal5 wiring;
   special nets (the grid's straps), pins and die held


.. table:: ``[frozen]`` and the project's DEF comparison (``make eco-compare``)

   ==========================================  ===================================
   Item                                        Result
   ==========================================  ===================================
   ports, pins, pin order, outline             held
   placement                                   held but the 4 removed gates
   clock tree                                  held but the 2 new sinks
   Metal5, TopVia1, TopMetal1                  held but 11 nets, listed
   cells added / removed / resized / moved     16 / 4 / 0 / 0
   nets rerouted (sign-off's count)            48
   nets rerouted whose pins did not change     0
   nets with more Metal5 wiring                0
   special nets (the grid), pins, die          equal
   fill cells removed / added                  671 / 610
   ==========================================  ===================================

The 11 nets listed under Metal5 in ``signoff/venc_p60_eco.toml`` are nets
whose pins changed and whose frozen routes crossed on Metal5 (such as
``u_packer.pk_valid``, ``u_ahb.hx_wdata[4]`` and ``u_regs.core_in_reset``).
The router routes a changed net anew, and below Metal5, so Metal5 lost their
wires and gained none. A first try with the router's top layer at Metal5 kept
some of them but gave 8 nets new Metal5 wires, which the comparison refused.

.. table:: Worst slack before and after, sign-off's parasitics

   ========================  ==============  ==============  ========
   Mode, corner              Frozen (ns)     ECO (ns)        Change
   ========================  ==============  ==============  ========
   func setup, slow          +0.012          +0.011          -0.6 ps
   func hold, fast           +0.089          +0.089          +0.1 ps
   shift setup, slow         +18.547         +18.548         +0.8 ps
   shift hold, fast          +0.089          +0.089          +0.1 ps
   bist setup, slow          +0.012          +0.011          -0.6 ps
   bist hold, fast           +0.089          +0.089          +0.1 ps
   ========================  ==============  ==============  ========

The ECO's goals (setup at least +0.007 ns, hold at least +0.084 ns) passed.
``make eco-paths`` lists the worst path through each new cell in every mode.
The new paths stand far from the layout's worst.

.. table:: New paths, ``func`` (``make eco-paths``)

   ===============================================  =============  ==============
   Worst path                                       Setup, slow    Hold, fast
   ===============================================  =============  ==============
   into ``u_out_fifo.st_fifo_full`` (the event)     +3.586 ns      +0.385 ns
   out of ``u_out_fifo.st_fifo_full``               +2.801 ns      +0.563 ns
   into ``u_regs.fifo_full`` (the sticky bit)       +2.395 ns      +0.447 ns
   out of ``u_regs.fifo_full`` (read data, chain)   +4.377 ns      +0.288 ns
   scan input of either new flop                    +5.846 ns      +0.242 ns
   ===============================================  =============  ==============

Other figures: utilization 56.9% (1,019,337 um2), 59,236 placed cells,
power-virus power 188.89 mW, worst drop 7.16 mV (VDD) and 7.56 mV (VSS) at
1.2 times that power, skew 0.163 ns and insertion 2.300 ns at the slow corner,
SRAM clock lead 0.877 to 0.972 ns. ``make clock-report``, ``ir-maps``,
``em-check``, ``check-routed`` (chains of 1,066 and 1,067 flops),
``check-top-metal``, ``check-power-sources``, ``scan-sim`` and ``xprop-sim``
passed on the ECO's layout.

The sign-off run of every group but DRC took 16 minutes 26 seconds. The DRC
with the kit's extra rules, on the same database, passed (3 of 3) in 9,712
seconds, slowed by the runs beside it.

The strict copy of the kit's antenna deck (``make antenna-strict``) found no
marker on the ECO's final GDS.
