ECO of release 1.3, 1080p50 grade
=================================

Run ``eco-p50-1`` made the ECO of release 1.3 (``STATUS`` bit 4,
``FIFO_FULL``) on the frozen routed layout of the 1080p50 grade, that of
releases 1.0 to 1.2 (final DEF ``2c9bcccb``, MD5), with ``make final ECO=1``,
and signed it off with ``signoff run signoff/venc_eco.toml --record``, whose
DRC ran the kit's extra rules too. The ECO's final DEF came out equal byte for byte in two builds
from different folders (MD5 ``d9324da4``).

What changed
------------

Synthesis of the patched RTL gave 46,904 cells. The router's netlist update
matched every register and port of the frozen layout by name, proved 3,338 of
its nets equal to the patched netlist's, and took in two flops, eleven gates
and two tie cells. It removed one gate of the old cone of the read data's
bit 4 (``_066866_``). The new flops entered chain 7 ahead of
``u_out_fifo.st_frame_sent`` and chain 5 ahead of ``u_regs.shortened``, each on
a leaf of its unit's gated clock with room (the register bank's first choice
had eight sinks).

.. table:: New cells, as placed

   ======================================  ================  ==================
   Cell                                    Master            Place (um)
   ======================================  ================  ==================
   ``u_out_fifo.st_fifo_full$_SDFF_PP0_``  sg13g2_sdfrbpq_1  2354.40, 608.58
   ``u_regs.fifo_full$_SDFFE_PP0P_``       sg13g2_sdfrbpq_1  1804.32, 646.38
   11 gates of the event and the bank      inv, nor, nand,   1717 to 2800,
                                           or, and, a21oi,   601 to 707
                                           a221oi
   2 tie cells of the flops' resets        sg13g2_tiehi      beside each flop
   ======================================  ================  ==================

Placement locked every frozen cell and moved only the new ones into free
sites. Routing held the 56,842 other routed nets as special wiring and routed
the 36 nets whose pins changed (14 new, 22 with other pins) on Metal1 to
Metal4. Its first round, held to 60 seconds, left 151 violations around four new cells,
whose pins lay under held Metal2 wires. Those cells were moved off their sites and the
second round routed clean. No antenna diode was needed.

Results
-------

From the logs of the netlist change, the routing and ``make eco-compare``::

   Of 46158 inputs of registers, blocks and output ports 13 get another signal. 8 gates of the new
   netlist come, 0 signals are mended by a few gates, 2 inputs of gates move. The solver proved 3338
   nets equal and gave up on 0.
   Of 274519 cells 1 go and 15 come; 4 pins of cells that stay change nets; 36 nets have other pins.
   ECO route round 1: 151 violations
   ECO route round 2: 0 violations
   DEF COMPARISON PASS: only nets whose pins changed were rerouted, none gained Metal5 wiring;
   special nets (the grid's straps), pins and die held


.. table:: ``[frozen]`` and the project's DEF comparison (``make eco-compare``)

   ==========================================  ===================================
   Item                                        Result
   ==========================================  ===================================
   ports, pins, pin order, outline             held
   placement                                   held but the removed gate
   clock tree                                  held but the 2 new sinks
   Metal5, TopVia1, TopMetal1                  held but 9 nets, listed
   cells added / removed / resized / moved     15 / 1 / 0 / 0
   nets rerouted (sign-off's count)            36
   nets rerouted whose pins did not change     0
   nets with more Metal5 wiring                0
   special nets (the grid), pins, die          equal
   fill cells removed / added                  314 / 244
   ==========================================  ===================================

The 9 nets listed under Metal5 in ``signoff/venc_eco.toml`` are nets
whose pins changed and whose frozen routes crossed on Metal5 (such as
``u_packer.pk_valid``, ``u_ahb.hx_wdata[4]`` and the FIFO's clock leaf
``clknet_leaf_1_u_cg_fifo_gclk``).
The router routes a changed net anew, and below Metal5, so Metal5 lost their
wires and gained none. A first try with the router's top layer at Metal5 kept
some of them but gave 8 nets new Metal5 wires, which the comparison refused
(1080p50 grade).

.. table:: Worst slack before and after, sign-off's parasitics

   ========================  ==============  ==============  ==========
   Mode, corner              Frozen (ns)     ECO (ns)        Change
   ========================  ==============  ==============  ==========
   func setup, slow          +0.274          +0.273          -0.8 ps
   func hold, fast           +0.076          +0.076          +0.1 ps
   shift setup, slow         +18.579         +18.464         -114.7 ps
   shift hold, fast          +0.076          +0.076          +0.1 ps
   bist setup, slow          +0.274          +0.273          -0.8 ps
   bist hold, fast           +0.076          +0.076          +0.1 ps
   ========================  ==============  ==============  ==========

The ECO's goals (setup at least +0.269 ns, hold at least +0.071 ns) passed,
and every other mode and corner, the typical one included, moved by less than
2 ps, but for ``shift`` setup at the slow corner. There the worst path, from
``rst_n`` through the test mux of the core's reset synchronizer to the enable
of the window's clock gate, lost 114.7 ps and stands at +18.464 ns of a 40 ns
shift period (+18.579 ns before; the project's path report reads 18.466 and
18.581). Its net ``net3592`` (driven by
``rebuffer3592``, the gates' common opening) gained an input of the new
clock-request gate, so the router routed it anew, below Metal5, and its load
grew from 0.137 to 0.185 pF. Read mode by mode and corner by corner, the
ECO's target of at most 5 ps below the frozen layout is therefore missed in
this one place, by a path with 18 ns to spare. A fix would keep the frozen
Metal5 wires of the changed nets that had them and hold only the new nets to
Metal1 to Metal4, which the router's own per-net layer setting allows; it was
not tried, since it changes the layout and every sign-off run after it.

``make eco-paths`` lists the worst path through each new cell in every mode.
The new paths stand far from the layout's worst.

.. table:: New paths, ``func`` (``make eco-paths``)

   ===============================================  =============  ==============
   Worst path                                       Setup, slow    Hold, fast
   ===============================================  =============  ==============
   into ``u_out_fifo.st_fifo_full`` (the event)     +3.970 ns      +0.425 ns
   out of ``u_out_fifo.st_fifo_full``               +4.958 ns      +0.654 ns
   into ``u_regs.fifo_full`` (the sticky bit)       +4.228 ns      +0.436 ns
   out of ``u_regs.fifo_full`` (read data, chain)   +6.284 ns      +0.268 ns
   scan input of either new flop                    +6.880 ns      +0.307 ns
   ===============================================  =============  ==============

Other figures: utilization 56.5% (1,012,980 um2), 59,130 placed cells,
power-virus power 160.57 mW, worst drop 6.16 mV (VDD) and 6.71 mV (VSS) at
1.2 times that power, skew 0.231 ns and insertion 2.812 ns at the slow corner,
SRAM clock lead 0.894 to 1.082 ns, worst grid segment 0.311 of its current
limit (Metal5). ``make clock-report``, ``ir-maps``, ``em-check``,
``check-routed`` (chains of 1,066 and 1,067 flops), ``check-top-metal``,
``check-power-sources``, ``scan-sim`` and ``xprop-sim`` passed on the ECO's
layout. The sign-off run took 70 minutes 46 seconds, of which the DRC with
the kit's extra rules 70 minutes (PASS, 3 of 3).

The strict copy of the kit's antenna deck (``make antenna-strict``) found no
marker on the ECO's final GDS.

