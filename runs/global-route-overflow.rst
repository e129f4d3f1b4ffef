Global-route overflow at the north band macros
==============================================

Global routing of the layout ends a track or two over the adjusted capacity,
always at the pin-edge corners of the north band macros, while detailed
routing ends with no violation. The layout of commit ``31a5267`` ends with two
edges one track over, and the layout with the split edge buses (commit
``628dbd2``, same placement) with one::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Vertical congestion
        srcs: net:net2304 net:net2308 net:u_ahb.hx_wdata\[12\] net:u_ahb.hx_wdata\[14\]
        comment: capacity:3 usage:4 congestion:1
        bbox = (1872.0000, 756.0000) - (1879.2000, 763.2000) on Layer -

The edge is not at the north FIFO, as listed before, but at the quantizer
table's south-east corner (the macro spans x 1460.59 to 1877.23 um, its pin
edge is at y 762.78 um). The gcell column from 1872 to 1879.2 um is cut by the
macro's side, so only 1.97 um of it is free above the pin edge, worth three
tracks. Four nets climb past the corner there on Metal2 and Metal4: two AHB
write-data nets, which must go round the table because it stands right below
the north channel where the AHB enters, and two repair-buffered nets that run
from the band (y 541 and 559 um) past the whole side of the macro to the strip
above it (y 911 and 919 um). The same kind of edge appears beside the
north FIFO's south-west corner (x 2491.2 to 2498.4 um, three to six tracks) in
other placements.

The TopMetal1 strap over the corner (x 1868.41 to 1874.41 um) and its rail via
stacks in the pin-edge keep-out are not the cause. With the placement kept and
only the route stage run again, removing every rail via inside the keep-outs
left the edge as it was and added the FIFO corner (two edges), and removing
every rail via of both band regions (19,496 vias) changed the four placements
below from 1, 4, 5 and 0 edges to 1, 3, 3 and 0. The stacks stand to the west
of the overflowing column.

The capacity near these corners is used up by the traffic between the band,
the AHB in the north channel and the pin-edge registers of the window row,
which must pass the north band macros through the 100 um gaps between them
(the congestion picture, ``global-route-congestion.png``, drawn by ``make
congestion-picture`` with OpenROAD's own global router on the final placement,
colours usage from 50%, blue, to 100%, red; that router ends with no overflow
on the same placement, layers and adjustments). Every change tried below moved
the overflow to the next corner or the next gap, and none ended with zero in
more than one placement. The global placer's seed alone gives 0 to 5 edges on
the unchanged design, so the table gives each change with several seeds where
it was run with them.

.. table:: Overflowing gcell edges after the last global route (seeds 1 to 4; seed 1 is the flow's)

   ====================================================================  ===========  ================
   Change on the layout of ``628dbd2``                                   Stage rerun  Edges by seed
   ====================================================================  ===========  ================
   None                                                                  --           1, 4, 5, 0
   Rail vias inside the keep-outs removed before global routing          route        2
   Rail vias of both band regions removed before global routing          route        1, 3, 3, 0
   Metal2 to Metal4 obstructions over the 2.4 um macro side keep-outs    route        6
   Same obstructions drawn at the floorplan                              all          4
   Rail vias inside the keep-outs removed by the grid script             all          7
   Soft blockages over the gaps between the band macros                  all          10
   Quantizer table's east side on a gcell line (5.23 um west)            all          7
   Band macros with equal partial gcells at both sides                   all          6
   North FIFO's west side on a gcell line                                all          3, 3, 4
   Quantizer table west of the north channel                             all          4, 0, 2
   Gaps between the band macros 130 um instead of 100 um                 all          4, 2, 2, 3
   Metal2 reserve 0.45 instead of 0.5                                    all          3, 1, 3
   ====================================================================  ===========  ================

A region adjustment of 0.15 on Metal2 and Metal3 over the keep-outs, meant to
give back the reserve where no cell pins are, cut the capacity further in
this router (19, 62, 24 and 6 edges) and was dropped.

No change was kept, and ``global_route_overflow`` stays in
``signoff/pending`` with the figure above. The layout keeps the single edge
one track over, which the detailed router closes with no violation in every
run of the table. Not checked: how the overflow moves with the window row's
pin-edge registers placed elsewhere, a wider north channel, or a move of the
code tables and the FIFOs together, each a change of the floorplan that the
specification would have to carry.

Closure layout
--------------

The closure layout (run ``closure-1``, commit ``ab25490``, and the identical
database of the release run) ends global routing with two gcell edges one
track over, one at the north FIFO's south-west pin-edge corner (x 2491.2 to
2498.4 um, y 655.2 to 662.4 um, capacity 6, usage 7) and one beside the
quantizer table's south-east corner (x 1879.2 to 1886.4 um, y 756 to 763.2 um,
capacity 19, usage 20). Detailed routing ended with no violation, and
sign-off's routing check passed. ``global-route-congestion.png`` was drawn
again on that database with ``make congestion-picture`` (the north band from
x 1800 to 2560 um and y 580 to 940 um, around ``u_sram_ct0``). OpenROAD's
global router ends it with no overflow:

.. code-block:: text

   Total          1716287        477045           27.80%             0 /  0 /  0
