# STATUS bit 5, INPUT_HELD, on the spare cells of the 1080p60 grade: cell, pin, net. A pin leaves the net it was
# on. leaf:CLOCK takes the nearest leaf of that gated clock with room; net-of:CELL/PIN takes that pin's net.
# Chain lines put a used spare flop into a scan chain ahead of a flop.

# Valid beat refused, at the pixel port on the west edge (g34)
spare_g34_inv0 A net76
spare_g34_nor0 A input_held_valid_n
spare_g34_inv0 Y input_held_valid_n
spare_g34_nor0 B net2878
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
spare_g06_diode0 A input_held_refused_3

# Hold inside a frame, not of a new frame's held beat and not under bist_hold (g06)
spare_g06_nand0 A input_held_refused_3
spare_g06_nand0 B u_pixel_in.frame_open
spare_g06_nand0 Y input_held_framed_n
spare_g06_inv0 A u_pixel_in.held
spare_g06_inv0 Y input_held_new_frame_n
spare_g06_nand1 A input_held_new_frame_n
spare_g06_nand1 B net8877
spare_g06_nand1 Y input_held_masked
spare_g06_nor0 A input_held_framed_n
spare_g06_nor0 B input_held_masked
spare_g06_nor0 Y input_held_event

# Event flop on a leaf of the pixel input's gated clock, in scan chain 4
spare_g06_flop D input_held_event
spare_g06_flop CLK leaf:u_cg_pixel_gclk
spare_g06_flop SCE net-of:u_pixel_in.mb_index\[2\]$_SDFFE_PP0P_/SCE
spare_g06_flop SCD net-of:u_pixel_in.mb_index\[2\]$_SDFFE_PP0P_/SCD
spare_g06_flop Q input_held_pending
u_pixel_in.mb_index\[2\]$_SDFFE_PP0P_ SCD input_held_pending
chain spare_g06_flop before u_pixel_in.mb_index\[2\]$_SDFFE_PP0P_

# Pixel input's clock request gains the hold and the pending event at its gate's test enable, which the gate
# takes as one more enable term, since the path into the functional enable has no slack to spare (g06)
spare_g06_nor1 A input_held_event
spare_g06_nor1 B input_held_pending
spare_g06_nor1 Y input_held_idle
spare_g06_inv1 A net13391
spare_g06_inv1 Y input_held_scan_n
spare_g06_aoi A1 input_held_scan_n
spare_g06_aoi A2 input_held_idle
spare_g06_aoi Y input_held_pixel_enable
u_cg_pixel.u_cell SCE input_held_pixel_enable

# Repeat the event toward the register bank (g05)
spare_g05_buf0 A input_held_pending
spare_g05_buf0 X input_held_pending_far
spare_g11_diode0 A input_held_pending_far

# Sticky bit: set by the event, cleared by a write of 1 to bit 5, cleared by the core reset (g11)
spare_g11_nand0 A _002572_
spare_g11_nand0 B u_ahb.hx_wdata\[5\]
spare_g11_nand0 Y input_held_clear_n
spare_g11_aoi A1 input_held_sticky
spare_g11_aoi A2 input_held_clear_n
spare_g11_aoi B1 input_held_pending_far
spare_g11_aoi Y input_held_next_n
spare_g11_nor0 A net9554
spare_g11_nor0 B input_held_next_n
spare_g11_nor0 Y input_held_next

# Sticky flop on a leaf of the register bank's gated clock, in scan chain 6
spare_g09_flop D input_held_next
spare_g09_flop CLK leaf:u_cg_regs_gclk
spare_g09_flop SCE net-of:u_window.wrd_coef\[47\]$_DFF_P_/SCE
spare_g09_flop SCD net-of:u_window.wrd_coef\[47\]$_DFF_P_/SCD
spare_g09_flop Q input_held_sticky
u_window.wrd_coef\[47\]$_DFF_P_ SCD input_held_sticky
chain spare_g09_flop before u_window.wrd_coef\[47\]$_DFF_P_

# Register bank's clock request gains the pending event, at the driver of its gate's enable (g11)
_039572__eco7 Y input_held_regs_request
spare_g11_mux S input_held_pending_far
spare_g11_mux A0 input_held_regs_request
spare_g11_mux A1 spare_g11_hi
spare_g11_mux X u_cg_regs.enable

# Read leg: STATUS selects the sticky bit into bit 5 of the read data beside FRAME_WORDS and FRAME_COUNT (g11)
spare_g11_nand1 A _002298_
spare_g11_nand1 B input_held_sticky
spare_g11_nand1 Y input_held_read_n
spare_g11_inv1 A input_held_read_n
spare_g11_inv1 Y input_held_read
spare_g11_inv0 A _002403_
spare_g11_inv0 Y input_held_others_n
spare_g11_nor1 A input_held_others_n
spare_g11_nor1 B input_held_read
spare_g11_nor1 Y input_held_leg
_041053_ A1 input_held_leg
