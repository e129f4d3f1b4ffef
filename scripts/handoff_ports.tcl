# Port slack of the flat layout or of the block's views in a top

set corner $::env(CORNER)
set view $::env(VIEW)

# Read the flat layout with its parasitics, or the abstract and timing view under a generated top
if {$view eq "flat"} {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_db $::env(IN_DB)
    read_spef $::env(SPEF)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(BLOCK_LEF)
    read_liberty $::env(BLOCK_LIB)
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(TOP)
}

# Take the clocks, exceptions and case analysis of the mode. The top sees no pin inside the block, and there
# the view carries those constraints already.
set in [open $::env(MODE_SDC)]
set delays {}
set constraints [open $::env(OUT).sdc w]
while {[gets $in line] >= 0} {
    if {[regexp {^set_(input|output)_delay } $line]} {
        lappend delays $line
    } elseif {[string match "set_driving_cell *" $line]} {
        continue
    } elseif {$view ne "flat" && [string match "*get_pins*" $line]} {
        continue
    } else {
        puts $constraints $line
    }
}
close $in
close $constraints
read_sdc $::env(OUT).sdc

# Count every budget from the clock port to compare the views, since the reference registers lie inside the
# block. Keep the reference registers to measure the port slack against the budgets as specified.
set budget_from [expr {[info exists ::env(BUDGET_FROM)] ? $::env(BUDGET_FROM) : "port"}]
set count 0
foreach line $delays {
    if {$budget_from eq "port"} {
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
    }
    eval $line
    incr count
}
puts "Applied $count port delays counted from the clock $budget_from"

# Record the worst setup and hold slack from each input and to each output
proc port_slack {port side} {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
        return "-"
    }
    return [format "%.4f" [get_property [lindex $paths 0] slack]]
}

set out [open $::env(OUT) w]
set ports 0
foreach port [lsort -dictionary -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    puts $out "[get_full_name $port] [port_slack $port max] [port_slack $port min]"
    incr ports
}
close $out
puts "Wrote the slack of $ports ports at the $corner corner ($view) to $::env(OUT)"
