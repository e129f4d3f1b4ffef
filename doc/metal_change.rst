Metal-only changes by branches
==============================

A metal-only change may touch only the metal and via masks: no cell is added,
removed, moved or resized, and the fill stays as it is. A net that gains or
loses a pin therefore keeps its wiring and gains or loses only a branch, so
that no changed net loses its Metal5 wires and no path moves beyond its new
load. Metal5, TopVia1 and TopMetal1 are never touched, and the branches run on
Metal1 to Metal4. This page tells you how the scripts in ``flow/metal`` make
such a change from two DEFs and how the result is checked. They made release
1.4's metal-only change and stand in release 1.4's commit (``a15a7f0``, built
by ``make release RELEASE=1.4``), not in release 2.0's sources, whose spare
cells are part of the base layout (VENC channel specification, Late changes
and spare cells).

Inputs
------

You give a start DEF, routed and filled, and a target DEF with the same
components, special nets, pins and wiring, whose ``NETS`` statements list other
pins: instance pins moved from one net to another, new nets with no wiring, a
spare pin moved from its tie net onto a function net, or an open output that
now drives a new net. The scripts derive the change from the two pin lists
and refuse a target whose cells, grid, pins or wiring differ from the start.

Steps
-----

.. table::

   =============  ============================  ===================================================
   Step           Script                        Output
   =============  ============================  ===================================================
   Prune          ``flow/metal/prune.py``       target DEF with the pruned wiring, a report per
                                                net, and the route list
   Branch route   ``flow/metal/branch.tcl``     DEF of the routing session, the branch nets, and
                                                the router's violation report
   Splice         ``flow/metal/splice.py``      final DEF
   Layout checks  ``flow/metal/check.tcl``      wiring, rule and antenna counts
   Comparison     ``scripts/metal_compare.py``  figures per changed net, and PASS or FAIL
   =============  ============================  ===================================================

Prune. For each net that lost pins, the wiring that served only those pins is
removed. Starting at a lost pin, a wire goes once one of its ends touches
nothing that stays, and a via once one of its pads does. A wire that leads to a
lost pin but also carries other wiring along its length stops the step, since
it would have to be cut. Patches beside removed pieces go when they would stand
out as slivers. Where a kept via stack loses the wire that gave its pad the
least area of the layer, a patch inside the removed wire's footprint gives it
back.

A tie net of a spare group often runs its Metal1 and Metal2 wiring through
or over several input pins of the group, so a piece that serves kept pins can
still touch or cover a pin that moved to a function net. Such a piece would
short the two nets, or take the new net's access to its pin, and it is cut:
every kept wire, via or patch that touches a lost pin, or covers one on the
layer just above, is removed, with the wires and vias behind it that then
lead nowhere. The kept pins that the cut leaves apart from the net's remaining
tree (its largest wired group, the one with the driver first) are joined again
by the branch route. A bare pin becomes a new pin of the branch, and a group of
pins with wiring of its own gets a second landing on that wiring. The pieces
cut for this reason are listed with the lost pin they touched (``--cuts``),
and the report gives per net the wires, vias and patches cut and the pins
rejoined. The step then checks that the kept wiring joins every pin on the
tree and no longer touches or covers a pin that left.

Branch route. For each net that gained pins, the prune step picks a landing:
the piece of the net's own wiring on one layer of Metal2 to Metal4, joined on
that layer and free of pins, whose wires lie nearest the new pins. The routing
session reads the pruned DEF, moves the new pins to a branch net of their own,
and gives that net a port whose shapes are the landing. The rest of the old
wiring, and every other routed net, is held as special wiring, so the router
cannot move it. The branch net gets guides over the new pins and the landing,
6 um wider on each side. New nets with no wiring are routed whole. The router
runs on Metal1 to Metal4 without antenna cures, since a cure may add cells.

The router sees the branch net and its own net as two nets, so it marks the
places where their metal meets, such as a held cut whose enclosure now lies in
the landing. These markers are left to the layout checks of the result, where
the two are one net. A marker that involves any other net stops the step.

Splice. The branch wires are appended to the net's pruned statement, and the
wiring of each new net is taken whole. The router draws metal under a port;
such patches repeat the landing's own metal and are left out.

Running the trial
-----------------

``make metal-trial`` runs all steps on a trial change of the grade's ECO
layout (``TRIAL_START``, by default ``build/eco/final/venc.def``), given as pin
moves in ``tests/cases/metal_trial_p50.txt`` or ``metal_trial_p60.txt``
(``METAL_TRIAL``). The results go to ``build/metal/trial`` (``TRIAL_WORK``).
The target runs the layout checks on the start and on the result, the
comparison, and the comparison's three bad inputs. The routing session uses 4
threads. To run a trial of your own::

   make metal-trial METAL_TRIAL=tests/cases/metal_trial_p50_wide.txt TRIAL_WORK=$PWD/build/metal/wide

Checks
------

``make metal-check`` runs the router's wiring check (opens, dead ends and
joints made by metal alone) on every net, its rule check on the whole layout
and the antenna check on each changed net. The result must show no wiring
fault that the spare base lacks, and no rule or antenna violation. Every
wiring fault that the router counts must be read as a line, on any layer, so
a kind of fault that the pattern misses fails the check.
The comparison fails when any of these holds:

- a cell or fill cell was added, removed, moved or resized;
- the special nets, pins, outline, rows, tracks or vias differ;
- a net whose pins did not change has other wiring;
- a changed net's kept wiring splits the pins it kept into more groups than
  the removal of its pieces on or over lost pins does, so it was rerouted, or
  it lost wiring that reached none of its lost pins;
- new wiring lies above Metal4, or Metal5 or Via4 wiring was removed;
- a changed net's wiring leaves its pins in more than one group, leaves a piece
  afloat, or still touches a pin that left it.

``make metal-compare-negative`` feeds it a changed net whose old wiring was
moved one track over, a held net with one wire moved, and a moved fill cell,
and passes only when each is refused.

``make metal-check-negative`` runs the layout checks on a small excerpt of the
1080p50 layouts kept in ``tests/cases/metal_check_p50``, with one planted
fault of each kind: an open, a dead end, a loop, an overlap, a loose patch, a
tie, a wire off the die, a fault on TopMetal2, a spacing violation and an
antenna violation on a changed net. It passes only when each is refused for
its own fault and the unplanted excerpt is accepted with the spare base's tie
ring. After a change to the spare groups g09 or g10 or to their nets, cut the
excerpt again with ``make metal-check-excerpt ECO=metal``.

Limits
------

A branch can land only where the new pin can be reached with every other net
held. A new pin under a wire that its old net keeps, or in a crowded row,
may leave a violation that the router cannot clear, and the branch route then
fails with the marker named. A spare cell must therefore stand where each of
its pins can be reached with every other net held. The steps do not
time the changed nets; timing and the kit's own DRC, LVS and antenna decks are
left to the sign-off of the change.

No step adds an antenna diode. An antenna violation of a changed net stops
``make metal-check``, and you cure it by a layer change or a spare diode. The
router's own cure by metal bridges is left off in the branch session, because
there a branch is seen without the driver of its net: on ``metal-wide-p50`` it
found three violations, and moved two branches to other layers, where the check
of the spliced layout finds none.
