# VENC channel sign-off, release 2.0
include = "signoff/venc2.limits.toml"
design = "design_venc2.json"

# The kit's extra DRC rules run on one core for over an hour on this die;
# twice sign-off's time-outs let them finish on a machine doing other work.
patience = 2

[files]
synth = "build/venc2/flow/synth/venc.v"
def = "build/venc2/flow/final/venc.def"
gds = "build/venc2/flow/final/venc.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/venc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/venc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/venc_bist.sdc"]

# Scan and BIST ports outside shift, at half the core period, since the specification budgets them only in shift
[[timing.port]]
name = ["scan_in*", "scan_out*", "bist_done", "bist_fail"]
modes = ["func", "bist"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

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

# Power taps: five on each rail's TopMetal1, where the chip's TopMetal2 straps drop their vias. Copied from
# power_sources.toml of the layout build, which the grid script writes.
[power]
sources.VDD = [["TopMetal1", 554.56, 1094.98], ["TopMetal1", 1644.48, 1094.98], ["TopMetal1", 2734.40, 1094.98], ["TopMetal1", 1099.52, 16.34], ["TopMetal1", 2189.44, 16.34]]
sources.VSS = [["TopMetal1", 554.56, 16.34], ["TopMetal1", 1644.48, 16.34], ["TopMetal1", 2734.40, 16.34], ["TopMetal1", 1120.14, 1094.98], ["TopMetal1", 2209.99, 1094.98]]

# The kit's main and extra DRC rules, the extra ones included although the block has over 10,000 cells
[decks]
extra_rules = true
