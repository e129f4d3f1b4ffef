Area recovery in the RTL
========================

Release 2.0 takes five candidates of the area study into ``rtl/`` on top of
the merged RTL of commit ``a10fee5``, which holds ``STATUS`` bits 4 and 5. Each
is a commit of its own, so that any one can be dropped: a1 in the rate
controller, d1 in the analyzer, d2 in the window, d3 in the quantizer and the
DCT's shortest adder graphs (c). The study's patches applied without a
conflict, since none of them touches a file that the merge changed
(``venc.v``, ``venc_out_fifo.v``, ``venc_pixel_in.v``, ``venc_regs.v``). The
DCT keeps its own title line, and the analyzer's comment gives the rate
controller 80 cycles to read a window's records, because with a1 it reads one
every five cycles. Every candidate keeps every port cycle and has its proof,
so all five are taken. ``TRIAL_SCALES`` stays 1.

Proofs
------

Each candidate was applied alone to a copy of the merged RTL, and all five
together to another, which equals ``rtl/`` of this record's commit. Every copy
ran the twelve runs of the locked testbench in the simulator at 8.695 ns and
at 7.407 ns, with the study's trace of the ports and unit boundaries and its
three probes (sums, records, turnaround), and the port columns were compared
with the merged RTL's trace of the same run and period (runs *trace-NAME*).
Release 1.4's RTL (``r14``) gave the merged RTL's port trace in all twelve
runs at both periods too, so the recovered RTL's ports also equal release
1.4's cycle for cycle.

.. table:: Port traces against the merged RTL, twelve runs at each period

   ==========  =============  =============  =================================
   Copy        8.695 ns       7.407 ns       Unit boundaries (8.695 ns)
   ==========  =============  =============  =================================
   a1          12 of 12 pass  12 of 12 pass  scale handshake moves, 99 cycles
   d1          12 of 12 pass  12 of 12 pass  equal
   d2          12 of 12 pass  12 of 12 pass  equal
   d3          12 of 12 pass  12 of 12 pass  equal
   c           12 of 12 pass  12 of 12 pass  equal
   All five    12 of 12 pass  12 of 12 pass  scale handshake moves, 99 cycles
   ==========  =============  =============  =================================

"Pass" means that the run passed and its ports equal the merged RTL's in every
cycle. In every copy and at both periods the record probe compared all 446
record reads with a copy of both banks, the sums probe saw none of the 1,556
sum writes go to the half that the rate controller held, and the longest
window turnaround was 24 cycles, as with the merged RTL. The checks refused
three faulty copies at 8.695 ns: the study's four-credit FIFO (d4), whose
ports differ in 11 of 12 runs, a1 holding the other half's sums (the sums
probe fires in 10 of 12 runs), and d1 writing each record to the wrong slot
(the record probe fails in 5 runs)::

   ERROR: .../sums_check.sv:18: sums_check: the analyzer writes the sums of held half 1
   ERROR: .../record_check.sv:30: record_check: half 0 slot 0 read 995, written 1345

The equivalence checker proved the DCT's netlist (unit synthesis of the
patched DCT) equal to the merged RTL's DCT from reset in 11 s, and refused the
copy with the rounding constant 8,191 (run *equiv-dct*). The lockstep beside
the merged RTL's DCT compared 4,090,298 coefficients over four seeds of 2,000
macroblocks, 4,056,576 of them against the specification's formula, and
every output bit in every cycle over 500 macroblocks, with no difference, and
it refused the rounding fault (run *lockstep-dct*). The quantizer of d3 drops
registers, so its unit netlist was compared with the registers free: equal
from reset, and a copy that takes the address from the wrong mark is refused
(run *equiv-quant*). The same comparison also proved the DCT's netlist from
``make unit-area`` equal to the merged RTL's DCT.

Sign-off's design, bench, coverage and mutant checks passed on the recovered
RTL (run *mut-recovered*), and its design and bench checks on the 1080p60
level (run *p60-final*, 16 of 16 items).

Mutants
-------

The mutants caught 29 of 30 over all modules and 18 of 20 in control logic
(bars 26 and 14). Three survive, all in the rate controller::

   note: survivor 8 (all): rtl/venc_rate_ctrl.v:441: bit 1 of a constant inverted in 'act_step == 3'd4', in the logic of u_rate_ctrl.act_last
   note: survivor 92 (control): rtl/venc_rate_ctrl.v:122: '~empty_window' stuck at 1, in the logic of u_rate_ctrl.needs_budget
   note: survivor 104 (control): rtl/venc_rate_ctrl.v:425: u_rate_ctrl.budget_start stuck at 0 as the condition of 'mul_step <= 3'd0;', in the logic of u_rate_ctrl.mul_acc

Mutants 92 and 104 are the survivors of release 1.0's default draw, with the
reasons given in the record Mutants. Mutant 8 is in a1's new logic. It ends
each ``n * ACT`` at step 6 instead of 4, so the two extra steps select bits 5
and 6 of the 5-bit ``n``. Sign-off's simulator reads those bits as 0, so the
product stays right and the records are read every seven cycles instead of
five, all sixteen within 106 cycles, long before the last scale of the window
is needed and before the next window's first record. No port moves. The
four-state simulator reads them as unknown, and the testbench fails the same
copy in 5 of 12 runs with an unknown ``bs_tdata``. The testbench is locked, so
the survivor is listed.

Two more draws ran on the recovered RTL (runs *mut-seed2*, *mut-seed3*), and
both pass the bars: 26 of 30 and 17 of 20 with seed 2, 29 of 30 and 19 of 20
with seed 3. Seed 2's survivors in the changed units' files are the window's
clock request stuck at 1 (100), which changes the power only and which the
gating check catches, as in release 1.x's seed-2 draw. Its others lie in
units that no candidate changed (pixel input 5 and 29, window SRAM wrapper 16,
a clock gate's test enable 19, variable-length coder 90 and 96). Seed 3 leaves
the quantizer's clock request with ``qt_req`` stuck at 1 (107), power only,
and bit 4 of ``W`` stuck at 0 in a1's budget subtraction (8). The same fault
made by hand in the merged RTL's budget register, and in the recovered RTL,
passes all twelve runs with every port cycle unchanged, so the testbench never
reaches a window whose base scale turns on that bit of ``W``. It is a gap of
the testbench that a1 did not open, and it is listed.

Area
----

The unit alone is ``make unit-area`` on the copy with that candidate, the
channel by unit is ``tools/channel_units.sh``, which synthesizes the channel
with the hierarchy kept across the unit borders and groups its cells, and the
channel flat has the settings of ``make synth``. All at the slow corner, with
3 threads. ``tools/area_trials/synth_whole.sh`` and ``synth_hier.sh`` on the
merged and the recovered RTL gave the same figures as the flat and by-unit
runs below.

.. table:: Each candidate alone on the merged RTL, 1080p50 (8.695 ns)

   =========  ====================  =====================  ===================  =====================  ================
   Candidate  Unit alone (um2)      Registers, estimate    Channel by unit,     Channel flat (um2)     Flat estimate
                                    slack (ns)             the unit (um2)                              slack (ns)
   =========  ====================  =====================  ===================  =====================  ================
   a1         60,462 to 56,336      440 to 374,            67,437 to 63,535     793,753 to 789,404     +0.19 to +0.17
                                    +0.08 to +0.12
   d1         93,269 to 70,222      1,017 to 729,          87,117 to 66,572     793,753 to 770,722     +0.19 to +0.19
                                    +0.19 to +0.21
   d2         47,301 to 42,179      547 to 442,            38,039 to 31,871     793,753 to 787,464     +0.19 to +0.13
                                    +0.46 to +1.70
   d3         69,444 to 68,563      690 to 674,            64,683 to 65,316     793,753 to 796,086     +0.19 to +0.19
                                    +0.01 to +0.04
   c          252,808 to 251,395    2,687 to 2,687,        253,980 to 252,648   793,753 to 793,845     +0.19 to +0.19
                                    +0.23 to +0.03
   All five                                                                     793,753 to 758,612     +0.19 to +0.22
   =========  ====================  =====================  ===================  =====================  ================

.. table:: Each candidate alone on the merged RTL, 1080p60 (7.407 ns)

   =========  ====================  =====================  ===================  =====================
   Candidate  Unit alone (um2)      Estimate slack (ns)    Channel by unit,     Channel flat (um2)
                                                           the unit (um2)
   =========  ====================  =====================  ===================  =====================
   a1         61,257 to 57,488      +0.02 to +0.06         68,156 to 64,635     797,999 to 794,422
   d1         93,654 to 70,628      +0.12 to +0.17         87,459 to 67,075     797,999 to 774,855
   d2         47,343 to 42,250      +0.84 to +0.67         37,935 to 31,952     797,999 to 791,449
   d3         69,972 to 69,126      +0.03 to +0.03         65,124 to 64,966     797,999 to 799,259
   c          255,575 to 254,197    +0.02 to +0.09         256,386 to 259,743   797,999 to 801,409
   All five                                                                     797,999 to 764,781
   =========  ====================  =====================  ===================  =====================

The unit-alone figures of 1080p50 equal the study's to the unit (a1 4,126,
d1 23,047, d2 5,122, d3 880 um2 saved), since the merge changed none of these
units. Together the five save 35,141 um2 (4.4%) of the flat channel at
8.695 ns and 33,218 um2 at 7.407 ns, and 475 registers. The d3 and DCT
savings, 880 and 1,413 um2 alone, are smaller than the 1,000 to 3,400 um2 by
which one unit moves between two channel syntheses, so inside the channel
they do not show by themselves. The flat synthesis at 7.407 ns misses the
clock by 1.30 to 1.39 ns with ideal clocks in every copy, release 1.4's RTL
included, and comes to -0.02 ns with its clock-tree estimate in each, so no
candidate makes the 1080p60 grade's synthesis worse. The cells by unit of
release 1.4's RTL (release 1.2's sources with ``eco/fifo_full_rtl.patch`` and
``eco/input_held_rtl.patch``), the merged and the recovered RTL stand in the
specification (VENC channel specification, Planned size).

Runs
----

``COPY`` is a copy of ``rtl/`` in ``build/recovery/NAME``: ``base`` from commit
``a10fee5``, each candidate's with its study patch, ``final`` with all five
(equal to ``rtl/``), ``r14`` from commit ``a15a7f0`` with the two RTL patches of
``eco/``. ``P`` is ``runs/area/trials/rtl``.

.. table:: Runs of the area recovery

   ================  =====================================================================  ================================
   Run               Command                                                                Output
   ================  =====================================================================  ================================
   *trace-NAME*      ``PROBES="P/common/turn_probe.sv P/a1_rate/sums_check.sv               ``build/recovery/trace``
                     P/d1_records/record_check.sv" tools/port_trace.sh OUT COPY PERIOD
                     build/recovery/trace/base-PERIOD``, first for ``base`` without the
                     reference
   *unit-NAME*       ``make unit-area GRADE=G UNITS=UNIT UNIT_RTL=COPY/*.v                  ``build/recovery/unit-G``
                     UNIT_AREA_DIR=build/recovery/unit-G/NAME UNIT_THREADS=3``
   *units-NAME*      ``tools/channel_units.sh build/recovery/units-G/NAME COPY G``          ``build/recovery/units-G``
   *equiv-dct*       ``tools/area_trials/dct_synth.sh``, then ``dct_equiv.sh`` with         ``build/recovery/dct-trials``
                     ``REF_RTL`` the merged DCT, on the patched and on the faulty copy
   *lockstep-dct*    ``tools/area_trials/dct_lockstep.sh mcm COPY/venc_dct.v SEED 2000``,   ``build/recovery/dct-trials``
                     seeds 1 to 4, ``PLUSARGS=+strict`` over 500, and the faulty copy
   *equiv-quant*     ``tools/unit_equiv.sh OUT venc_quant NETLIST base/rtl/venc_quant.v``   ``build/recovery/equiv-d3``
                     on the unit netlist of *unit-final*, and on a copy reading
                     ``side_pipe[2]``
   *mut-recovered*   ``signoff run signoff/venc2.toml --only                                ``build/chk/mut-recovered``
                     design,bench,coverage,mutants -j 4 --out build/chk/mut-recovered``
   *p60-final*       ``signoff run signoff/venc2_p60.toml --only design,bench -j 4 --out    ``build/chk/p60-final``
                     build/chk/p60-final``
   *mut-seedN*       ``signoff run signoff/venc2.toml --only mutants -j 4 --seed N --out    ``build/chk/mut-recovered-seedN``
                     build/chk/mut-recovered-seedN``, N 2 and 3
   *equiv-channel*   ``tools/unit_equiv.sh OUT venc NETLIST COPY/*.v`` on the flat          ``build/recovery/equiv-channel``
                     netlist of *units-final* and ``base``, with the SRAM Liberty files
                     added to ``LIBS``, ``CLOCKS="clk hclk"``, ``RESET="{rst_n: 0,
                     hresetn: 0}"``, ``CONSTANTS="{scan_en: 0}"``, ``BUDGET_S=900``
   ================  =====================================================================  ================================

What was not run, and weak points
---------------------------------

- No candidate was placed, routed or timed with wires. Each shared window flop
  now drives one SRAM of each row across the band, and a1's window sums cross
  from the analyzer at the west end into the rate controller's test cycle.
  Both paths are for the placement trial of release 2.0.
- Only the DCT and the quantizer were proven equal by the equivalence
  checker. a1, d1 and d2 rest on the port trace of the twelve runs and the
  probes. A proof of the whole recovered channel's flat netlist against the
  merged RTL, registers free, gave no answer within its 900 s (run
  *equiv-channel*: "544 registers have no partner", search budget used up
  at 836 s). d1 and d2 are not equal at their own unit's ports for every input
  (d1 loses the other half's records, d2 the coefficient bits above the
  range that the DCT gives), and a1 moves the internal scale handshake.
- The quantizer's proof lets the reference's unknown values take any value,
  as the project's equivalence step does, since the reference RTL reads an
  array past its end.
- The unit areas move by about 1,000 to 3,400 um2 from one channel synthesis
  to the next, so the savings of d3 and of the DCT graphs are only seen in
  the unit alone.
- The hand-made faults of mutant 8 (default draw) and of seed 3's mutant 8
  ran in the simulator of the project, not in sign-off's.
- The trace compares the twelve runs of the locked testbench only. A port
  cycle that no run reaches is not covered, as seed 3's mutant 8 shows for
  the budget.
