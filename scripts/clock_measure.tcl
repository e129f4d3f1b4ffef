# Clock tree measurement at one corner and mode

set corner $::env(CORNER)
set mode $::env(MODE)

# Read the layout, the corner's libraries, the parasitics and the mode's constraints
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Time the rising edge of a clock at a pin: early and late
proc edge_times {pin clock} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Find the registers of each clock: rising-edge flops, no macros and no clock gates
set block [ord::get_db_block]
set macros {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "BLOCK"} {
            lappend macros [$master getName]
        }
    }
}
set out [open $::env(OUT) w]
puts $out "# corner mode kind clock name early late"
foreach clock {clk hclk} {
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        if {$master in $macros || [regexp {^sg13g2_s?lgcp_} $master]} {
            continue
        }
        set times [edge_times $pin $clock]
        if {$times eq ""} {
            continue
        }
        puts $out "$corner $mode register $clock [get_full_name $pin] [join $times]"
        incr count
    }
    puts "Measured $count registers of $clock at the $corner corner in mode $mode"
}

# Time every SRAM clock pin
set pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach pin_name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
        if {[$inst findITerm $pin_name] eq "NULL"} {
            continue
        }
        set times [edge_times [get_pins [$inst getName]/$pin_name] clk]
        if {$times eq ""} {
            utl::error FLW 980 "No rising edge of clk reaches [$inst getName]/$pin_name."
        }
        puts $out "$corner $mode sram clk [$inst getName]/$pin_name [join $times]"
        incr pins
    }
}
puts "Measured $pins SRAM clock pins"
close $out
