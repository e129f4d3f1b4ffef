Runs
====

One row per run that reached a stage and was read. WNS and TNS are setup slack
of the ``func`` mode at the slow corner, hold the worst hold slack at the fast
corner, overflow the global-route overflow and DRC the router's violation
count (for sign-off runs, the markers of the kit's DRC deck that sign-off
counts). Area is the standard-cell area.

.. table::

   ==================  ==============  ========  ========  =========  ========  =====  ==========  ============================
   Run                 Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (mm2)  Record
   ==================  ==============  ========  ========  =========  ========  =====  ==========  ============================
   synth-ts2-first     synthesis       --        --        --         --        --     0.921       synthesis-trial-scales.rst
   synth-ts1           synthesis       --        --        --         --        --     0.780       synthesis-trial-scales.rst
   place-ts2           placement       +0.804    0         not run    --        --     0.825       placement-first.rst
   route-1             route           -1.145    --        --         2,126     542    --          route-first-pass.rst
   route-3             route           +0.473    0         +0.082     3,574     0      --          route-first-pass.rst
   route-7             route           +0.263    0         +0.065     6         0      --          route-first-pass.rst
   route-15            final           +0.690    0         +0.065     1         0      0.998       route-first-pass.rst
   signoff-1           sign-off        +0.690    0         +0.065     1         --     0.998       signoff-first.rst
   signoff-2           sign-off        pass      0         pass       1         33     0.998       signoff-first.rst
   signoff-3           sign-off        +0.643    0         +0.071     1         0      0.996       signoff-first.rst
   signoff-4-clean     sign-off        pass      0         pass       1         0      0.996       signoff-first.rst
   handoff-1           hand-off views  +0.644    0         +0.072     --        0      --          handoff.rst
   edge-supply         final           +0.905    0         +0.071     1         0      0.995       edge-supply.rst
   grt-trials          route           --        --        --         0 to 10   0      --          global-route-overflow.rst
   trial-r1            final           +0.729    0         +0.079     1         0      --          closure.rst
   trial-r1-review     final           +0.369    0         +0.077     2         --     --          closure.rst
   trial-merged        final           +0.274    0         +0.076     2         --     --          closure.rst
   closure-1           sign-off        +0.274    0         +0.076     2         0      1.013       closure.rst
   release-1           sign-off        +0.274    0         +0.076     2         0      1.013       release.rst
   em-1                current check   --        --        --         --        --     --          em-check.rst
   spef-1              hand-off views  +0.277    0         +0.075     --        --     --          handoff.rst
   views-1             hand-off views  --        --        --         --        --     --          handoff.rst
   power-1             power table     --        --        --         --        --     --          power-table.rst
   release-1.1         sign-off        +0.274    0         +0.076     2         0      1.013       release.rst
   clock-1             clock report    --        --        --         --        --     --          clock-parasitics.rst
   views-2             hand-off views  --        --        --         --        --     --          handoff.rst
   p60-first           timing          -1.014    -1.563    +0.076     --        --     1.013       p60-first.rst
   p60-1               sign-off        +0.370    0         +0.050     0         0      1.019       p60-closure.rst
   p60-tree-a/b/c      final           --        --        --         0 to 1    0      1.012       p60-closure.rst
   p60-2               sign-off        +0.177    0         +0.082     0         0      1.012       p60-closure.rst
   p60-3               sign-off        +0.012    0         +0.089     0         0      1.019       p60-closure.rst
   release-1.2         sign-off        +0.274    0         +0.076     2         0      1.013       release.rst
   release-1.2-p60     sign-off        +0.012    0         +0.089     0         0      1.019       release.rst
   eco-p50-1           sign-off        +0.273    0         +0.076     --        0      1.013       eco-p50.rst
   eco-p60-1           sign-off        +0.011    0         +0.089     --        0      1.019       eco-p60.rst
   release-1.3         sign-off        +0.273    0         +0.076     --        0      1.013       release.rst
   release-1.3-p60     sign-off        +0.011    0         +0.089     --        0      1.019       release.rst
   metal-trial-p50     branch trial    --        --        --         --        0      --          metal-branch-trial.rst
   metal-wide-p50      branch trial    --        --        --         --        0      --          metal-branch-trial.rst
   metal-trial-p60     branch trial    --        --        --         --        0      --          metal-branch-trial.rst
   spare-p50-1         sign-off        +0.272    0         +0.076     --        0      1.021       spare-base.rst
   spare-p60-1         sign-off        +0.011    0         +0.089     --        0      1.027       spare-base.rst
   metal-p50-1         sign-off        +0.272    0         +0.076     --        0      1.021       metal-eco.rst
   metal-p60-1         sign-off        +0.011    0         +0.089     --        0      1.027       metal-eco.rst
   release-1.4         sign-off        +0.272    0         +0.076     --        0      1.021       release.rst
   release-1.4-p60     sign-off        +0.011    0         +0.089     --        0      1.027       release.rst
   trial-1-p50         route           -0.800    -7.094    not run    5,756     0      --          floorplan-trial.rst
   trial-1-p60         route           -0.496    -0.890    not run    2,171     0      --          floorplan-trial.rst
   trial-2-p50         route           +0.665    0         not run    25        0      1.024       floorplan-trial.rst
   trial-2-p60         route           +0.519    0         not run    8         0      1.017       floorplan-trial.rst
   trial-2-289-p50     route           +0.743    0         not run    39        0      1.015       floorplan-trial.rst
   trial-2-289-p60     route           +0.393    0         not run    27        0      1.016       floorplan-trial.rst
   area-study          study           --        --        --         --        --     1.021       area-study.rst
   ties-place          placement       --        --        --         --        --     0.948       ties-spares-flow.rst
   spares-cts          spare stage     --        --        --         --        --     --          ties-spares-flow.rst
   spares-final        final           --        --        --         1         0      1.011       ties-spares-flow.rst
   area-recovery       synthesis       --        --        --         --        --     0.759       area-recovery.rst
   v2-p50-1            sign-off        +0.371    0         +0.093     13        0      0.969       venc2-layout.rst
   v2-p60-1            sign-off        +0.426    0         +0.089     20        0      0.971       venc2-layout.rst
   rebuild-1.4         sign-off        +0.272    0         +0.076     --        0      1.021       release-rebuild.rst
   rebuild-1.4-p60     sign-off        +0.011    0         +0.089     --        0      1.027       release-rebuild.rst
   release-2.0         sign-off        +0.371    0         +0.093     13        0      0.969       release.rst
   release-2.0-p60     sign-off        +0.426    0         +0.089     20        0      0.971       release.rst
   trial-w4-A-p50      global route    +0.522    0         not run    4         --     0.916       w4-floorplan-trial.rst
   trial-w4-B-p50      global route    +0.966    0         not run    0         --     0.917       w4-floorplan-trial.rst
   trial-w4-A-p60      global route    +0.123    0         not run    4         --     0.925       w4-floorplan-trial.rst
   trial-w4-B-p60      global route    +0.092    0         not run    2         --     0.923       w4-floorplan-trial.rst
   trial2-w4-A-p50     global route    +0.907    0         not run    5         --     0.919       w4-floorplan-trial.rst
   trial2-w4-B-p50     global route    +0.737    0         not run    3         --     0.918       w4-floorplan-trial.rst
   trial2-w4-A-p60     global route    +0.251    0         not run    6         --     0.924       w4-floorplan-trial.rst
   trial2-w4-B-p60     global route    +0.206    0         not run    0         --     0.924       w4-floorplan-trial.rst
   w4-p60-0            final           +0.291    0         +0.050     6         0      0.924       w4-layout.rst
   w4-p50-1            final           +0.903    0         +0.071     5         0      0.920       w4-layout.rst
   w4-p60-1            final           +0.246    0         +0.079     5         0      0.922       w4-layout.rst
   nohold-1.4          global route    --        --        +0.023     1         --     --          hold-buffers.rst
   nohold-v2-p50       global route    --        --        -0.004     16        --     --          hold-buffers.rst
   nohold-v2-p60       global route    --        --        +0.040     28        --     --          hold-buffers.rst
   nohold-w4-p50       global route    --        --        +0.029     2         --     --          hold-buffers.rst
   nohold-w4-p60       global route    --        --        +0.049     1         --     --          hold-buffers.rst
   order-w4-p50-1      final           +0.861    0         +0.061     6         0      0.920       hold-buffers.rst
   order-w4-p60-1      final           +0.165    0         +0.071     7         0      0.922       hold-buffers.rst
   order-w4-p50-2      final           +0.594    0         +0.060     3         0      0.917       hold-buffers.rst
   order-w4-p60-2      final           +0.053    0         +0.086     8         0      0.922       hold-buffers.rst
   w4-grt-base         global route    +0.159    0         not run    0 to 3    --     --          w4-layout.rst
   w4-grt-ahb          global route    +0.195    0         not run    0 to 1    --     --          w4-layout.rst
   w4-grt-strip        global route    +0.149    0         not run    0 to 5    --     --          w4-layout.rst
   w4-grt-fix          global route    +0.265    0         not run    0 to 1    --     --          w4-layout.rst
   w4-p50-2            final           +0.395    0         +0.063     1         0      0.925       w4-layout.rst
   w4-p60-2            final           +0.277    0         +0.058     0         0      0.923       w4-layout.rst
   w4-rec              sign-off        +0.395    0         +0.063     1         --     0.925       release.rst
   w4p60-rec           sign-off        +0.277    0         +0.058     0         --     0.923       release.rst
   w4-drc              sign-off        --        --        --         --        0      0.925       release.rst
   w4p60-drc           sign-off        --        --        --         --        0      0.923       release.rst
   release-2.1         sign-off        +0.371    0         +0.093     13        0      0.969       release.rst
   release-2.1-p60     sign-off        +0.426    0         +0.089     20        0      0.971       release.rst
   release-2.1-w4      sign-off        +0.395    0         +0.063     1         0      0.925       release.rst
   release-2.1-w4-p60  sign-off        +0.277    0         +0.058     0         0      0.923       release.rst
   v22-p50-1           clock report    --        --        --         18        0      --          rtl-faults.rst
   v22-p60-1           sign-off        not read  --        not read   19        0      --          rtl-faults.rst
   v22-p50-rec         sign-off        +0.531    0         +0.054     24        --     0.965       rtl-faults.rst
   v22-w4-rec          sign-off        +0.521    0         +0.067     1         --     0.916       rtl-faults.rst
   v22-p60-rec         sign-off        +0.076    0         +0.073     16        --     0.970       rtl-faults.rst
   v22-w4p60-rec       sign-off        +0.006    0         +0.075     0         --     0.925       rtl-faults.rst
   v22-p50-drc         sign-off        --        --        --         --        --     0.965       release.rst
   v22-w4-drc          sign-off        --        --        --         --        --     0.916       release.rst
   v22-drc-p50         sign-off        --        --        --         --        0      0.965       release.rst
   v22-drc-p60         sign-off        --        --        --         --        0      0.970       release.rst
   v22-drc-w4          sign-off        --        --        --         --        0      0.916       release.rst
   v22-drc-w4-p60      sign-off        --        --        --         --        0      0.925       release.rst
   release-2.2         sign-off        +0.531    0         +0.054     24        0      0.965       release.rst
   release-2.2-p60     sign-off        +0.076    0         +0.073     16        0      0.970       release.rst
   release-2.2-w4      sign-off        +0.521    0         +0.067     1         0      0.916       release.rst
   release-2.2-w4-p60  sign-off        +0.006    0         +0.075     0         0      0.925       release.rst
   ==================  ==============  ========  ========  =========  ========  =====  ==========  ============================

Run signoff-1 was stopped during its DRC once the crossing failure was known;
its deck reports were read, but sign-off gave no DRC count. The slack of
signoff-2 passed, and its figures were overwritten by the next run.

Runs ``em-1``, ``spef-1``, ``views-1`` and ``power-1`` read the build of
``release-1`` and changed no layout. The slack of ``spef-1`` is that of the
hand-off SDC with the hand-off parasitics, which then equalled sign-off's.
``release-1.1`` rebuilt the same layout from commit ``8d79eb7`` and repeated
those checks on it. Run ``clock-1`` read the same layout, rebuilt from
commit ``803c2d6``, and changed no layout.

Runs whose names begin with ``p60``, and ``release-1.2-p60``, are of the
1080p60 grade, with the core clock at 7.407 ns. ``p60-first`` timed the
release 1.1 layout with the grade's constraints and the 1080p50 grade's
4.35 ns test-port budget; its slack figures are those of that timing, and
its area that of the released layout. Run ``views-2`` read a layout equal to
release 1.1's and changed no layout. ``release-1.2`` and ``release-1.2-p60`` rebuilt the
layouts of ``release-1.1`` and ``p60-3`` from commit ``8326e4b``, with the
final DEF equal byte for byte; their DRC column counts the main rules, and the
extra rules of the same databases are those of ``closure-1`` and ``p60-3``.

Runs ``eco-p50-1`` and ``eco-p60-1`` are the ECO of release 1.3 on the frozen
layouts of ``release-1.2`` and ``release-1.2-p60``. Their router reached only
the changed nets, so no overflow figure applies. ``eco-p50-1``'s DRC count
includes the kit's extra rules; ``eco-p60-1`` ran its DRC with the extra rules
in a run of its own on the same database.
``release-1.3`` and ``release-1.3-p60`` rebuilt the frozen layouts of
``release-1.2`` and ``release-1.2-p60`` byte for byte from commit ``079777d``
and made the ECO layouts of ``eco-p50-1`` and ``eco-p60-1`` again, with the
final DEF equal byte for byte; their rows give the ECO layouts' figures.

Runs ``metal-trial-p50``, ``metal-wide-p50`` and ``metal-trial-p60`` tried
the branch method of a metal-only change on the ECO layouts of
``release-1.3`` and ``release-1.3-p60``. They moved pins between nets and
changed no cell, so no timing or area figure applies; their DRC column counts
the router's rule check of the spliced layout.

Runs ``spare-p50-1`` and ``spare-p60-1`` are the spare bases of release 1.4
on the ECO layouts of ``release-1.3`` and ``release-1.3-p60``, and
``metal-p50-1`` and ``metal-p60-1`` the metal-only ECOs on them. Each was
signed off with ``--record`` in every group but DRC; the kit's DRC deck with
its extra rules ran in a run of its own on the same database (spare bases:
4,057 s and 9,231 s, both passed). Their area column includes the 8,138 um2 of
spare cells. Only the tie nets or the changed nets were routed, so no overflow
figure applies.

``release-1.4`` and ``release-1.4-p60`` rebuilt every level of both grades
from commit ``a15a7f0``, one grade after the other in one clean clone, with
each final DEF equal byte for byte to its record run's; their rows give the
metal-only layouts' figures. Their DRC column counts the main rules. The
extra rules ran on the same metal-only layouts in runs of their own (9,700 s
and 9,557 s, no marker).

Runs ``ties-place``, ``spares-cts`` and ``spares-final`` built release 1.x's synthesized netlist of the 1080p50
grade with release 2.0's flow changes in release 1.4's outline; sign-off did not run on them, and the area of
``spares-final`` includes its 8,138 um2 of spare cells.

The runs of ``area-study`` read the layouts of the release build of release 1.4 (1080p50),
rebuilt release 1.2's layout with one flow change each, and synthesized, simulated and placed
patched scratch copies of the sources and netlists. They changed no build input, and the area
column gives the metal-only layout that they read.

The ``trial`` runs place and route release 2.0's floorplan on today's merged RTL, which holds about
5% more cells than release 2.0's estimate. Their WNS is the ``func`` mode's at the slow corner on the
global route, not sign-off's, and their overflow is in tracks after the first global route.
``trial-1`` is the first floorplan (commit ``bf77cfa``), ``trial-2`` the floorplan of commit
``97637fa`` at 288 rows and ``trial-2-289`` the same with one more row.

The runs of ``area-recovery`` simulated and synthesized copies of the merged
RTL with the area candidates of release 2.0, and its area column gives the flat
synthesis of the recovered RTL at 8.695 ns.

Runs ``v2-p50-1`` and ``v2-p60-1`` are the first layouts of release 2.0 in the
main build. ``v2-p50-1`` is ``make signoff`` with the kit's extra DRC rules,
whose only failure was the missing record row, and ``v2-p60-1`` is sign-off's
extra DRC rules in a run of their own with the timing and the record run
beside it; the record rows come from a run of each grade with every check but
the decks, the simulations, the equivalence and the crossings.

Runs ``rebuild-1.4`` and ``rebuild-1.4-p60`` rebuilt release 1.4's two
grades from its commit ``a15a7f0`` with ``make release``, one after the
other, each in a work tree with its own build folder, and every key that the
release records give came out equal; their rows give the metal-only layouts'
figures.

Runs ``trial-w4-...`` and ``trial2-w4-...`` are the placement trial of the four-SRAM window
derivative, with the tables along the south edge at the west (``A``) or over the FIFOs (``B``), at
271 rows and then at 267 (``A``) or 270 (``B``) rows. Their WNS is the ``func`` mode's at the slow
corner on the global route, their overflow is in tracks after the first global route, and their area
includes the spares. Runs ``w4-p50-1`` and ``w4-p60-1`` are the derivative's first layouts at 267
rows; their slacks are sign-off's (``make signoff-timing``), their DRC the router's count, and
``w4-p60-0`` is the 1080p60 layout before its port buffer was held, which failed sign-off's
electrical check.

Runs ``nohold-...`` repeat the clock tree and global route stages of release 1.4's first level,
release 2.0's two grades and the derivative's two grades in scratch folders with no hold repair.
Their hold column is the worst hold slack at the fast corner on that global route, before any repair
of those stages, and their overflow is in edges after the first global route. Runs ``order-w4-...``
are the derivative's layouts with each chain's flops ordered by clock gate (``-1``) and with every
port buffer held as well (``-2``, commit ``8b6f6e9``). Their slacks are sign-off's, and
``order-w4-p60-1`` failed sign-off's electrical check on the port buffer of ``pix_tvalid``.
Runs ``w4-grt-base``, ``w4-grt-ahb``, ``w4-grt-strip`` and ``w4-grt-fix`` placed both grades of the
derivative with four seeds of the global placer each and took them through the clock trees to the global
route (``make floorplan-trial-single-row``): the first floorplan, the AHB slave's region alone, the soft
blockage along the window pin edge alone, and both. Their WNS is the worst of the eight runs on the
global route, and their overflow the range of gcell edges after the last global route. Runs ``w4-p50-2``
and ``w4-p60-2`` are the derivative's layouts with both changes (commit ``005e199``); their slacks are
sign-off's, their overflow the gcell edges after the last global route and their DRC the router's count.

Runs ``w4-rec`` and ``w4p60-rec`` signed off the derivative's second layouts (those of ``w4-p50-2``
and ``w4-p60-2``, rebuilt byte for byte in the main build) in every group but DRC, with ``--record``,
and wrote the derivative's rows of ``runs/signoff.csv``. Runs ``w4-drc`` and ``w4p60-drc`` are
sign-off's DRC group alone, with the kit's extra rules, on copies of the same layouts (4,782 s and
4,718 s, no marker). The four ``release-2.1`` runs built every level from commit ``4d9a119`` in one
clean clone, one after the other, and gave the same final DEF and GDS as the runs above; their DRC
column counts the main rules.

Runs ``v22-p50-1`` and ``v22-p60-1`` are the first layouts of the mended RTL.
The first stopped at the clock report (insertion 3.219 ns). The second failed
sign-off's electrical group with one pin 0.3 fF over its capacitance limit,
and its run was stopped there, so its slacks were not kept. Runs
``v22-*-rec`` signed off the layouts that followed in every group but DRC,
with ``--record`` (run record RTL faults of release 2.1).

Runs ``v22-p50-drc`` and ``v22-w4-drc`` are sign-off's DRC group alone with
the kit's extra rules on the main build's layouts; both timed out in the
extra rules after 180 minutes (main rules passed). Runs ``v22-drc-*`` are
the same group with twice the time-outs on the release runs' layouts; all
four passed with no marker. The four ``release-2.2``
runs built every level from commit ``4ada98e`` in one clean clone, with the
same final DEF as the ``v22-*-rec`` runs; their DRC column counts the main
rules.
