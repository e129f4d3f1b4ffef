# VENC channel

VENC is one channel of a broadcast capture chip: a VC-3-class intra video
encoder that codes 4:2:2 10-bit 1080p video to a constant frame size, with
macroblock rate control. Pixels arrive on a 32-bit AXI4-Stream, pass a
two-lane 8x8 DCT and are coded in two passes over windows of sixteen
macroblocks. The bitstream leaves on a 64-bit AXI4-Stream, and software loads
the tables and frame settings over AHB-Lite. It is one flat hardened block in
IHP SG13G2 with thirteen SRAM macros, in two grades from one RTL and one
outline:

| Grade | Level | Core clock | For |
|---|---|---|---|
| 1080p50 | `venc_metal` (release 1.4), `venc_eco` (1.3), `venc` (1.0 to 1.2) | 115 MHz | chips that capture up to 1080p50 |
| 1080p60 | `venc_p60_metal` (release 1.4), `venc_p60_eco` (1.3), `venc_p60` (1.2) | 135 MHz | chips that capture 1080p60 |

Both grades have the same outline, pins and supply taps, so a chip takes
either by swapping its views. Every `make` target builds the 1080p50 grade,
or the 1080p60 grade with `GRADE=p60`.

Release 1.4 adds bit 5 of `STATUS`, `INPUT_HELD`, which tells the chip's
driver that the channel held the frame-store reader back inside a frame. It
is made in two steps on release 1.3's layout of each grade. The spare base
(`ECO=spare`, levels `venc_spare` and `venc_p60_spare`) puts 39 groups of 17
spare cells into fill space and routes only their tie nets. The metal-only
ECO (`ECO=metal`, levels `venc_metal` and `venc_p60_metal`) then builds the
new bit on named spare cells by changing only metal and vias: no cell or fill
cell is added, removed or moved, and each of the 49 changed nets keeps its
wiring and gains or loses only branches. `make` still builds releases 1.2 and
1.3 byte for byte on the way. Release 1.3 added bit 4, `FIFO_FULL`, as an ECO
on release 1.2's layouts. No pin, tap or outline changed in either release, so
a chip takes release 1.4 by swapping views.

![Routed layout of the 1080p50 grade's metal-only ECO with its SRAMs named and the spare groups outlined](doc/venc_metal_routed.png)

![Routed layout of the 1080p60 grade's metal-only ECO with its SRAMs named and the spare groups outlined](doc/venc_p60_metal_routed.png)

This is release 1.4, from commit `a15a7f0`. `make signoff
SIGNOFF_ARGS=--release` and then `make signoff GRADE=p60
SIGNOFF_ARGS=--release`, from one clean checkout of that commit, built each
grade's four levels (70 and 67 minutes) and gave **SIGNOFF PASS** for all
eight: release 1.2's layouts and release 1.3's ECO layouts, rebuilt byte for
byte, the spare bases and the metal-only ECOs (run record Release runs,
Release 1.4). The kit's extra DRC rules, which a release run leaves out,
passed on both metal-only layouts in runs of their own. The release note
(Release 1.4, in `doc/`) gives the changes and limits.

## Targets and results

Figures are from sign-off's own reports and the project's checks on the
metal-only ECO of each grade (runs `metal-p50-1` and `metal-p60-1`). Where a
target is the ECO's own, it compares with the spare base (runs `spare-p50-1`
and `spare-p60-1`), and the spare base with release 1.3. Power and IR figures
are estimates, since the kit's SRAM models lack some of the data.

### 1080p50 grade, `venc_metal`

| Target | Limit | Measured |
|---|---|---|
| Setup slack, every mode, slow corner (1.08 V, 125 C, 5% OCV) | at least 0 | +0.272 ns (`func`, `bist`), +18.46 ns (`shift`) |
| Hold slack, every mode and corner | at least 0 | +0.076 ns (fast corner) |
| Metal-only ECO: worst setup and hold slack per mode and corner against the spare base | at most 5 ps lower | 3.9 ps lower at most (`shift` setup, slow corner), the others within 1.1 ps |
| Spare base: the same against release 1.3 | at most 5 ps lower | 0.7 ps lower at most |
| Metal-only ECO: cells and nets | no cell or fill added, removed, moved or resized; changed nets keep their wiring | none; 27 changed nets kept their wiring and Metal5, 22 nets are new (`make metal-compare`) |
| Spare cells | about 40 groups of 17, at most 0.5 points of utilization | 39 groups, 663 cells, 0.45 points beside the function's 56.5% |
| Register skew, every corner | 0.6 ns | 0.230 ns at most |
| Insertion delay, every corner | 3.0 ns | 2.52 ns at most |
| Static IR drop at 1.2 x power-virus power | 24 mV | 5.59 mV (sign-off's figure) |
| Power-virus power, steady window | | 160.58 mW |
| Die | rectangle, at most 3,830,000 um2 | 3,288.96 x 1,164.24 um (3,829,139 um2) |
| Cells | about 31,000 estimated | 46,830 synthesized (patched RTL), 59,793 placed with the spares |
| Sustained throughput | at most 256 cycles per macroblock | 256.0 (bench `+test=sustained`) |
| Power-virus throughput | at most 281 cycles per macroblock | 259.1 (bench `+test=virus`, window of 8,290 cycles) |
| `INPUT_HELD` and `FIFO_FULL` | as specified | bench `+test=fifo_full +then=input_held` passes on RTL and netlists; 18 of 18 mutants of the new logic killed (`make metal-mutants`); mapped netlist equal to the patched RTL (`make metal-equiv`) |
| Scan shift and memory BIST on the final netlist | pass | pass, chains of 1,066 and 1,067 flops with the two used spare flops (`make scan-sim`) |
| DRC (kit deck, main rules), antennas and LVS | no marker | 0, 0 and 0 |

### 1080p60 grade, `venc_p60_metal`

| Target | Limit | Measured |
|---|---|---|
| Setup slack, every mode, slow corner (1.08 V, 125 C, 5% OCV) | at least 0 | +0.011 ns (`func`, `bist`, at 7.407 ns), +18.55 ns (`shift`) |
| Hold slack, every mode and corner | at least 0 | +0.089 ns (fast corner) |
| Metal-only ECO: worst setup and hold slack per mode and corner against the spare base | at most 5 ps lower | within 0.1 ps in every mode and corner |
| Spare base: the same against release 1.3 | at most 5 ps lower | within 0.1 ps |
| Metal-only ECO: cells and nets | no cell or fill added, removed, moved or resized; changed nets keep their wiring | none; 26 changed nets kept their wiring and Metal5, 23 nets are new (`make metal-compare`) |
| Spare cells | about 40 groups of 17, at most 0.5 points of utilization | 39 groups, 663 cells, 0.45 points beside the function's 56.9% |
| Register skew, every corner | 0.6 ns | 0.163 ns at most |
| Insertion delay, every corner | 3.0 ns | 2.08 ns at most |
| Static IR drop at 1.2 x power-virus power | 24 mV | 6.30 mV (sign-off's figure) |
| Power-virus power, steady window | | 188.91 mW |
| Die | the 1080p50 grade's outline | 3,288.96 x 1,164.24 um (3,829,139 um2), pins and taps equal (`make handoff-check-grades ECO=metal`) |
| Cells | about 31,000 estimated | 47,130 synthesized (patched RTL), 59,899 placed with the spares |
| Sustained throughput | at most 256 cycles per macroblock | 256.0 (bench `+test=sustained` at 135 MHz) |
| Power-virus throughput | at most 275.7 cycles per macroblock | 259.1 (bench `+test=virus` at 135 MHz) |
| `INPUT_HELD` and `FIFO_FULL` | as specified | bench `+test=fifo_full +then=input_held` passes at 135 MHz on RTL and netlists; mapped netlist equal to the patched RTL (`make metal-equiv`) |
| Scan shift and memory BIST on the final netlist | pass | pass, chains of 1,066 and 1,067 flops with the two used spare flops (`make scan-sim`) |
| DRC (kit deck, main rules), antennas and LVS | no marker | 0, 0 and 0 |

## Open items

- The tie route left a redundant ring on Metal1 in three spare tie nets (one
  in the 1080p50 grade, two in the 1080p60 grade), which the router's wiring
  check reports and DRC and LVS pass. The metal-only ECO adds no wiring fault
  to them (`make metal-check`).
- In the 1080p60 grade's metal-only ECO, the pixel input's clock gate
  (`u_cg_pixel`) takes the new `INPUT_HELD` request terms at its test enable
  (`SCE` = `scan_en` OR the event term OR the pending event), because the path
  into its functional enable had no setup slack for them. It is the one gate
  whose test enable carries a functional term. Shift and the function are
  unchanged, and equivalence and scan simulation see it, but a chip's ATPG
  setup must take that pin from the netlist (integration notes, Scan).
- `make metal-check-negative` plants seven kinds of wiring fault, a rule and
  an antenna violation in a committed excerpt of the 1080p50 layouts. A fault
  kind that none of them makes is refused only by the check's count of the
  router's faults against the lines it read. The metal-only comparison accepts
  a rejoined net when its kept wiring splits no further than the cut would,
  and does not check that each removed piece is exactly a cut piece.
- The area study (run record Area study for a smaller outline) measured where
  the cell area goes and what each way of recovering it gives, by trials in
  scratch builds. None of it is built. With today's macros the outline cannot
  shrink, because the two stacked FIFO SRAMs set the band's height, and its
  smallest outlines assume four 1024x64 window SRAMs, which the requirements
  do not allow today.
- `make ci` took 1,424 s in a clean clone of commit `a220d64` with empty
  `HOME`, beside the release runs, over the 20-minute aim.
- Release 1.3's own target missed one figure, which its layouts keep: in the
  1080p50 grade, `shift` setup at the slow corner fell by 114.7 ps against
  release 1.2 (run record ECO of release 1.3, 1080p50 grade).
- `signoff/pending` holds one row of the project's own, which sign-off does
  not judge: global routing of the 1080p50 grade's frozen layout ends with two
  gcell edges one track over the adjusted capacity, at the pin-edge corners of
  the north FIFO and the quantizer table. Detailed routing ends with no
  violation. Twelve changes were tried without clearing it (run record
  Global-route overflow at the north band macros). The 1080p60 grade's global
  routing ends with no overflow.

## Using it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout's Python module, the `signoff` command, and the in-house
synthesis, layout, simulation and equivalence tools that the README of `tools/`
lists with their versions and steps. Add `GRADE=p60` to any target for the
1080p60 grade; its files go to `build/p60`.

| Command | What it does |
|---|---|
| `make ci` | The test command: for both grades, sign-off of the sources, bench, coverage and mutants, the clock-gate closing check, the flow through placement, equivalence, early sign-off and the floorplan check; for the 1080p50 grade also the power-virus activity check and the negatives; for release 1.3's ECO and release 1.4's metal-only ECO, sign-off of the patched sources and bench (with coverage and mutants for the 1080p50 grade), the clock-gate check, `make eco-mutants` and `make metal-mutants`, the kept mapped netlists proved equal to the patched RTL, and for the 1080p50 metal-only ECO the planted faults of the metal-only check and the spare flops' case of the hand-off SDC check |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make signoff` | Every level of the grade to GDS in order (release 1.2's layout, release 1.3's ECO, the spare base, the metal-only ECO), then `signoff run` on each (`signoff/venc.toml`, `venc_eco.toml`, `venc_spare.toml`, `venc_metal.toml`, or the `venc_p60_` ones), each with the project's own checks |
| `make ... ECO=1` | Any target of the final layout (`final`, `handoff`, `clock-report`, `power-table` and the others) on release 1.3's ECO, in `build/eco` (`build/p60/eco`); `ECO=spare` and `ECO=metal` do the same on the spare base and the metal-only ECO |
| `make spare-compare` | With `ECO=spare`: the spare base's DEF against release 1.3's; only the spares, their tie nets and fill may differ |
| `make metal-compare` | With `ECO=metal`: the metal-only ECO against the spare base; no cell or fill may change, and each changed net must keep its wiring and gain or lose only branches below Metal5 |
| `make metal-check` | With `ECO=metal`: the router's wiring, rule and antenna checks; no fault that the spare base lacks, and every wiring fault the router counts read as a line |
| `make metal-check-negative` | With `ECO=metal`: the same check on a committed excerpt of the 1080p50 layouts around spare groups g09 and g10, which must accept the excerpt with the spare base's tie ring and refuse an open, a dead end, a loop, an overlap, a loose patch, a tie, a wire off the die, a fault on TopMetal2, a spacing violation and an antenna violation (part of `make ci`) |
| `make handoff-check-sdc-spares-negative` | With `ECO=metal`: the hand-off SDC check's acceptance of the unused spare flops' unclocked pins, on a small channel with four spare flops of which the mapping table uses one; three unclocked pins pass, four fail, and so does another warning beside the three (part of `make ci`) |
| `make metal-equiv` | With `ECO=metal`: the mapped netlist against the patched RTL, before any wire is drawn |
| `make metal-mutants` | The run `+test=input_held` on the patched RTL and on 18 copies with a fault in the new logic, each of which it must fail |
| `make eco-compare` | With `ECO=1`: the ECO's DEF against the frozen one; only nets whose pins changed may be rerouted, and no net may gain Metal5 wiring |
| `make eco-paths` | With `ECO=1`: the worst setup and hold path through each new cell in every mode, on sign-off's parasitics |
| `make eco-mutants` | The new run `+test=fifo_full` on the patched RTL and on 13 copies with a fault in the new logic, each of which it must fail |
| `make antenna-strict` | The kit's antenna deck, made stricter at run time, on the final GDS (not in `make signoff`, half an hour or less) |
| `make clock-report` | Skew, insertion delay and SRAM clock lead at every corner and mode, on the hand-off extraction, which equals sign-off's |
| `make em-check` | Current density of every grid segment, via array and tap against the kit's limits at 1.2 times the power-virus power, from sign-off's current files (part of `make signoff`) |
| `make handoff` | The hand-off views in `build/handoff` (`build/p60/handoff`): GDS, abstract, netlist, SPEF of each corner, SDC of each mode, and a timing view of each mode at each corner (`venc_func_slow.lib` to `venc_bist_fast.lib`) |
| `make handoff-check` | Reads every hand-off view back against the DEF, the flat layout and sign-off's parasitics; a timing view may leave a port up to 10 ps less slack than the flat layout and at most 5 ps more |
| `make handoff-check-grades` | The two grades' abstracts have the same outline, pins and taps; with `ECO=1`, the ECO's abstracts equal each other and the frozen layouts' |
| `make power-table` | Power of one channel at the typical and slow corners for the power virus, the sustained workload and an idle channel, from simulations of the final netlist |
| `make gating-check` | Every clock gate closes within the specified cycles once its unit is idle (part of `make ci`) |
| `make area-breakdown` | Standard-cell area of the final layout by kind and by unit, against the synthesized netlist, with the causes of ties, hold and repair buffers and the make-up of the outline, in `runs/area/`; fails unless the parts add up to sign-off's cell area (`AREA_BUILD=FOLDER` reads another build, such as a release's) |
| `make unit-area` | Each unit synthesized on its own at the grade's core period with its ports at a quarter of the period (`UNITS` to choose units, `UNIT_RTL` for a trial copy of the sources, `UNIT_AREA_DIR` for its folder) |
| `make unit-area-context` | Each unit's area inside the whole channel, optimized across the unit borders and then grouped by unit, within 0.2% of the flat synthesis (`UNIT_RTL`, `UNIT_AREA_CONTEXT_DIR`) |
| `make area-edge-congestion` | The router's usage and capacity on Metal2 to Metal5 in bands of depth from every macro pin edge of a layout, routed afresh with the flow's layers and adjustments, in `build/area` (`AREA_FINAL` names the final views to read, `AREA_DEF` a placed trial instead) |
| `make area-floorplan-trial` | The final netlist (`AREA_FINAL`) placed without timing in a trial outline of today's width, with today's window rows or four 1024x64 window SRAMs along the north edge (`AREA_PLAN=rows` or `single_row`), chosen pin-edge keep-outs and core height, and a picture |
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
| `rtl/` | Verilog, one module per file, frozen at release 1.2 |
| `eco/` | Patches of releases 1.3 and 1.4 to the RTL, the testbench and the clock-gating probe, applied to copies in `build/eco/src` and `build/metal/src`, and the kept mapped netlists of release 1.4 |
| `tb/`, `tests/` | Testbench, generated cases and their generator |
| `model/` | Bit-exact reference model and the rate-control study |
| `constraints/` | SDC for the modes `func`, `shift` and `bist`, and the 1080p60 grade's settings |
| `flow/` | Layout settings and hook scripts; `flow/p60/` holds the 1080p60 grade's own settings, `flow/eco/` release 1.3's ECO, `flow/spare/` the spare base and `flow/metal/` the metal-only ECO |
| `scripts/` | The project's own checks and the hand-off view scripts |
| `tools/` | Everything that names the in-house tools |
| `signoff/` | Sign-off configurations of every level of both grades, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something; `runs/area/` holds the generated area tables, and `runs/releases.tsv` the commit, levels and result keys of every release |

The run record Area study for a smaller outline measures where the block's area goes and what each way of recovering it would give the next generation's outline.
