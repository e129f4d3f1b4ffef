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
| 1080p50 | `venc` | 115 MHz | chips that capture up to 1080p50 |
| 1080p60 | `venc_p60` | 135 MHz | chips that capture 1080p60 |

Both grades have the same outline, pins and supply taps, so a chip takes
either by swapping its views. Every `make` target builds the 1080p50 grade,
or the 1080p60 grade with `GRADE=p60`.

![Routed layout of the 1080p50 grade with its SRAMs named](doc/venc_routed.png)

![Routed layout of the 1080p60 grade with its SRAMs named](doc/venc_p60_routed.png)

This is release 1.2, from commit `8326e4b`. `make signoff
SIGNOFF_ARGS=--release` and `make signoff GRADE=p60 SIGNOFF_ARGS=--release`
from a clean checkout of that commit each gave **SIGNOFF PASS** (30 checks
each, in 18 minutes 9 seconds and 15 minutes 58 seconds), and every project check passed
on the same builds (run record Release runs, Release 1.2). A release run leaves
out the kit's extra DRC rules on a block of this size. They passed on the
1080p50 grade's database in run `closure-1`, and on the 1080p60 grade's in run
`p60-3`, whose final DEF equals the release build's byte for byte. The release note (Release 1.2, in
`doc/`) gives the changes, contents, limits and open items.

## Targets and results

Each table gives the figures of its grade's release run, `release-1.2`, at
commit `8326e4b`, unless a row names another run. Clock figures come from
`make clock-report` on sign-off's parasitics.

### 1080p50 grade, `venc`

| Target | Limit | Measured |
|---|---|---|
| Setup slack, every mode, slow corner (1.08 V, 125 C, 5% OCV) | at least 0 | +0.274 ns (`func`, `bist`), +18.58 ns (`shift`) |
| Hold slack, every mode and corner | at least 0 | +0.076 ns (fast corner) |
| Register skew, clk and hclk, every corner | 0.6 ns | 0.229 ns at most |
| Insertion delay, every corner | 3.0 ns | 2.81 ns at most |
| SRAM clock pins ahead of the registers, slow corner | 0.8 to 1.3 ns | 0.894 to 1.082 ns |
| Static IR drop per rail at 1.2 x power-virus power | 24 mV | 6.16 mV (VDD), 6.71 mV (VSS); maps in `runs/ir/` |
| Power-virus power, steady window | | 160.54 mW |
| Current density of the grid at 1.2 x power-virus power | the kit's limit | 0.311 of it at most (Metal5), 0.503 in the chip's TopVia2 array on a tap (`make em-check`) |
| Utilization, routed (cells over core less macros and keep-outs) | 56% | 56.5% |
| Die | rectangle, at most 3,830,000 um2 | 3,288.96 x 1,164.24 um (3,829,139 um2) |
| Cells | about 31,000 estimated | 47,028 synthesized, 59,116 placed after scan, tree and repair |
| Sustained throughput | at most 256 cycles per macroblock | 256.0 (bench `+test=sustained`) |
| Power-virus throughput | at most 281 cycles per macroblock | 259.1 (bench `+test=virus`) |
| Power-virus run length | under 50,000 cycles | 37,877 |
| Window turnaround | at most 40 cycles | RTL assertion in every run, never fired |
| Frames under rate control | complete at their size | complete; blocks end early when needed (`+test=rate`) |
| Scan shift and memory BIST on the final netlist | pass | pass (`make scan-sim`, bench `+test=bist` in sign-off's gate simulation) |
| DRC (kit deck, main and extra rules) and LVS | no marker | 0 and 0 (extra rules in `closure-1`, on the same database) |

### 1080p60 grade, `venc_p60`

| Target | Limit | Measured |
|---|---|---|
| Setup slack, every mode, slow corner (1.08 V, 125 C, 5% OCV) | at least 0 | +0.012 ns (`func`, `bist`, at 7.407 ns), +18.55 ns (`shift`) |
| Hold slack, every mode and corner | at least 0 | +0.089 ns (fast corner) |
| Register skew, clk and hclk, every corner | 0.6 ns | 0.163 ns at most |
| Insertion delay, every corner | 3.0 ns | 2.30 ns at most |
| SRAM clock pins ahead of the registers, slow corner | 0.8 to 1.3 ns | 0.876 to 0.971 ns |
| Static IR drop per rail at 1.2 x power-virus power | 24 mV | 7.16 mV (VDD), 7.56 mV (VSS) |
| Power-virus power, steady window | | 188.87 mW |
| Current density of the grid at 1.2 x power-virus power | the kit's limit | 0.363 of it at most (Metal5), 0.593 in the chip's TopVia2 array on a tap (`make em-check`) |
| Utilization, routed (cells over core less macros and keep-outs) | 56% | 56.9% (1,019,127 um2 of cells, 6,371 um2 more than the 1080p50 grade) |
| Die | the 1080p50 grade's outline | 3,288.96 x 1,164.24 um (3,829,139 um2), pins and taps equal (`make handoff-check-grades`) |
| Cells | about 31,000 estimated | 47,198 synthesized, 59,224 placed after scan, tree and repair |
| Sustained throughput | at most 256 cycles per macroblock | 256.0 (bench `+test=sustained` at 135 MHz) |
| Power-virus throughput | at most 275.7 cycles per macroblock | 259.1 (bench `+test=virus` at 135 MHz) |
| Power-virus run length | under 50,000 cycles | 38,699 |
| Window turnaround | at most 40 cycles | RTL assertion in every run, never fired |
| Scan shift and memory BIST on the final netlist | pass | pass (`make scan-sim`, bench `+test=bist` in sign-off's gate simulation) |
| DRC (kit deck, main and extra rules) and LVS | no marker | 0 and 0 (extra rules in `p60-3`, on the same database) |

## Open items

`signoff/pending` holds one row of the project's own, which sign-off does
not judge: global routing of the 1080p50 grade ends with two gcell edges one
track over the adjusted capacity, at the pin-edge corners of the north FIFO
and the quantizer table. Detailed routing ends with no violation. Twelve
changes were tried without clearing it (run record Global-route overflow at
the north band macros). The 1080p60 grade's global routing ends with no
overflow.

## Using it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout's Python module, the `signoff` command, and the in-house
synthesis, layout, simulation and equivalence tools that the README of `tools/`
lists with their versions and steps. Add `GRADE=p60` to any target for the
1080p60 grade; its files go to `build/p60`.

| Command | What it does |
|---|---|
| `make ci` | The test command: for both grades, sign-off of the sources, bench, coverage and mutants, the clock-gate closing check, the flow through placement, equivalence, early sign-off and the floorplan check; for the 1080p50 grade also the power-virus activity check and the negatives |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make signoff` | Every stage to GDS, then `signoff run signoff/venc.toml` (or `venc_p60.toml`) and the project's own checks |
| `make clock-report` | Skew, insertion delay and SRAM clock lead at every corner and mode, on the hand-off extraction, which equals sign-off's |
| `make em-check` | Current density of every grid segment, via array and tap against the kit's limits at 1.2 times the power-virus power, from sign-off's current files (part of `make signoff`) |
| `make handoff` | The hand-off views in `build/handoff` (`build/p60/handoff`): GDS, abstract, netlist, SPEF of each corner, SDC of each mode, and a timing view of each mode at each corner (`venc_func_slow.lib` to `venc_bist_fast.lib`) |
| `make handoff-check` | Reads every hand-off view back against the DEF, the flat layout and sign-off's parasitics; a timing view may leave a port up to 10 ps less slack than the flat layout and at most 5 ps more |
| `make handoff-check-grades` | The two grades' abstracts have the same outline, pins and taps |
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
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/` | Testbench, generated cases and their generator |
| `model/` | Bit-exact reference model and the rate-control study |
| `constraints/` | SDC for the modes `func`, `shift` and `bist`, and the 1080p60 grade's settings |
| `flow/` | Layout settings and hook scripts; `flow/p60/` holds the 1080p60 grade's own settings |
| `scripts/` | The project's own checks and the hand-off view scripts |
| `tools/` | Everything that names the in-house tools |
| `signoff/` | Sign-off configurations of both grades, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
