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
| 1080p50 | `venc_eco` (release 1.3), `venc` (releases 1.0 to 1.2) | 115 MHz | chips that capture up to 1080p50 |
| 1080p60 | `venc_p60_eco` (release 1.3), `venc_p60` (release 1.2) | 135 MHz | chips that capture 1080p60 |

Both grades have the same outline, pins and supply taps, so a chip takes
either by swapping its views. Every `make` target builds the 1080p50 grade,
or the 1080p60 grade with `GRADE=p60`.

Release 1.3 adds bit 4 of `STATUS`, `FIFO_FULL`, which tells the chip's
driver that the bitstream DMA held the channel back. It is made as an ECO on
the frozen routed layout of each grade: `make` builds the frozen layout of
release 1.2 byte for byte, then the ECO on it (`make ... ECO=1` for the ECO's
own targets). The ECO adds 15 cells to the 1080p50 grade and 16 to the
1080p60 grade, moves no other cell, and reroutes only the 36 and 46 nets whose
pins changed. No pin, tap or outline changed, so a chip takes release 1.3 by
swapping views.

![Routed layout of the 1080p50 grade's ECO with its SRAMs named](doc/venc_eco_routed.png)

![Routed layout of the 1080p60 grade's ECO with its SRAMs named](doc/venc_p60_eco_routed.png)

This is release 1.3, from commit `079777d`. `make signoff
SIGNOFF_ARGS=--release` and `make signoff GRADE=p60 SIGNOFF_ARGS=--release`
from a clean checkout of that commit built each grade's frozen layout and its
ECO and gave **SIGNOFF PASS** for all four levels (in 27 minutes 44 seconds
and 29 minutes 47 seconds for the two grades), and every
project check passed on the same builds (run record Release runs, Release
1.3). A release run leaves out the kit's extra DRC rules on a block of this
size. On the ECO layouts they passed in runs `eco-p50-1` and `eco-p60-1`, on
databases equal byte for byte to the release builds'. The release note
(Release 1.3, in `doc/`) gives the changes, contents, limits and open items.

## Targets and results

Each table gives the figures of its grade's ECO layout from the release run,
`release-1.3`, at commit `079777d`, unless a row names another run.
Clock figures come from `make clock-report` on sign-off's parasitics. The
frozen layouts' figures are those of release 1.2.

### 1080p50 grade, `venc_eco`

| Target | Limit | Measured |
|---|---|---|
| Setup slack, every mode, slow corner (1.08 V, 125 C, 5% OCV) | at least 0 | +0.273 ns (`func`, `bist`), +18.46 ns (`shift`) |
| Hold slack, every mode and corner | at least 0 | +0.076 ns (fast corner) |
| ECO: worst setup and hold slack against the frozen layout | at most 5 ps lower | -0.8 ps and +0.1 ps; `shift` setup alone lost 114.7 ps (see Open items) |
| ECO: cells and nets changed | only new cells and nets whose pins changed | 15 cells added, 1 removed, none moved; 36 nets rerouted, all with changed pins (`make eco-compare`) |
| Register skew, clk and hclk, every corner | 0.6 ns | 0.231 ns at most |
| Insertion delay, every corner | 3.0 ns | 2.81 ns at most |
| SRAM clock pins ahead of the registers, slow corner | 0.8 to 1.3 ns | 0.894 to 1.082 ns |
| Static IR drop per rail at 1.2 x power-virus power | 24 mV | 6.16 mV (VDD), 6.71 mV (VSS) |
| Power-virus power, steady window | | 160.57 mW |
| Current density of the grid at 1.2 x power-virus power | the kit's limit | 0.311 of it at most (Metal5), 0.503 in the chip's TopVia2 array on a tap (`make em-check`) |
| Utilization, routed (cells over core less macros and keep-outs) | 56% | 56.5% |
| Die | rectangle, at most 3,830,000 um2 | 3,288.96 x 1,164.24 um (3,829,139 um2) |
| Cells | about 31,000 estimated | 46,904 synthesized, 59,130 placed after scan, tree and repair |
| Sustained throughput | at most 256 cycles per macroblock | 256.0 (bench `+test=sustained`) |
| Power-virus throughput | at most 281 cycles per macroblock | 259.1 (bench `+test=virus`, window of 8,290 cycles) |
| Power-virus run length | under 50,000 cycles | 37,877 |
| Window turnaround | at most 40 cycles | RTL assertion in every run, never fired |
| Frames under rate control | complete at their size | complete; blocks end early when needed (`+test=rate`) |
| `FIFO_FULL` | as specified | bench `+test=fifo_full` passes on RTL and netlists; 13 of 13 mutants of the new logic killed (`make eco-mutants`) |
| Scan shift and memory BIST on the final netlist | pass | pass, chains of 1,066 and 1,067 flops (`make scan-sim`, bench `+test=bist` in sign-off's gate simulation) |
| DRC (kit deck, main and extra rules), antennas and LVS | no marker | 0, 0 and 0 (extra rules in `eco-p50-1`, on the same database; strict antenna deck, `make antenna-strict`, no marker) |

### 1080p60 grade, `venc_p60_eco`

| Target | Limit | Measured |
|---|---|---|
| Setup slack, every mode, slow corner (1.08 V, 125 C, 5% OCV) | at least 0 | +0.011 ns (`func`, `bist`, at 7.407 ns), +18.55 ns (`shift`) |
| Hold slack, every mode and corner | at least 0 | +0.089 ns (fast corner) |
| ECO: worst setup and hold slack against the frozen layout | at most 5 ps lower | -0.6 ps and +0.1 ps; every mode and corner within 1 ps |
| ECO: cells and nets changed | only new cells and nets whose pins changed | 16 cells added, 4 removed, none moved; 46 nets rerouted, all with changed pins (`make eco-compare`) |
| Register skew, clk and hclk, every corner | 0.6 ns | 0.163 ns at most |
| Insertion delay, every corner | 3.0 ns | 2.30 ns at most |
| SRAM clock pins ahead of the registers, slow corner | 0.8 to 1.3 ns | 0.877 to 0.972 ns |
| Static IR drop per rail at 1.2 x power-virus power | 24 mV | 7.16 mV (VDD), 7.56 mV (VSS) |
| Power-virus power, steady window | | 188.89 mW |
| Current density of the grid at 1.2 x power-virus power | the kit's limit | 0.364 of it at most (Metal5), 0.593 in the chip's TopVia2 array on a tap (`make em-check`) |
| Utilization, routed (cells over core less macros and keep-outs) | 56% | 56.9% (1,019,337 um2 of cells) |
| Die | the 1080p50 grade's outline | 3,288.96 x 1,164.24 um (3,829,139 um2), pins and taps equal (`make handoff-check-grades ECO=1`) |
| Cells | about 31,000 estimated | 47,356 synthesized, 59,236 placed after scan, tree and repair |
| Sustained throughput | at most 256 cycles per macroblock | 256.0 (bench `+test=sustained` at 135 MHz) |
| Power-virus throughput | at most 275.7 cycles per macroblock | 259.1 (bench `+test=virus` at 135 MHz) |
| Power-virus run length | under 50,000 cycles | 38,699 |
| Window turnaround | at most 40 cycles | RTL assertion in every run, never fired |
| `FIFO_FULL` | as specified | bench `+test=fifo_full` passes at 135 MHz on RTL and netlists |
| Scan shift and memory BIST on the final netlist | pass | pass, chains of 1,066 and 1,067 flops (`make scan-sim`, bench `+test=bist` in sign-off's gate simulation) |
| DRC (kit deck, main and extra rules), antennas and LVS | no marker | 0, 0 and 0 (extra rules in `eco-p60-1`, on the same database; strict antenna deck, `make antenna-strict`, no marker) |

## Open items

- The ECO's target that no worst slack falls more than 5 ps below the frozen
  layout's holds for the worst setup and hold slack of both grades and for
  every mode and corner but one: in the 1080p50 grade, `shift` setup at the
  slow corner fell by 114.7 ps to +18.464 ns of its 40 ns period. A net that
  the new clock-request gate joined was routed anew below Metal5 (run record
  ECO of release 1.3, 1080p50 grade).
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
| `make ci` | The test command: for both grades, sign-off of the sources, bench, coverage and mutants, the clock-gate closing check, the flow through placement, equivalence, early sign-off and the floorplan check; for the 1080p50 grade also the power-virus activity check and the negatives; for the ECO, sign-off of the patched sources and bench (with coverage and mutants for the 1080p50 grade), its clock-gate check and `make eco-mutants` |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make signoff` | Every stage to GDS and the ECO, then `signoff run` on the frozen layout (`signoff/venc.toml` or `venc_p60.toml`) and on the ECO (`venc_eco.toml` or `venc_p60_eco.toml`), each with the project's own checks |
| `make ... ECO=1` | Any target of the final layout (`final`, `handoff`, `clock-report`, `power-table` and the others) on the ECO's layout, in `build/eco` (`build/p60/eco`) |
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
| `make endpoint-slack` | Every endpoint under 1.5 ns of slack by unit, with a histogram, in each mode at the slow and fast corners |
| `make worst-paths` | The five worst setup and hold paths of `func` on sign-off's parasitics |
| `make picture-routed` | The routed pictures above |
| `python3 tests/gen_cases.py` | Writes the testbench cases from the reference model |
| `python3 model/check_model.py` | Checks the reference model |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, release note |
| `rtl/` | Verilog, one module per file, frozen at release 1.2 |
| `eco/` | Patches of release 1.3 to the RTL, the testbench and the clock-gating probe, applied to a copy in `build/eco/src` |
| `tb/`, `tests/` | Testbench, generated cases and their generator |
| `model/` | Bit-exact reference model and the rate-control study |
| `constraints/` | SDC for the modes `func`, `shift` and `bist`, and the 1080p60 grade's settings |
| `flow/` | Layout settings and hook scripts; `flow/p60/` holds the 1080p60 grade's own settings, `flow/eco/` the ECO's stages |
| `scripts/` | The project's own checks and the hand-off view scripts |
| `tools/` | Everything that names the in-house tools |
| `signoff/` | Sign-off configurations of both grades and of their ECOs, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
