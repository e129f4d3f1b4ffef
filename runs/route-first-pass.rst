First full pass: clock trees, routing and the floorplan
=======================================================

The whole design was taken from placement to a routed database in fifteen
runs. Each row below is a run that decided something. Timing is sign-off's
(``signoff run --only slack,electrical,clocks``): setup at the slow corner and
hold at the fast corner.

.. table::

   ===  ==========================================  ========  ==========  ===================  ===========
   Run  Change                                      Overflow  Router DRC  Setup / hold (ns)    Utilization
   ===  ==========================================  ========  ==========  ===================  ===========
   1    First clock tree and route                  2,126     542         -1.145 at the tree   --
   2    Grid pins and halos partly fixed            --        293         report stopped       --
   3    Grid fixed                                  3,574     0           +0.473 / +0.082      50.2%
   4    100 um gaps between band SRAMs              5,368     --          --                   --
   5    Band SRAMs near the rows, core 60 um lower  79        0           --                   56.3%
   7    Rows end 1 um from the SRAM tops            6         0           +0.263 / +0.065      56.8%
   12   Metal2 0.5, Metal3 0.4 route adjustment     3         0           +0.518 / +0.073      --
   14   SRAM clock lead aimed at 0.9 ns             3         0           +0.671 / +0.058      57.0%
   15   Core 11.34 um taller (final)                1         0           +0.690 / +0.065      55.8%
   ===  ==========================================  ========  ==========  ===================  ===========

Run 1 failed setup by 1.145 ns on ``scan_en`` to ``scan_out``, which the flow
timed at the functional period with budgets of 4.35 ns on each side. That
path only works in shift mode at 40 ns, so the flow's own SDC now gives the
test ports 2 ns budgets, with the reason in a comment; the sign-off modes keep
theirs. The flow's setup after placement went from -0.90 to +1.13 ns.

All 542 router violations of run 1 were on the supply nets: pins of the grid
generator left on cut straps (278 ports without metal, 139 VDD to VSS
shorts), rails 0.07 to 0.08 um from SRAM edges, and rail vias beside the SRAM
grid's vias. ``flow/pdn.tcl``, ``flow/pdn_taps.tcl`` and ``flow/rows.tcl`` fix
them, and the block's supply pins are now 6 um squares at the ten taps.

Run 3 routed clean but overflowed by 3,574 tracks in global route, at the
mouths of the gaps between the band SRAMs and the window rows, and its
routed utilization was only 50.2%. Moving the band SRAMs to 80 um from the
rows' pin edges, 100 um apart, and lowering the core by 60 um brought the
overflow to 79 (run 5). Ending the rows 1 um from the SRAM tops (run 7) and
easing the Metal2 and Metal3 adjustments (run 12) brought it to 3. Runs 8 to
11 (the quantizer table to the south, 30 um lower, a flat 0.3 adjustment,
keep-outs past the SRAM corners) gave 12 to 102 and were reverted.

Run 3 also failed the electrical check on one flop at 383 fF against 300;
repair with a 20% margin on capacitance and slew cleared it.

Run 14 reached 57.0% utilization, outside the 55 to 57% window of the
floorplan check, and run 15 made the core 11.34 um taller: 55.8%. The die is
3,288.96 x 1,164.24 um with 58,068 cells after routing.

One track of overflow remains at the north FIFO SRAM's pin-edge corner, where
a TopMetal1 strap's via stack stands about 6 um from the SRAM edge. Detailed
routing ends with no violation.

.. table:: Clocks of the final database, slow corner (``make clock-report``)

   ==============================================  =================  =============
   Figure                                          Measured           Limit
   ==============================================  =================  =============
   Register skew                                   0.222 ns           0.6 ns
   Insertion delay                                 2.841 ns           3.0 ns
   SRAM clock lead over the mean register arrival  0.957 to 1.095 ns  0.8 to 1.3 ns
   ==============================================  =================  =============
