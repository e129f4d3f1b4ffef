Spare base of both grades (spare-p50-1, spare-p60-1)
====================================================

Release 1.4 puts spare groups into the fill space of release 1.3's ECO layout
of each grade (``make final ECO=spare``, levels ``venc_spare`` and
``venc_p60_spare``). Each grade got 39 groups of 17 cells, 663 cells and
8,138 um2 in all: 9 groups on a 100 um grid at each of the pixel input, the
register bank with the AHB slave, and the packer with the output FIFO, and
12 on a coarse grid over the rest of the band. The widest group spans 31.7 um
(1080p50) and 31.2 um (1080p60).

Pin reach
---------

A group is kept only where a trial route reaches every pin, outputs included
(all outputs of a group joined in one trial net, Metal1 to Metal4), and the
tie route reaches every tied input on Metal1 and Metal2, each with every other
net held as special wiring. The first placement of the 1080p50 grade lost 4
groups to pins shut in by held Metal2, so the packer was taught to avoid site
columns that Metal2 wires cross and to leave a free site beside each cell,
and a refused box was closed to every group, not only to its own. The rounds
of the runs that made the layouts:

.. table::

   ======  =====================================  =====================================
   Round   1080p50 trial / tie route              1080p60 trial / tie route
   ======  =====================================  =====================================
   1       35 / 35 of 39 groups (4 violations)    33 / 33 of 39 groups (9 violations)
   2       38 / 38 of 39 (2 violations)           39 / 38 of 39 (0 / 2 violations)
   3       39 / 39 of 39, 0 violations            39 / 39 of 39, 0 violations
   ======  =====================================  =====================================

The trial wires were then dropped and only the 78 tie nets were kept. Fill
went back into 704 (1080p50) and 715 (1080p60) sites beside the groups and
nowhere else. The project's DEF comparison with release 1.3's ECO layout
(``make spare-compare``) reads 663 cells added and none removed, resized or
moved, 78 nets added and rerouted, no net rerouted whose pins did not change,
and Metal5, the special nets, pins and die equal.

Sign-off
--------

``signoff run signoff/<level>.toml --record`` of every group but DRC passed on
both grades (29 checks, ``[frozen]`` with ports, pins, pin order, outline,
placement, clock tree and the Metal5, TopVia1 and TopMetal1 layers). The kit's
DRC deck with its extra rules passed on the 1080p50 layout in a run of its own
(``--only drc``, 3 of 3 items, 4,057 s), and on the 1080p60 layout (9,231 s). The first run of the 1080p50 grade
failed ``[frozen]`` clock_tree on the 39 spare flops, which are new flops with
their clock pins tied low; they are listed under ``except`` with that reason.

.. table::

   ==========================================  =====================  =====================
   Figure                                      1080p50                1080p60
   ==========================================  =====================  =====================
   Setup slack, ``func`` slow, 1.3 / spare     +0.2727 / +0.2720      +0.0112 / +0.0112
   Hold slack, fast, 1.3 / spare               +0.0764 / +0.0764      +0.0890 / +0.0890
   ``shift`` setup slack, slow, 1.3 / spare    +18.4643 / +18.4637    +18.5475 / +18.5475
   Power, virus, typical (mW)                  160.57 / 160.57        188.89 / 188.90
   Function's cells / spares' share            56.5% / 0.45 points    56.9% / 0.45 points
   ==========================================  =====================  =====================

Every worst slack in each mode and at each corner is within 1 ps of release
1.3's. The routed floorplan check reads the utilization of the function's
cells and the spares' share beside it from the map of the spares, finds the 39
unused spare flops tied and outside the chains, and the 546 unused spare gates
and diodes with every input tied.

Open points
-----------

The tie route left a redundant ring on Metal1 in three tie nets
(``spare_g09_lo`` of the 1080p50 grade, ``spare_g10_lo`` and ``spare_g11_lo``
of the 1080p60 grade), which the router's wiring check reports as loops. They
join no other net and pass DRC and LVS.
