# Setup repair after detailed placement, with a buffer at every input port

# Buffer each input port that placement left on logic, and hold that buffer through repair. Timing-driven placement
# at 7.407 ns removed the port buffer of bs_tready, which sign-off's electrical check wants at every switching port.
set block [ord::get_db_block]
set rebuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set masters {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$master ne "sg13g2_antennanp"} {
            lappend masters $master
        }
    }
    if {[llength $masters] == 0 || [$bterm getName] in {clk hclk}} {
        continue
    }
    if {[llength $masters] == 1 && [regexp {^sg13g2_(buf|inv)_} [lindex $masters 0]]} {
        continue
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name port_buffer \
        -net_name port_buffer_net]
    $buffer setDoNotTouch 1
    lappend rebuffered [$bterm getName]
}
puts "Buffered [llength $rebuffered] input ports again: $rebuffered"

source [file join [file dirname [file dirname [info script]]] place_repair.tcl]
