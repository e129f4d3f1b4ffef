Branch method trials on the ECO layouts
=======================================

Runs ``metal-trial-p50``, ``metal-wide-p50`` and ``metal-trial-p60`` tried
the branch method of a metal-only change (see Metal-only changes by branches)
on release 1.3's ECO layouts (final DEFs ``d9324da4`` and ``1b62c5ef``, MD5,
as in the ECO run records), which have no spare cells, so each change was made
of pin moves between existing nets. They ran from commit ``d44bf9e``
with::

   make metal-trial TRIAL_START=.../eco/final/venc.def
   make metal-trial TRIAL_START=.../eco/final/venc.def METAL_TRIAL=tests/cases/metal_trial_p50_wide.txt TRIAL_WORK=$PWD/build/metal/wide
   make metal-trial GRADE=p60 TRIAL_START=.../p60/eco/final/venc.def

where ``...`` is the build folder that holds release 1.3's ECO layouts. Each
run built the target DEF, pruned, routed the branches with 4 threads, spliced,
ran the layout checks on the start and on the result, the comparison and its
three bad inputs. A second run of ``metal-trial-p50`` gave the same pruned,
routed and final DEFs byte for byte (final DEF MD5 ``ca70e3f4``).

The changes
-----------

``metal-trial-p50`` swaps the scan data pins of two flops 3.8 um apart on
different chains (``u_rlc.g_entry[0].entry[16]`` and
``u_rlc.g_entry[1].entry[10]``), moves input ``C`` of ``_048291_`` onto
``_000747_``, a seven-pin net with 31 wires and vias on Metal5 and Via4, and
moves the reset of ``u_bist.window_addr[30]`` onto the tie net of
``tie_high_1015``. Its own tie cell ``tie_high_1024`` then drives a new net,
``eco_trial_tie``, to the reset of ``u_bist.fifo_addr[8]``, taken from that same
tie net. The layout has no open output pin, so the freed tie cell stands in for
one. ``metal-wide-p50`` moves 39 loads, and ``metal-trial-p60`` 16 loads, each
onto a neighbouring net 2 to 15 um away.

Results
-------

.. table:: ``metal-trial-p50``, from the comparison's report

   ================================  ====  ======  ======  ====  ===========  ===========  ======  =======
   Net                               Lost  Gained  Before  Kept  Removed      Added        Metal5  Result
                                                                 (w, v, p)    (w, v, p)    kept
   ================================  ====  ======  ======  ====  ===========  ===========  ======  =======
   ``_000747_``                      0     1       113     113   0, 0, 0      2, 3, 0      31      branch
   ``_010644_``                      1     0       11      7     2, 2, 0      0, 0, 0      0       pruned
   ``eco_trial_tie``                 0     2       0       0     0, 0, 0      4, 6, 1      0       new
   ``tie_high_net_1015``             1     1       45      42    1, 2, 0      3, 4, 1      3       branch
   ``tie_high_net_1024``             2     0       3       0     1, 2, 0      0, 0, 0      0       removed
   ``u_rlc.g_entry[0].entry[10]``    1     1       29      25    2, 2, 0      3, 3, 1      0       branch
   ``u_rlc.g_entry[4].entry[16]``    1     1       25      21    2, 2, 0      3, 3, 0      0       branch
   ================================  ====  ======  ======  ====  ===========  ===========  ======  =======

Removed and added count wires, vias and patches. The four branches landed on
Metal2 once, Metal3 once and Metal4 twice, and with the new net took 40 um of
wire and 19 vias.

.. table:: All three runs

   =================  ===========  ================  ================  =======  =========  =====  =======  =====
   Run                Nets         Elements removed  Elements added    Metal5   Wiring     Rule   Antenna  Route
                      changed      (w, v, p)         (w, v, p)         kept     faults     viol.  viol.    (s)
   =================  ===========  ================  ================  =======  =========  =====  =======  =====
   metal-trial-p50    7            8, 10, 0          15, 19, 3         34       0          0      0        5
   metal-wide-p50     78           54, 76, 12        112, 129, 36      94       0          0      0        12
   metal-trial-p60    32           20, 36, 7         55, 59, 10        24       0          0      0        5
   =================  ===========  ================  ================  =======  =========  =====  =======  =====

Every run kept all cells, fill, special nets, pins and outline, left every
other net's wiring as it was, removed no Metal5 or Via4 shape, and passed the
comparison::

   METAL COMPARISON PASS: 78 changed nets kept their wiring but for the branches of lost pins and gained
   branches on Metal1 to Metal4 only; no cell, fill, grid, pin or other net changed
   Layout checks of .../build/metal/wide/final.def: 0 wiring faults, 0 rule violations, 0 antenna violations on 78 changed nets

The start layouts gave the same zero counts. The router's own markers in the
branch sessions (10, 119 and 49) all lay where a branch meets its own net and
were gone in the spliced layouts. The prune step of ``metal-wide-p50`` gave
back the least area of one via stack (``_034625_``) with a patch.

The bad inputs of ``metal-trial-p50`` were each refused::

   PASS: rerouted: METAL COMPARISON FAIL: 2 faults, as u_rlc.g_entry\[0\].entry\[10\]: its kept wiring no longer joins its 4 kept pins (4 groups), so it was rerouted
   PASS: held_moved: METAL COMPARISON FAIL: 1 faults, as 1 nets whose pins did not change have other wiring
   PASS: fill_moved: METAL COMPARISON FAIL: 1 faults, as 1 cells moved

Run times
---------

For ``metal-trial-p50``: the prune step 9 s, the branch session 5 s (detailed
route 2.9 s), the splice 1.7 s, each layout check 1.3 s and the comparison
6.8 s; the whole target with its bad inputs took 52 s. The branch session of
``metal-wide-p50`` took 12 s, and each whole run about a minute.

Faults met on the way
---------------------

A port made of the whole old wiring failed in three ways: the router wanted
its pieces on different layers joined (66 markers), global routing led a
branch to a far corner of the net (490 um), and the wiring's Metal1 pads shorted
the net's own pins. The landing is now one piece on one layer, and the guides
are made from the new pins and the landing's nearest point.

The router draws metal under a port. In ``metal-wide-p50`` these patches, and
branches that ended on a pad rather than on a wire, gave 33 faults of the
wiring check (loose patches, joints by metal alone and the opens behind them)
although the rule check passed. The splice now leaves out patches that repeat
the net's metal, and a landing must hold a wire.

Pruning first left a via stack below the least area on Metal2, a 5 nm patch
that had filled a notch next to a removed wire, and, once such patches were all
dropped, a notch reopened between two kept wires. Patches are now kept unless
they would stand out as slivers, and a lost wire gives back the least area.

Failed or not checked
---------------------

Five branches could not be routed clean and are left out of the trial files,
with their causes: one in 40 moves of the 1080p50 grade and four in 20 of the
1080p60 grade. In two of them the new pin lies under a Metal2 wire that its old
net keeps. In the other three the router left a spacing violation over the
new pin's cell, with another net or a neighbouring cell. Guides 15 um wider
did not help. The
trials did not time the changed nets, and did not run sign-off, the kit's DRC
and LVS decks or the strict antenna deck on the results; the antenna figures
above are those of the router's antenna check. A branch session of
``metal-wide-p50`` with the router's metal-bridge cure in place of no cure
found three antenna violations, on branches that the check of the spliced
layout passes, and routed two of them again on other layers, so the cure stays
off.

The release 1.4 change on the spare bases
=========================================

The branch method then ran on the real change of both grades: start
``spare/final/venc.def`` of each grade's spare base (MD5 ``e201ccdd`` and
``8ccd9a14``) and the target DEFs written by ``flow/metal/map.tcl`` from
``map_p50.txt`` and ``map_p60.txt`` (MD5 ``15fb2ac9`` and ``7251b1db``). The
first prune refused both: the tie-low nets of spare groups 3 and 10 (1080p50),
and 10, 35 and 36 (1080p60) kept wiring that touched a pin that had moved to a
function net. The prune step now cuts such wiring back and rejoins the pins it
leaves apart (see Metal-only changes by branches). The runs are from commit
``3136e02``, each step by hand, with 2 routing threads per grade and both
grades at once::

   python3 flow/metal/prune.py $START $TARGET --out $WORK/pruned.def --report $WORK/prune.txt \
       --nets $WORK/routes.txt --cuts $WORK/cuts.txt
   IN_DEF=$WORK/pruned.def NET_LIST=$WORK/routes.txt OUT_DEF=$WORK/branched.def \
       BRANCH_LIST=$WORK/branches.txt DRC_REPORT=$WORK/branch_drc.rpt \
       $ROUTER -exit -no_init -threads 2 flow/metal/branch.tcl
   python3 flow/metal/splice.py $WORK/pruned.def $WORK/branched.def --routes $WORK/routes.txt \
       --branches $WORK/branches.txt --out $WORK/final.def
   IN_DEF=$WORK/final.def NET_LIST=$WORK/prune.txt DRC_REPORT=$WORK/check_drc.rpt \
       $ROUTER -exit -no_init -threads 2 flow/metal/check.tcl
   python3 scripts/metal_compare.py --start $START --final $WORK/final.def --report $WORK/compare.txt

with ``LEFS`` set as in the Makefile and ``ROUTER`` the router that ``OPENROAD_EXE`` names (see tools/).

.. table:: Results (``compare.txt`` and ``check.log`` of each run)

   ========  =======  ================  ================  ======  ========  =====  ======  =====  =======  =======
   Grade     Nets     Elements removed  Elements added    Metal5  Groups    Route  Wiring  Rule   Antenna  Compare
             changed  (w, v, p)         (w, v, p)         kept    rejoined  (s)    faults  viol.  viol.
   ========  =======  ================  ================  ======  ========  =====  ======  =====  =======  =======
   1080p50   48       95, 56, 4         341, 283, 73      82      13        8      9       1      1        PASS
   1080p60   47       67, 55, 6         353, 299, 85      19      10        373    12      17     0        PASS
   ========  =======  ================  ================  ======  ========  =====  ======  =====  =======  =======

Neither result is clean. The start layouts give 1 and 2 wiring faults (loops
of ``spare_g09_lo``, ``spare_g10_lo`` and ``spare_g11_lo`` on Metal1) and no
rule or antenna violation.

.. table:: Nets with pieces cut, 1080p50 (``prune.txt``)

   ================  ==========  ===============  ==============
   Net               Lost pins   Cut (w, v, p)    Pins rejoined
   ================  ==========  ===============  ==============
   ``spare_g03_lo``  12          17, 5, 0         11
   ``spare_g05_lo``  1           5, 0, 0          11
   ``spare_g06_lo``  5           5, 0, 0          9
   ``spare_g10_lo``  20          25, 1, 0         5
   ``spare_g34_lo``  4           6, 2, 0          2
   ``spare_g35_lo``  2           5, 0, 0          12
   ``spare_g36_lo``  2           2, 0, 0          6
   ================  ==========  ===============  ==============

Cutting only what touched a lost pin cleared the prune faults, but the
1080p50 branch session then left 15 markers with other nets (a new pin under
held Metal2 of its old tie net, such as ``spare_g34_buf0/A`` of
``input_held_refused`` and ``spare_g03_flop/CLK`` of the clock leaf, and
crowded branches on neighbouring pins of ``spare_g06_mux``,
``spare_g10_mux`` and ``spare_g10_flop``). With the Metal2 over lost pins cut
as well, that session had none and took 8 s.

Failed or not checked
---------------------

1080p50: the 9 wiring faults are the start's loop and 8 dead ends of
``net12135``, whose lost pin ``u_cg_pixel.u_cell/GATE`` was reached by a stub
of Metal3, Metal4 and Metal5. The prune keeps it, because a 60 nm Metal3 wire
lies inside the pads of its vias, and the stub also leaves the one rule
violation (least area on Metal3 at 1163.36, 792.02). The antenna violation is
on ``_002961_``. Its branch to ``spare_g03_nand1/B`` lands about 300 um away
on Metal4, and the cumulative ratio at ``_041430_/C`` becomes 202.5 against
200. A spare diode on that net, or a nearer spare, would cure it.

1080p60: all 15 markers of the branch session, and the 17 rule violations
that they leave, lie in spare group 10 (x 1770 to 1783 um, y 644 to 656 um).
Cutting the Metal2 that covers the 20 lost pins of ``spare_g10_lo`` leaves its
tree no wire to land on, so the step falls back to cutting only what touches,
and the held Metal2 still covers ``spare_g10_flop/D`` (``input_held_next``),
``spare_g10_oai/B1`` (``input_held_read_n``) and ``spare_g10_mux/A0``
(``u_cg_regs.enable``). Branches of other nets to neighbouring pins crowd the
same cells (``spare_g10_flop`` SCE and SCD, ``spare_g10_mux`` A1 and S), and
three Metal1 branches lie too close to the VDD and VSS rails. The wiring
faults are the start's loops, 2 dead ends of ``spare_g10_lo`` and a loop on
its Metal3 there, and 8 dead ends of ``u_cg_regs.enable``, a stub of the same
kind as ``net12135``'s. The session took 373 s.

No run timed the changed nets or ran sign-off, and the runs were not repeated
to show the same DEFs.
