# VENC channel

VENC is one channel of a broadcast capture chip: a VC-3-class intra video
encoder that codes 4:2:2 10-bit 1080p video to a constant frame size, with
macroblock rate control. Pixels arrive on a 32-bit AXI4-Stream, pass a
two-lane 8x8 DCT and are coded in two passes over windows of sixteen
macroblocks. The bitstream leaves on a 64-bit AXI4-Stream, and software loads
the tables and frame settings over AHB-Lite. It is one flat hardened block in
IHP SG13G2, built from one RTL as two products, each in two grades:

| Product | Grade | Level | Core clock | SRAMs | Die (um) |
|---|---|---|---|---|---|
| Channel | 1080p50 | `venc2` | 115 MHz | 13 | 3,288.96 x 1,111.32 |
| Channel | 1080p60 | `venc2_p60` | 135 MHz | 13 | the same outline |
| Four-SRAM window derivative | 1080p50 | `venc2_w4` | 115 MHz | 9 | 3,288.96 x 1,031.94 |
| Four-SRAM window derivative | 1080p60 | `venc2_w4_p60` | 135 MHz | 9 | the same outline |

The two grades of a product have the same outline, pins and supply taps, so a
chip takes either by swapping its views. Every `make` target builds the
channel's 1080p50 grade, or another with `GRADE=p60`, `GRADE=w4` or
`GRADE=w4_p60`.

The channel is the main product. Release 2.0 is its second generation, a new
layout from the RTL in a smaller outline, with the function, throughput, fixed
latencies, test, thirteen SRAMs, ports, clocks, modes, pins and tap positions
of release 1.4 and the two late status bits (`FIFO_FULL` and `INPUT_HELD`) as
ordinary logic.

The derivative serves a second capture chip that needs the channel in less
area. It codes exactly as the channel does, cycle for cycle at every port, but
holds the coefficient window in four `RM_IHPSG13_1P_1024x64_c2_bm_bist`
instead of eight 512x64, so it has nine SRAMs, a single-row floorplan and a
die 7.1% smaller. The define `VENC_WINDOW_1024`, which the derivative's design
descriptions give, selects it; without it the RTL is the channel's. The
derivative departs from the requirements' eight window SRAMs and thirteen BIST
targets by design and holds every other requirement (specification, Four-SRAM
window derivative).

Every release builds from its own commit. `make release RELEASE=2.0
GRADE=p50` checks out that release's commit in a work tree under
`build/release`, runs its own release sign-off there and compares the keys of
its results with the table of releases (`runs/releases.tsv`).

## Targets and results

This is release 2.2, from commit `4ada98e`, which lays out all four levels
afresh from the RTL with three faults mended: a transfer at the first or
second `hclk` edge after `hresetn` rises is served, `INPUT_HELD` stays clear
while a new frame's first beat waits untaken, and the RTL's turnaround check
rests in BIST mode (release note, Release 2.2). `make signoff
SIGNOFF_ARGS=--release` for `GRADE=p50`, `p60`, `w4` and `w4_p60`, one after
the other from one clean checkout of that commit with an empty `HOME`, gave
**SIGNOFF PASS** for `venc2`, `venc2_p60`, `venc2_w4` and `venc2_w4_p60`, each
with 30 checks passed and the lock check among them, and every project check
of `make signoff` passed (`make` took 1,158, 1,750, 1,437 and 1,494 s,
layout included; run record Release runs, Release 2.2). The kit's extra DRC rules, which a release run leaves out, ran as sign-off's DRC group alone on the release runs' databases and found no marker on any of the four layouts (run record Release runs, Release 2.2).

Figures are from sign-off's own reports and the project's checks in the
release runs (`release-2.2`, `release-2.2-p60`, `release-2.2-w4` and
`release-2.2-w4-p60`). Power and IR figures are estimates, since the kit's
SRAM models lack some of the data.

### The channel

![Routed layout of the channel, 1080p50 grade, with its SRAMs named and the spare groups outlined](doc/venc2_routed.png)

![Routed layout of the channel, 1080p60 grade, with its SRAMs named and the spare groups outlined](doc/venc2_p60_routed.png)

| Target | Limit | 1080p50, `venc2` | 1080p60, `venc2_p60` |
|---|---|---|---|
| Setup slack, every mode, slow corner (1.08 V, 125 C, 5% OCV) | at least 0 | +0.531 ns (`func`, `bist`, 8.695 ns), +18.19 ns (`shift`) | +0.076 ns (`func`, `bist`, 7.407 ns), +18.99 ns (`shift`) |
| Hold slack, every mode and corner | at least 0 | +0.054 ns (fast corner) | +0.073 ns (fast corner) |
| Register skew / insertion delay, every corner | 0.6 / 3.0 ns | 0.262 / 2.658 ns at most (slow) | 0.325 / 2.605 ns at most (slow) |
| SRAM clock lead, slow corner | 0.8 to 1.3 ns | 0.858 to 1.026 ns | 0.943 to 1.046 ns |
| Static IR drop at 1.2 x power-virus power | 24 mV | 5.02 mV (sign-off), 6.03 mV (`make ir-maps`, worst rail) | 6.13 mV (sign-off), 7.36 mV (`make ir-maps`) |
| Power-virus power, steady window, typical corner | | 157.02 mW (estimate, `make power-table`) | 184.12 mW (estimate) |
| Die, both grades in one outline | at most 3,668,000 um2 | 3,288.96 x 1,111.32 um (3,655,087 um2) | the same outline |
| Utilization on the function's cells / spares beside | 55 to 57% / at most 0.5 points | 55.8% / 0.48 points (39 groups) | 56.2% / 0.48 points (39 groups) |
| Cells | at most 62,000 | 45,500 synthesized, 56,390 placed with the spares | 46,021 synthesized, 57,037 placed |
| Standard-cell area | | 964,796 um2 (release 2.0: 968,529) | 970,290 um2 (release 2.0: 970,787) |
| Sustained throughput | at most 256 cycles per macroblock | 256.0 (`+test=sustained`) | 256.0 at 135 MHz |
| Power-virus throughput | at most 281 / 275.7 cycles per macroblock | 259.1 (`+test=virus`, window of 8,290 cycles) | 259.1 at 135 MHz |
| Scan shift and memory BIST on the final netlist | pass | pass, 8 chains of 1,008 and 1,007 flops (`make scan-sim`, sign-off's netlist runs) | pass |
| DRC (main and extra rules), antennas and LVS | no marker | 0, 0 and 0 | 0, 0 and 0 |

### The four-SRAM window derivative

![Routed layout of the derivative, 1080p50 grade, with its SRAMs named and the spare groups outlined](doc/venc2_w4_routed.png)

![Routed layout of the derivative, 1080p60 grade, with its SRAMs named and the spare groups outlined](doc/venc2_w4_p60_routed.png)

| Target | Limit | 1080p50, `venc2_w4` | 1080p60, `venc2_w4_p60` |
|---|---|---|---|
| Setup slack, every mode, slow corner (1.08 V, 125 C, 5% OCV) | at least 0 | +0.521 ns (`func`, `bist`, 8.695 ns), +18.20 ns (`shift`) | +0.006 ns (`func`, `bist`, 7.407 ns), +18.80 ns (`shift`) |
| Hold slack, every mode and corner | at least 0 | +0.067 ns (fast corner) | +0.075 ns (fast corner) |
| Register skew / insertion delay, every corner | 0.6 / 3.0 ns | 0.238 / 2.536 ns at most (slow) | 0.186 / 2.437 ns at most (slow) |
| SRAM clock lead, slow corner | 0.8 to 1.3 ns; window SRAMs of the 1080p60 grade 1.25 to 1.6 ns | 1.003 to 1.050 ns, every SRAM | window 1.368 to 1.396 ns, others 0.977 to 1.033 ns |
| Static IR drop at 1.2 x power-virus power | 24 mV | 4.48 mV (sign-off), 5.38 mV (`make ir-maps`, worst rail) | 5.26 mV (sign-off), 6.31 mV (`make ir-maps`) |
| Power-virus power, steady window, typical corner | | 129.20 mW (estimate, `make power-table`) | 151.89 mW (estimate) |
| Die, both grades in one outline | at most 3,460,000 um2 | 3,288.96 x 1,031.94 um (3,394,009 um2) | the same outline |
| Utilization on the function's cells / spares beside | 55 to 57% / at most 0.5 points | 55.5% / 0.45 points (35 groups) | 56.0% / 0.48 points (38 groups) |
| Cells | at most 62,000 | 44,527 synthesized, 52,924 placed with the spares | 45,105 synthesized, 53,741 placed |
| Standard-cell area | | 916,319 um2 (release 2.1: 924,936) | 925,036 um2 (release 2.1: 922,869) |
| Sustained throughput | at most 256 cycles per macroblock | 256.0 (`+test=sustained`) | 256.0 at 135 MHz |
| Power-virus throughput | at most 281 / 275.7 cycles per macroblock | 259.1 (`+test=virus`) | 259.1 at 135 MHz |
| Port trace against the channel, every run, both periods | equal | equal (`make port-trace-w4`, the BIST run as the specification states) | the same RTL and runs |
| Scan shift and memory BIST on the final netlist | pass | pass, 8 chains of 965 flops, all 9 SRAMs (sign-off's netlist runs); `bist_done` exactly 20,488 cycles after `bist_start` on the RTL (`make bist-check`) | pass |
| DRC (main and extra rules), antennas and LVS | no marker | 0, 0 and 0 | 0, 0 and 0 |

## Releases

| Release | Commit | Levels | Content |
|---|---|---|---|
| 2.2 | `4ada98e` | `venc2`, `venc2_p60`, `venc2_w4`, `venc2_w4_p60` | Three RTL faults mended (AHB transfer after `hresetn`, `INPUT_HELD` at a waiting first beat, turnaround check in BIST mode), all four levels laid out afresh |
| 2.1 | `4d9a119` | `venc2`, `venc2_p60`, `venc2_w4`, `venc2_w4_p60` | The four-SRAM window derivative beside release 2.0's channel, which it rebuilds key for key |
| 2.0 | `6b0679a` | `venc2`, `venc2_p60` | Second generation in a smaller outline, status bits 4 and 5 in the RTL |
| 1.4 | `a15a7f0` | `venc_metal`, `venc_p60_metal` (on `venc_spare`, `venc_p60_spare`) | `STATUS` bit 5, `INPUT_HELD`, as a metal-only change on spare cells |
| 1.3 | `079777d` | `venc_eco`, `venc_p60_eco` | `STATUS` bit 4, `FIFO_FULL`, as an ECO |
| 1.2 | `8326e4b` | `venc`, `venc_p60` | The 1080p60 grade |
| 1.1 | `8d79eb7` | `venc` | Closure of release 1.0's open items |
| 1.0 | `c892a01` | `venc` | First release |

`make release RELEASE=1.4 GRADE=p60` rebuilds a release from its commit and
compares the keys of its results with `runs/releases.tsv`. Release 1.4 of both
grades was rebuilt that way, key for key (run record Releases rebuilt from their
commits).

## Open items

- The global route ends with single-track overflow on 24 (channel, 1080p50),
  16 (channel, 1080p60) and 1 (derivative, 1080p50) gcell edges, at band
  macro corners and in the band, and on none in the derivative's 1080p60
  grade. Detailed routing ends with no violation in every level.
- The 1080p60 grades meet setup with little margin: +0.076 ns in the channel
  (the window's read select into `u_window.wrd_coef[33]`) and +0.006 ns in
  the derivative (the quantizer's queue pointer into the run-level coder's
  entries), with `pix_tuser` into the pixel input's clock gate next at
  +0.014 ns in the derivative (run record RTL faults of release 2.1).
- The equivalence of the merged RTL with release 1.4's takes the pixel
  input's clock gate as a wire in both, since the checker could not decide
  with the gate as a cell. The recovered RTL rests on the port trace of every
  bench run and the unit proofs, and a whole-channel proof gave no answer
  within its budget.
- Sign-off's mutant draw leaves mutants 8 and 105 in the rate controller
  alive on every level, and the derivative's draw also 92 (rate controller)
  and 22, 23 and 28 (its BIST). Mutant 8 sets the step count of `n x ACT` one
  step longer, which reads bits beyond a 5-bit vector that the two-state
  simulation of sign-off reads as 0, so no coded word changes (run record
  Mutants). The three BIST survivors change nothing at a port in the bench;
  `make bist-check` refuses all three, mutant 28 only through unknown start
  values.
- The port trace of the derivative leaves the unit boundaries out from the
  first cycle of `bist_hold` to the end of the next core reset, and the
  packer's and FIFO's data words until they are next loaded, since the
  datapath holds stale words there in both designs. In the BIST run this
  leaves the first, stopped BIST compared at the ports alone (run record Port
  trace of the four-SRAM window against release 2.0).
- The port traces against releases 1.4 and 2.0 compare only the bench runs
  that the three mends leave alone, since the others now differ by design
  (run record Port trace of the four-SRAM window against release 2.0).
- The testbench, now the project's own rather than a locked file, was
  changed beyond its fabric-reset expectation and the three new checks: its
  time in ps now comes from a module of its own, without which sign-off's
  simulator ran the clearing-cycle trials at unmatched phases, and two checks
  were added for surviving mutants (a write's data taken in the first cycle
  of the data phase, and a beat without `pix_tuser` behind the fill of a
  frame's last macroblock).

## Using it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout's Python module, the `signoff` command, and the in-house
synthesis, layout, simulation and equivalence tools that the README of `tools/`
lists with their versions and steps. Add `GRADE=p60` to any target for the
channel's 1080p60 grade, and `GRADE=w4` or `GRADE=w4_p60` for the
derivative's grades. Each level's files go to `build/LEVEL`, such as
`build/venc2` or `build/venc2_w4_p60`.

| Command | What it does |
|---|---|
| `make ci` | The test command. It checks the release table's commits and its negative first, then runs one job for each grade side by side, 4 threads each, with the output of each grade in `build/ci/GRADE.log` and a line for each step as it ends. For every grade it runs sign-off of the sources, bench, coverage and mutants, the flow through placement and the equivalence of the placed netlist; for both grades of the channel and the derivative's 1080p50 grade also the clock-gate closing check, early sign-off and the floorplan check. The 1080p50 grade adds the port trace, equivalence and late-logic mutants against release 1.4, the power-virus activity check, the BIST check, the negatives and the spare flops' case of the hand-off SDC check. The derivative's 1080p50 grade adds the bank-plan check, the power-virus activity check, the BIST check, the port traces of the base configuration against release 2.0 and of the derivative against the base, and the negatives. It ends with `ci: N passed, M failed` and fails if any step failed or did not run (`CI_GRADES` chooses the grades) |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make signoff` | The grade's layout to GDS, then `signoff run` on it (`signoff/LEVEL.toml`) with the project's own checks |
| `make antenna-strict` | The kit's antenna deck, made stricter at run time, on the final GDS (not in `make signoff`, half an hour or less) |
| `make clock-report` | Skew, insertion delay and SRAM clock lead at every corner and mode, on the hand-off extraction, which equals sign-off's |
| `make em-check` | Current density of every grid segment, via array and tap against the kit's limits at 1.2 times the power-virus power, from sign-off's current files (part of `make signoff`) |
| `make handoff` | The hand-off views in `build/venc2/handoff` (`build/venc2_p60/handoff`): GDS, abstract, netlist, SPEF of each corner, SDC of each mode, and a timing view of each mode at each corner (`venc_func_slow.lib` to `venc_bist_fast.lib`) |
| `make handoff-check` | Reads every hand-off view back against the DEF, the flat layout and sign-off's parasitics; a timing view may leave a port up to 10 ps less slack than the flat layout and at most 5 ps more |
| `make handoff-check-grades` | The abstracts of the two grades of a product, the channel's or the derivative's, have the same outline, pins and taps |
| `make power-table` | Power of one channel at the typical and slow corners for the power virus, the sustained workload and an idle channel, from simulations of the final netlist |
| `make port-trace` | The bench runs of the grade that the fixes since release 2.0 leave alone (`RELEASED_RUNS` in the Makefile), on release 1.4's RTL (its commit's sources with the two status-bit patches, from history) and on `rtl/`, with the ports traced in every `clk` cycle and compared; `PORT_TRACE_ARGS=` compares the unit boundaries too (part of `make ci`) |
| `make port-trace-negative` | Copies of `make port-trace`'s traces of `rtl/` with a port changed in one cycle, the last cycle cut and a trace lost, compared as `make port-trace` compares them, each of which must be refused for that fault (part of `make ci`) |
| `make port-trace-w4` | Every bench run of the four-SRAM derivative (`design_venc2_w4.json`) at 8.695 and 7.407 ns against the base configuration (`design_venc2.json`) of the same checkout, traced in every `clk` cycle at the ports and at every unit boundary but the window's SRAM side, the boundaries left out from the first cycle of `bist_hold` to the end of the next core reset, the BIST run up to the synchronized `bist_start` with `bist_done` exactly 10,240 cycles later (run record Port trace of the four-SRAM window against release 2.0; part of `make ci`) |
| `make port-trace-w4-negative` | The same comparison on a copy of the derivative whose window March stops at word 511, and on traces with one planted fault each, which must each be refused for that fault (part of `make ci`) |
| `make port-trace-base` | The same trace of the base configuration, equal to release 2.0's RTL in every cycle of the runs in `RELEASED_RUNS` (part of `make ci`) |
| `make equiv-release14` | The equivalence checker on the merged RTL of commit `a10fee5` against release 1.4's RTL, both synthesized, with the pixel input's clock gate taken as a wire (part of `make ci`) |
| `make equiv-defines-negative GRADE=w4` | The derivative's placed netlist against a reference elaborated without its defines, as eight 512x64 window SRAMs, which the equivalence check must refuse (part of `make ci`) |
| `make late-mutants` | 33 mutants of the `FIFO_FULL` and `INPUT_HELD` logic, each of which the bench must fail (part of `make ci`) |
| `make check-spare-reach` | Every output of each spare group reachable on Metal1 to Metal4 with every routed net held (part of `make all`); its negative covers a group |
| `make gating-check` | Every clock gate closes within the specified cycles once its unit is idle (part of `make ci`) |
| `make bist-check` | In the BIST run, every SRAM's BIST reads and writes follow the whole March C- word by word, never without `BIST_MEN`, and `bist_done` rises exactly 20,488 cycles after `bist_start` with the four-SRAM window (10,248 in the base channel); its negative refuses four March faults that the bench passes (part of `make ci` for `GRADE=p50` and `w4`) |
| `make bank-plan GRADE=w4` | Simulates the four-SRAM window with its wrappers and requires the two coefficients of every DCT pair in two banks, a block in 64 places and every zigzag group in one word of each bank; its negative refuses the plain rule (part of `make ci`) |
| `make check-floorplan-w4-negative GRADE=w4` | The floorplan check on copies of the derivative's placed layout with `u_sram_fifo_lo` in the opening and a window SRAM off its x, each of which must fail (part of `make ci`) |
| `make floorplan-trial-single-row GRADE=w4` | The derivative's placement trial: clock trees and a global route of their own, the plan's paths by unit, the SRAM clock leads and the overflow by place (`TABLE_PLACE=west` or `east`; run record Floorplan trial of the four-SRAM window derivative) |
| `make area-breakdown` | Standard-cell area of the final layout by kind and by unit, against the synthesized netlist, with the causes of ties, hold and repair buffers and the make-up of the outline, in `runs/area/`; fails unless the parts add up to sign-off's cell area (`AREA_BUILD=FOLDER` reads another build, such as a release's) |
| `make unit-area` | Each unit synthesized on its own at the grade's core period with its ports at a quarter of the period (`UNITS` to choose units, `UNIT_RTL` for a trial copy of the sources, `UNIT_AREA_DIR` for its folder) |
| `make unit-area-context` | Each unit's area inside the whole channel, optimized across the unit borders and then grouped by unit, within 0.2% of the flat synthesis (`UNIT_RTL`, `UNIT_AREA_CONTEXT_DIR`) |
| `make area-edge-congestion` | The router's usage and capacity on Metal2 to Metal5 in bands of depth from every macro pin edge of a layout, routed afresh with the flow's layers and adjustments, in `build/area` (`AREA_FINAL` names the final views to read, `AREA_DEF` a placed trial instead) |
| `make area-floorplan-trial` | The final netlist (`AREA_FINAL`) placed without timing in a trial outline of today's width, with today's window rows or four 1024x64 window SRAMs along the north edge (`AREA_PLAN=rows` or `single_row`), chosen pin-edge keep-outs and core height, and a picture |
| `make floorplan-trial` | On the route stage's global route: the `func` mode's worst setup path by group, by unit and for each path of release 2.0's plan, the overflowing gcell edges sorted by where they lie against the macros, and the routed floorplan check, in the route folder's `trial` (run record Floorplan trial of release 2.0) |
| `make check-floorplan-stacked-negative` | The floorplan check on a copy of the placed layout with `u_sram_fifo_lo` stacked above `u_sram_fifo_hi`, which must fail on the FIFO column |
| `make endpoint-slack` | Every endpoint under 1.5 ns of slack by unit, with a histogram, in each mode at the slow and fast corners |
| `make worst-paths` | The five worst setup and hold paths of `func` on sign-off's parasitics |
| `make picture-routed` | The routed pictures above |
| `make release RELEASE=1.4` | Rebuilds a release from its own commit: a work tree of the commit in `build/release/1.4-p50/src` (with `GRADE=p60`, `1.4-p60`) with its own build folder and an empty `HOME`, that commit's `make signoff SIGNOFF_ARGS=--release`, and every key of its results compared with the release table `runs/releases.tsv` (about 70 minutes for release 1.4) |
| `make release-check` | Every commit of the release table is in the clone and an ancestor of `HEAD`; a shallow clone fetches its history first (part of `make ci`) |
| `make release-check-negative` | The key comparison refuses a planted key, a missing or cut file, a changed GDS shape and a malformed row, and `release-check` a commit that the clone lacks (part of `make ci`) |
| `python3 tests/gen_cases.py` | Writes the testbench cases from the reference model |
| `python3 model/check_model.py` | Checks the reference model |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, release note |
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/` | Testbench, generated cases and their generator, probes and the checks' test cases |
| `model/` | Bit-exact reference model and the rate-control study |
| `constraints/` | SDC for the modes `func`, `shift` and `bist`, and the 1080p60 grade's settings |
| `flow/` | Layout settings and hook scripts; `flow/p50/` and `flow/p60/` hold each grade's own settings (the 1080p60 ones also serve the derivative's 1080p60 grade), `flow/w4/` the derivative's floorplan and settings and `flow/w4_p60/` its 1080p60 grade's |
| `eco/` | The late-change patches and scripts of releases 1.3 and 1.4, outside the build and CI; they run at those releases' commits, `079777d` and `a15a7f0` (`make release RELEASE=1.3` or `1.4`) |
| `scripts/` | The project's own checks and the hand-off view scripts |
| `tools/` | Everything that names the in-house tools |
| `signoff/` | Sign-off configurations of the four levels, and the locked limits of releases 2.1, 2.0 and 1.x |
| `runs/` | Table of runs and a record of each run that decided something; `runs/area/` holds the generated area tables, and `runs/releases.tsv` the commit, levels and result keys of every release |

The run record Area study for a smaller outline measures where the block's area goes and what each way of recovering it would give the next generation's outline.
