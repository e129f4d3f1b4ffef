Tie groups of 16 and the spare stage in the base flow (ties-place, spares-cts, spares-final)
============================================================================================

Release 2.0 builds its layout from RTL with two changes to the flow. Tie
cells serve up to 16 pins each (``TIE_GROUP_SIZE`` in the layout settings),
and release 1.4's spare groups are placed by a stage of the route step instead
of a level of their own. Both were run on release 1.x's synthesized netlist
(``synth-b7db69c980c4`` of the 1080p50 grade) with release 1.4's outline, so
that every figure compares with release 1.2's layout, which that netlist
made. The runs used the clone's flow with the synthesis folder given on the
command line and four threads, and release 1.x's results were only read.

Tie cells
---------

The scan stages group the tied pins by 8 as before. Design repair after the
first global placement then gives 1,032 SRAM pins a tie of their own, and the
placement repair groups every tied pin again by 16 along the final placement
and holds the tie nets, so that no later repair splits them. The placement
check (``flow/place_checks.tcl``) now fails when a tie net holds more pins
than the group size or is not held.

.. table:: Ties after placement (run *ties-place*)

   ============================  ===========  ===============  ==============
   Figure                        Release 1.2  Held after scan  Flow (ties16)
   ============================  ===========  ===============  ==============
   Tie cells                     2,128        598              597
   Tie area (um2)                15,444       4,340            4,333
   Most pins on one tie net      8            16               16
   Tie cells with one pin        1,032        1                0
   Cells placed (um2)            959,622      953,050          948,376
   ============================  ===========  ===============  ==============

Holding the tie nets from the scan stitch on, before the first design repair,
gave the same ties, but the placement's timing repair then removed none of
the 1,600 to 1,800 buffers that it rebuilds in both other runs, and the final
layout kept 3,233 um2 more cells than the flow as committed. The flow
therefore holds the nets from the placement repair on, as trial *ties16* did.
The placement check passed on the flow's placement (597 tie cells, 4,333 um2,
at most 16 pins, every net held), and refused a copy with 17 pins moved onto
one tie net (``FLW-0966``) and release 1.2's placement, whose tie nets are
not held (``FLW-0967``).

Spare stage
-----------

The route step places the groups before global routing (``flow/spares.tcl``,
from ``PRE_GLOBAL_ROUTE_TCL`` ahead of the SRAM diodes). The clock trees and
their hold buffers have their places by then, the router wires the tie nets
with every other net, and fill comes after. Each group keeps the mix of
release 1.4 (17 cells, its own tie-high and tie-low). Its sites come from
the placed cells of its units: a 3 x 3 grid at a 100 um pitch round the
median place of the pixel input (its sample registers, which stand by the
window SRAMs, left out), of the register bank with the AHB slave, and of the
packer with the output FIFO, and 12 more over the rest of the band between
the window rows. A site on a macro or keep-out moves to its nearest edge. A
group is legalized alone, with two free sites on either side of each cell,
while every other cell stands still. It takes the first of 17 anchors round
its site where it spans at most 50 um. The cells are then fixed and held
dont_touch with their nets. Every group's outputs share one net from then on
until detailed routing ends, so that the router keeps a way open to each
output, and ``flow/post_route.tcl`` takes those nets out again. The map
(``spares.txt``, in release 1.4's format) and the group outlines
(``spare_groups.txt``) are written to the route step's results.

.. table:: Spare stage on release 1.x's clock-tree database (run *spares-cts*)

   ======================================  ==============================
   Figure                                  Value
   ======================================  ==============================
   Groups (pixel, bank, output, band)      39 (9, 9, 9, 12)
   Cells, area                             663, 8,138 um2
   Widest group                            49.1 um
   Other cells moved                       0 of 55,208
   Spares fixed and dont_touch, nets held  663, 663, 117 of 117
   Legal placement                         no fault
   ======================================  ==============================

The routed check of the floorplan passed on that database with its map: the
spares take 0.45 points of utilization, every group holds the planned mix, and
the 39 flops are tied and outside the chains. It counts the 468 gates whose
outputs share the stage's output nets as in use, and finds the other 78 with
every input tied. On the final layout below, with those nets taken out, all
546 gates and diodes have every input tied and the output open. The stage refused a group span of 10 um (``FLW-0981``), a
region whose units have no cell (``FLW-0980``) and a database with two
overlapping cells. The project's spare negatives (``make check-spare-negative``)
refused an untied spare flop, a spare left out of the map and five groups
beyond the share, on a routed layout made by the stage.

Whole flow
----------

Run *spares-final* built floorplan to GDS. The router left no violation, the
routed check of the floorplan passed on the final DEF with the route step's
map (59 checks), and the reach check (``scripts/check_spare_reach.tcl``) found
that a trial net joining each group's outputs routes on Metal1 to Metal4 with
every other net held.

.. table:: Final layout against release 1.2's (run *spares-final*)

   ============================  ===========  ==========================
   Figure                        Release 1.2  Flow with ties16 and spares
   ============================  ===========  ==========================
   Function's cells (um2)        1,012,756    1,002,467
   Tie cells (function)          2,128        597
   Clock-tree cells (um2)        28,767       30,077
   Hold buffers                  502          445
   Spare cells (um2)             none         8,138
   Utilization, function         56.5%        55.9%
   Spares beside it              none         0.45 points
   Global-route overflow         3            1
   Detailed-route violations     0            0
   Spare groups reached          --           39 of 39
   ============================  ===========  ==========================

The function's cells fell by 10,289 um2, where trial *ties16* saved 10,518
um2. Before the output nets were added, two free sites alone gave 39 of 39
groups on one layout and 38 of 39 on the next, where a Metal1 rail and a
Metal2 wire shut in an output of group ``g28``. One free site gave 38 of 39
(``g32``). The reach check refused a group covered by obstructions on Metal1
to Metal4 (``scripts/spare_reach_blocked.tcl``), and the route step refused a
database whose output nets had not been routed (``FLW-0983``).

Not checked
-----------

The runs used release 1.4's outline and floorplan, not release 2.0's. No
sign-off ran on them, so setup and hold at the corners, DRC, LVS and antenna
are open. The tie groups run 100 to 200 um along the SRAM pin edges, which
the study named as the risk. The tie-low net of each group holds 29 pins.
