Release 1.0
===========

Release 1.0 of the VENC channel is commit ``c892a01``. It is one hardened
block for the capture chip, built and signed off from this repository alone.
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit
gave SIGNOFF PASS in 17 minutes 20 seconds, and the project's own checks
passed on the same database (run record Release 1.0 run). The closure run of
the same design (commit ``ab25490``, run record Closure) gave SIGNOFF PASS
with the kit's extra DRC rules, which a release of over 10,000 cells leaves
out, on a byte-identical database.

Contents
--------

- The RTL of the channel, its testbench, the bit-exact reference model and the
  generated test cases.
- The constraints of the modes ``func``, ``shift`` and ``bist``, and the whole
  flow from synthesis to GDS, with the floorplan, power grid, scan, clock tree
  and routing scripts.
- The hand-off views that ``make handoff`` builds: GDS, abstract LEF, netlist,
  Liberty views and SPEF at the slow, typical and fast corners, and the SDC of
  each mode. The integration notes tell you how to place, supply, time and
  test the block.

Changes since the first signed-off layout
-----------------------------------------

- Frames under rate control now arrive complete at their size whatever the
  error of the last window's estimate. The coder reserves the shortest coding
  of every block still to come and ends blocks early when the bits left reach
  that reserve, and ``STATUS`` bit 3 (``SHORTENED``) reports it. Every window
  now aims at 15/16 of its share, and the mean frame fill of the model's 40
  test pictures rose from 0.903 to 0.953.
- The activity register ``ACT`` is 18 bits wide, as its range needs.
- The power-virus power is taken over one steady frame period, 160.5 mW
  against 110.4 mW for the whole run before.
- The TopMetal1 edge buses are split into parts of 21.34 um and 11 um, so the
  kit's extra DRC rules pass.

Measured figures
----------------

Figures of the closure run (run record Closure). The release run rebuilt the
same database and gave the same sign-off figures.

.. table::

   ==========================================  ==========================================
   Figure                                      Value
   ==========================================  ==========================================
   Setup slack, slow corner                    +0.274 ns (``func``, ``bist``), +18.58 ns
                                               (``shift``)
   Hold slack, fast corner                     +0.076 ns
   Register skew and insertion delay           0.229 ns and 2.81 ns at most
   Power-virus power                           160.54 mW
   Worst drop at 1.2 x that power              6.16 mV (``VDD``), 6.71 mV (``VSS``)
   Die                                         3,288.96 x 1,164.24 um
   Routed utilization                          56.5%
   Cells                                       47,028 synthesized, 59,116 placed
   ==========================================  ==========================================

Limits
------

- A frame must hold at least 291 bits for each macroblock after its header
  (with the default end-of-block code) for the size guarantee to hold. Below
  that, the packer drops the tail and sets ``OVERRUN``. A frame whose busy
  content comes first can have blocks ended early although it would fit.
- The code and quantizer tables are written only while the channel is
  drained, and the guarantee holds only for DC table entries of 18 bits or
  less.
- The timing views hold the ``func`` mode alone. Time scan shift and the
  asynchronous inputs flat with the netlist, SPEF and SDC.
- Copies of the block may not abut. Leave a channel between them.
- The drop and the tap currents rest on a simulated workload without cell
  delays, and the SPEF of the slow and fast corners is one extraction scaled
  in capacitance.

Open items
----------

- Global routing ends with two gcell edges one track over the adjusted
  capacity at the north band macros' pin-edge corners, while detailed routing
  ends with no violation (``signoff/pending``).
- The strict copy of the kit's antenna deck was not run on the GDS.
- Mutants that survive the three draws are listed with their reasons in the
  run record Mutants. Three of them force a clock gate open, which nothing in
  the testbench checks.
