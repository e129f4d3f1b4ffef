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
