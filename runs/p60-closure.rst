1080p60 grade: closure
======================

Run ``p60-1`` laid out the 1080p60 grade from the unchanged RTL and
floorplan, with the core clock at 7.407 ns in synthesis and in every layout
stage (``make signoff GRADE=p60`` at commit ``386b91b``, layout
``layout-f4d79c00efe7``). The grade's flow settings file adds nothing to the
1080p50 grade's, so the difference lies in the constraints alone. Sign-off
ran with the kit's extra DRC rules switched on.

Synthesis at 7.407 ns estimated a miss of 0.66 ns with ideal clocks and of
0.02 ns with its trees, against the released netlist's 0.32 ns of margin at
8.695 ns. The latest path ran in the coder (``u_vlc.spare_near[4]`` to
``u_vlc.spare_step[7]``). Placement left -0.419 ns at the slow corner (415
endpoints), before the trees and the repair that follows them. After the trees,
repair reached +0.378 ns at the flow's estimate, with its worst endpoint on
the pixel unit's clock-gate enable. Global routing ended with no overflow, and
detailed routing with no violation.

.. table::

   ==========================  ==================  ==================
   Figure                      1080p50 (release)   1080p60 (p60-1)
   ==========================  ==================  ==================
   Synthesized cells           47,041              47,211
   Placed cells                59,116              59,794
   Standard-cell area (um2)    1,012,756           1,019,029
   Utilization, routed         56.5%               56.9%
   Setup slack, slow (ns)      +0.274              +0.370
   Hold slack, fast (ns)       +0.076              +0.050
   Power-virus power (mW)      160.54              188.9
   ==========================  ==================  ==================

The grade added 6,273 um2 of cells, within the 9,000 um2 that the outline
leaves at the 56% band. No path needed a change of its own, so no register was
clocked early and no ECO stage was needed. The thirteen endpoints of run
``p60-first`` all closed: the pixel clock-gate enable, the packer's merge from
the coder's queue, the coder's near-spare sum and the rate controller's
divider, each by resynthesis and the flow's repair.

The worst setup path at the slow corner is now ``bs_tready`` into the output
FIFO's port register ``u_out_fifo.bs_tdata[42]`` (+0.370 ns), a bitstream
input at its 4.3 ns budget. The scan input of chain 5, the worst endpoint of
run ``p60-first``, has +0.811 ns under the grade's 3.0 ns test-port budget.
The worst hold path is the scan input of chain 7 at the fast corner
(+0.050 ns).
