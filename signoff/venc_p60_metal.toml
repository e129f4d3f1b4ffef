# VENC channel sign-off, 1080p60 grade, release 1.4: STATUS bit INPUT_HELD as a metal-only ECO on the spare base
include = "signoff/venc_p60.limits.toml"
design = "design_p60_metal.json"

[files]
synth = "build/p60/metal/synth/venc.v"
def = "build/p60/metal/final/venc.def"
gds = "build/p60/metal/final/venc.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/venc_p60_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/venc_p60_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/venc_p60_bist.sdc"]

# Scan and BIST ports outside shift, which the specification budgets only in shift. In func and bist, scan_in
# reaches only scan inputs whose enable is held low, scan_out is held low, and bist_done and bist_fail are
# levels. 3.0 ns, two fifths of the 7.407 ns period, leaves the scan input that enters a fabric-clock flop at the
# north edge its crossing bound (constraints/venc_p60_grade.sdc).
[[timing.port]]
name = ["scan_in*", "scan_out*", "bist_done", "bist_fail"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "bist"]
reason = "Each reset is taken by a two-flop synchronizer of its own domain and then used as a synchronous reset."

# BIST controls
[[crossing]]
scheme = "synchroniser"
from = ["bist_mode", "bist_start"]
modes = ["func", "bist"]
reason = "The tester drives both pins without regard to the core clock, and each enters a two-flop synchronizer on clk."

# Host handshake, request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.hx_req", "u_regs.hx_ack", "u_regs.core_in_reset"]
modes = ["func", "bist"]
reason = "The request crosses from hclk to clk, and the acknowledge and the core's reset state cross back, each through a two-flop synchronizer."

# Host handshake, held payload
[[crossing]]
scheme = "qualified"
from = ["u_ahb.hx_write", "u_ahb.word_addr", "u_ahb.hx_wdata", "u_regs.hx_error", "u_regs.hx_rdata"]
modes = ["func", "bist"]
reason = "The payload is held stable from before its request or acknowledge rises until the other side has seen it fall, and is taken only under the synchronized request or acknowledge."

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, chains, lockup latches and the gating of scan_out are added during layout, and are compared with scan_en held low."

# Lockup latches
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "A chain that passes from hclk flops to clk flops does so through a lockup latch, sg13g2_dllrq_1, so that shift holds across the two trees."

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]", "pix_tdata[10]", "pix_tdata[11]", "pix_tdata[12]", "pix_tdata[13]", "pix_tdata[14]", "pix_tdata[15]", "pix_tdata[26]", "pix_tdata[27]", "pix_tdata[28]", "pix_tdata[29]", "pix_tdata[30]", "pix_tdata[31]"]
reason = "Accesses are whole words, so the byte address bits are ignored. SEQ and NONSEQ transfers are taken alike. A pixel beat carries its two 10-bit samples in bits 9:0 and 25:16."

# The spare base. A metal-only change: the same cells in the same places, fill included, and the grid's layers
# whole. The two spare flops that the change uses are new sinks of the pixel input's and the register bank's
# gated clocks.
[frozen]
start = "build/p60/spare/final/venc.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["Metal5", "TopVia1", "TopMetal1"]
except = ["spare_g06_flop", "spare_g09_flop"]
reason = "The event flop (spare_g06_flop) joins a leaf of the pixel input's gated clock and the sticky flop (spare_g09_flop) a leaf of the register bank's, each a new sink of its clock tree with its clock pin moved off its group's tie net."

# The metal-only ECO's own targets: every worst setup and hold slack, in each mode and at each corner, at least
# zero and no more than 5 ps below the spare base's (sign-off run spare-p60-1)
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.006

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.259

[[goal]]
figure = "setup_slack_func_typ_1p20V_25C_ns"
min = 1.357

[[goal]]
figure = "hold_slack_func_typ_1p20V_25C_ns"
min = 0.152

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 1.841

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.084

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 18.543

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.259

[[goal]]
figure = "setup_slack_shift_typ_1p20V_25C_ns"
min = 18.970

[[goal]]
figure = "hold_slack_shift_typ_1p20V_25C_ns"
min = 0.152

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 19.212

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.084

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min = 0.006

[[goal]]
figure = "hold_slack_bist_slow_1p08V_125C_ns"
min = 0.259

[[goal]]
figure = "setup_slack_bist_typ_1p20V_25C_ns"
min = 1.357

[[goal]]
figure = "hold_slack_bist_typ_1p20V_25C_ns"
min = 0.152

[[goal]]
figure = "setup_slack_bist_fast_1p32V_m40C_ns"
min = 1.841

[[goal]]
figure = "hold_slack_bist_fast_1p32V_m40C_ns"
min = 0.084
# Power taps: five on each rail's TopMetal1, where the chip's TopMetal2 straps drop their vias. Copied from
# power_sources.toml of the layout build, which the grid script writes.
[power]
sources.VDD = [["TopMetal1", 554.56, 1147.90], ["TopMetal1", 1644.48, 1147.90], ["TopMetal1", 2734.40, 1147.90], ["TopMetal1", 1099.52, 16.34], ["TopMetal1", 2189.44, 16.34]]
sources.VSS = [["TopMetal1", 554.56, 16.34], ["TopMetal1", 1644.48, 16.34], ["TopMetal1", 2734.40, 16.34], ["TopMetal1", 1120.14, 1147.90], ["TopMetal1", 2209.99, 1147.90]]

# The kit's main and extra DRC rules, the extra ones included although the block has over 10,000 cells
[decks]
extra_rules = true
