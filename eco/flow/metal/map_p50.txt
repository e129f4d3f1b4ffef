# STATUS bit 5, INPUT_HELD, on the spare cells of the 1080p50 grade: cell, pin, net. A pin leaves the net it was
# on. leaf:CLOCK takes the nearest leaf of that gated clock with room; net-of:CELL/PIN takes that pin's net.
# Chain lines put a used spare flop into a scan chain ahead of a flop.

# Valid beat refused, at the pixel port on the west edge (g34)
spare_g34_inv0 A net76
spare_g34_nor0 A input_held_valid_n
spare_g34_inv0 Y input_held_valid_n
spare_g34_nor0 B net7594
spare_g34_nor0 Y input_held_refused
spare_g34_buf0 A input_held_refused
spare_g34_buf0 X input_held_refused_1

# Repeat it east along the band (g35, g36), a diode at each far end
spare_g35_buf0 A input_held_refused_1
spare_g35_diode0 A input_held_refused_1
spare_g35_buf0 X input_held_refused_2
spare_g36_buf0 A input_held_refused_2
spare_g36_diode0 A input_held_refused_2
spare_g36_buf0 X input_held_refused_3
spare_g03_diode0 A input_held_refused_3

# Hold inside a frame, not of a new frame's held beat and not under bist_hold (g03)
spare_g03_nand0 A input_held_refused_3
spare_g03_nand0 B u_pixel_in.frame_open
spare_g03_nand0 Y input_held_framed_n
spare_g03_inv0 A u_pixel_in.held
spare_g03_inv0 Y input_held_new_frame_n
spare_g03_nand1 A input_held_new_frame_n
spare_g03_nand1 B _002961_
spare_g03_diode1 A _002961_
spare_g03_nand1 Y input_held_masked
spare_g03_nor0 A input_held_framed_n
spare_g03_nor0 B input_held_masked
spare_g03_nor0 Y input_held_event

# Event flop on a leaf of the pixel input's gated clock, in scan chain 3
spare_g03_flop D input_held_event
spare_g03_flop CLK leaf:u_cg_pixel_gclk
spare_g03_flop SCE net-of:u_analyzer.g_copy\[0\].g_entry\[29\].factor\[0\]$_DFF_P_/SCE
spare_g03_flop SCD net-of:u_analyzer.g_copy\[0\].g_entry\[29\].factor\[0\]$_DFF_P_/SCD
spare_g03_flop Q input_held_pending
u_analyzer.g_copy\[0\].g_entry\[29\].factor\[0\]$_DFF_P_ SCD input_held_pending
chain spare_g03_flop before u_analyzer.g_copy\[0\].g_entry\[29\].factor\[0\]$_DFF_P_

# Pixel input's clock request gains the hold and the pending event ahead of the last inverter that drives its
# gate's enable, so that the enable's own wiring (Metal5 included) stays as it was (g06)
spare_g06_nor0 A input_held_event
spare_g06_nor0 B input_held_pending
spare_g06_nor0 Y input_held_idle
spare_g06_nand0 A net12134
spare_g06_nand0 B input_held_idle
spare_g06_nand0 Y input_held_pixel_request_n
spare_g06_inv0 A input_held_pixel_request_n
spare_g06_inv0 Y input_held_pixel_request
rebuffer12710 A input_held_pixel_request

# Repeat the event toward the register bank (g05)
spare_g05_buf0 A input_held_pending
spare_g05_buf0 X input_held_pending_far
spare_g10_diode0 A input_held_pending_far

# Sticky bit: set by the event, cleared by a write of 1 to bit 5, cleared by the core reset (g10)
spare_g10_nand0 A _039126_
spare_g10_nand0 B u_ahb.hx_wdata\[5\]
spare_g10_nand0 Y input_held_clear_n
spare_g10_aoi A1 input_held_sticky
spare_g10_aoi A2 input_held_clear_n
spare_g10_aoi B1 input_held_pending_far
spare_g10_aoi Y input_held_next_n
spare_g10_nor0 A net10011
spare_g10_nor0 B input_held_next_n
spare_g10_nor0 Y input_held_next

# Sticky flop on a leaf of the register bank's gated clock, in scan chain 4
spare_g10_flop D input_held_next
spare_g10_flop CLK leaf:u_cg_regs_gclk
spare_g10_flop SCE net8324
spare_g10_flop SCD net-of:u_quant.host_p1$_SDFF_PP0_/SCD
spare_g10_flop Q input_held_sticky
u_quant.host_p1$_SDFF_PP0_ SCD input_held_sticky
chain spare_g10_flop before u_quant.host_p1$_SDFF_PP0_

# Register bank's clock request gains the pending event, at the driver of its gate's enable (g11)
_057783__eco9 X input_held_regs_request
spare_g11_mux S input_held_pending_far
spare_g11_mux A0 input_held_regs_request
spare_g11_mux A1 spare_g11_hi
spare_g11_mux X eco_net1

# Read leg: STATUS selects the sticky bit into bit 5 of the read data beside FRAME_WORDS and FRAME_COUNT (g10)
spare_g10_nand1 A _030964_
spare_g10_nand1 B input_held_sticky
spare_g10_nand1 Y input_held_read_n
spare_g10_oai A1 _031018_
spare_g10_oai B1 input_held_read_n
spare_g10_oai Y input_held_leg_n
spare_g10_inv0 A input_held_leg_n
spare_g10_inv0 Y input_held_leg
_066874_ A1 input_held_leg
