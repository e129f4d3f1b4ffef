# VENC channel

VENC is one channel of a broadcast capture chip: a VC-3-class intra video
encoder that codes 1080p50 4:2:2 10-bit video to a constant frame size, with
macroblock rate control. Pixels arrive on a 32-bit AXI4-Stream, pass a
two-lane 8x8 DCT and are coded in two passes over windows of sixteen
macroblocks; the bitstream leaves on a 64-bit AXI4-Stream, and software loads
the tables and frame settings over AHB-Lite. It is one flat hardened block in
IHP SG13G2 at 115 MHz with thirteen SRAM macros.

![Layout of the placed VENC channel](doc/venc_layout.png)

The design is **not signed off**. The open items are listed in
`signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.695 ns | +0.80 ns setup slack after placement (ideal clocks) | `runs/placement-first.rst` |
| Sustained throughput | at most 256 cycles per macroblock | 256.0 | bench `+test=sustained` |
| Power-virus throughput | at most 281 cycles per macroblock | 258.5 | bench `+test=virus` |
| Power-virus run length | under 50,000 cycles | 37,874 | bench `+test=virus` |
| Window turnaround | at most 40 cycles | 24 worst seen | RTL assertion, every run |
| Cells | about 31,000 (ceiling 62,000) | 45,500 synthesized, TRIAL_SCALES 1 | `runs/synthesis-trial-scales.rst` |
| Utilization, routed | 56% | 51.5% at placement | `runs/placement-first.rst` |
| Skew, insertion | 0.6 ns, 3.0 ns | not yet measured | |
| Static IR drop per rail | 24 mV at 1.2 x virus power | not yet measured | |
| Scan shift, memory BIST on final netlist | pass | BIST passes on RTL | bench `+test=bist` |

## Using it

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, the `signoff` command, and the in-house synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and steps.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources and bench, the flow through placement, equivalence, early sign-off and the floorplan check |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make signoff` | Every stage to GDS, then `signoff run signoff/venc.toml` and the project's own checks |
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
| `scripts/` | The project's own checks |
| `tools/` | Everything that names the in-house tools |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
