# VENC channel

VENC is one channel of a broadcast capture chip: a VC-3-class intra video
encoder that codes 1080p50 4:2:2 10-bit video to a constant frame size, with
macroblock rate control. Pixels arrive on a 32-bit AXI4-Stream, pass a
two-lane 8x8 DCT and are coded in two passes over windows of sixteen
macroblocks; the bitstream leaves on a 64-bit AXI4-Stream, and software loads
the tables and frame settings over AHB-Lite. It is one flat hardened block in
IHP SG13G2 at 115 MHz with thirteen SRAM macros.

![Layout of the VENC channel after placement](doc/venc_layout.png)

The routed database of commit `04efa82` gave **SIGNOFF PASS** in the whole
run of `signoff run signoff/venc.toml`, and the project's own checks passed on
the same database (run record `runs/signoff-first.rst`, run 3). `make signoff`
from a clean checkout repeats that verdict in about 16 minutes (run 4). The RTL is
frozen at commit `04b92a7`; a later RTL change needs a reason from a report, a
review or a failing test. The open items of the project's own are listed in
`signoff/pending`.

## Targets and results

All figures are from the sign-off run of the final layout (run 3 of
`runs/signoff-first.rst`) unless the row names another run.

| Target | Limit | Measured |
|---|---|---|
| Setup slack, every mode, slow corner (1.08 V, 125 C, 5% OCV) | at least 0 | +0.643 ns (`func`, `bist`), +18.67 ns (`shift`) |
| Hold slack, every mode and corner | at least 0 | +0.071 ns (fast corner) |
| Register skew, clk and hclk, every corner | 0.6 ns | 0.214 ns at most (`make clock-report`) |
| Insertion delay, every corner | 3.0 ns | 2.73 ns at most (`make clock-report`) |
| SRAM clock pins ahead of the registers, slow corner | 0.8 to 1.3 ns | 0.957 to 1.090 ns (`make clock-report`) |
| Static IR drop per rail at 1.2 x power-virus power | 24 mV | 4.33 mV (VDD), 4.37 mV (VSS); maps in `runs/ir/` |
| Power-virus power | | 110.4 mW |
| Utilization, routed (cells over core less macros and keep-outs) | 56% | 55.7% |
| Die | rectangle | 3,288.96 x 1,164.24 um |
| Cells | about 31,000 estimated | 45,461 synthesized, 57,699 placed after scan, tree and repair |
| Sustained throughput | at most 256 cycles per macroblock | 256.0 (bench `+test=sustained`) |
| Power-virus throughput | at most 281 cycles per macroblock | 258.5 (bench `+test=virus`) |
| Power-virus run length | under 50,000 cycles | 37,874 |
| Window turnaround | at most 40 cycles | 24 worst seen (RTL assertion in every run) |
| Scan shift and memory BIST on the final netlist | pass | pass (`make scan-sim`, bench `+test=bist` in sign-off's gate simulation) |
| DRC (kit deck, main rules) and LVS | no marker | 0 and 0 |

## Using it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, the `signoff` command, and the in-house synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and steps.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources, bench, coverage and mutants, the flow through placement, equivalence, early sign-off and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make signoff` | Every stage to GDS, then `signoff run signoff/venc.toml` and the project's own checks |
| `make handoff` | The hand-off views (GDS, abstract, netlist, timing views, SPEF and SDC of each corner and mode) in `build/handoff` |
| `make handoff-check` | Reads every hand-off view back against the DEF and the flat layout |
| `python3 tests/gen_cases.py` | Writes the testbench cases from the reference model |
| `python3 model/check_model.py` | Checks the reference model |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review |
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/` | Testbench, generated cases and their generator |
| `model/` | Bit-exact reference model |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | Layout settings and hook scripts |
| `scripts/` | The project's own checks and the hand-off view scripts |
| `tools/` | Everything that names the in-house tools |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
