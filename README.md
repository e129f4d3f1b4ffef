# VENC channel

VENC is one channel of a broadcast capture chip: a VC-3-class intra video
encoder that codes 1080p50 4:2:2 10-bit video to a constant frame size, with
macroblock rate control. Pixels arrive on a 32-bit AXI4-Stream, pass a
two-lane 8x8 DCT and are coded in two passes over windows of sixteen
macroblocks. The bitstream leaves on a 64-bit AXI4-Stream, and software loads
the tables and frame settings over AHB-Lite. It is one flat hardened block in
IHP SG13G2 at 115 MHz with thirteen SRAM macros.

![Routed layout of the VENC channel with its SRAMs named](doc/venc_routed.png)

This is release 1.1, from commit `8d79eb7`. `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of that commit gave **SIGNOFF
PASS** (30 checks) in 19 minutes 18 seconds, and every project check passed on
the same database, the current-density check included (run record Release
runs). Release 1.1 adds timing views of every mode, sign-off's parasitics in
the hand-off views, the current-density check, a power table for the chip's
budget and the clock-gate closing check. Its layout is that of release 1.0
(commit `c892a01`), with the final DEF and netlist equal byte for byte. The
closure run of that layout (commit `ab25490`, run record Closure) gave SIGNOFF
PASS with the kit's extra DRC rules switched on. The release note (Release
1.1, in `doc/`) gives the changes, contents, limits and open items.

## Targets and results

Figures are from the release 1.1 run `release-1.1` (commit `8d79eb7`) unless a
row names another run. The closure run `closure-1` (commit `ab25490`) and the
release 1.0 run built the same database and gave the same sign-off figures.

| Target | Limit | Measured |
|---|---|---|
| Setup slack, every mode, slow corner (1.08 V, 125 C, 5% OCV) | at least 0 | +0.274 ns (`func`, `bist`), +18.58 ns (`shift`) |
| Hold slack, every mode and corner | at least 0 | +0.076 ns (fast corner) |
| Register skew, clk and hclk, every corner | 0.6 ns | 0.229 ns at most (`make clock-report`, sign-off parasitics) |
| Insertion delay, every corner | 3.0 ns | 2.81 ns at most (`make clock-report`, sign-off parasitics) |
| SRAM clock pins ahead of the registers, slow corner | 0.8 to 1.3 ns | 0.894 to 1.082 ns (`make clock-report`, sign-off parasitics) |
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

## Open items

`signoff/pending` holds one row of the project's own, which sign-off does
not judge: global routing ends with two gcell edges one track over the
adjusted capacity, at the pin-edge corners of the north FIFO and the
quantizer table. Detailed routing ends with no violation. Twelve changes were
tried without clearing it (run record Global-route overflow at the north band
macros).

## Using it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout's Python module, the `signoff` command, and the in-house
synthesis, layout, simulation and equivalence tools that the README of `tools/`
lists with their versions and steps.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources, bench, coverage and mutants, the power-virus activity check, the clock-gate closing check, the flow through placement, equivalence, early sign-off and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make signoff` | Every stage to GDS, then `signoff run signoff/venc.toml` and the project's own checks |
| `make em-check` | Current density of every grid segment, via array and tap against the kit's limits at 1.2 times the power-virus power, from sign-off's current files (part of `make signoff`) |
| `make handoff` | The hand-off views in `build/handoff`: GDS, abstract, netlist, SPEF of each corner, SDC of each mode, and a timing view of each mode at each corner (`venc_func_slow.lib` to `venc_bist_fast.lib`) |
| `make handoff-check` | Reads every hand-off view back against the DEF, the flat layout and sign-off's parasitics, each timing view in its mode within 5 ps |
| `make power-table` | Power of one channel at the typical and slow corners for the power virus, the sustained workload and an idle channel, from simulations of the final netlist |
| `make gating-check` | Every clock gate closes within the specified cycles once its unit is idle (part of `make ci`) |
| `make worst-paths` | The five worst setup and hold paths of `func` on sign-off's parasitics |
| `make picture-routed` | The routed picture above |
| `python3 tests/gen_cases.py` | Writes the testbench cases from the reference model |
| `python3 model/check_model.py` | Checks the reference model |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, release note |
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/` | Testbench, generated cases and their generator |
| `model/` | Bit-exact reference model and the rate-control study |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | Layout settings and hook scripts |
| `scripts/` | The project's own checks and the hand-off view scripts |
| `tools/` | Everything that names the in-house tools |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
