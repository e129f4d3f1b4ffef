# Clock network and port loads for the power reports

# Read the layout, the libraries and the functional constraints
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# List the clock network's cells: those whose every output carries a clock
set out [open $::env(OUT_CLOCKS).tmp w]
set count 0
foreach inst [sta::network_leaf_instances] {
    set outputs 0
    set clocked 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} {
            incr outputs
            if {[llength [get_property $pin clocks]] > 0} {
                incr clocked
            }
        }
    }
    if {$outputs > 0 && $clocked == $outputs} {
        puts $out [get_full_name $inst]
        incr count
    }
}
close $out
if {$count == 0} {
    puts "POWER SETUP FAIL: no cell in the clock network"
    exit 1
}
file rename -force $::env(OUT_CLOCKS).tmp $::env(OUT_CLOCKS)
puts "Clock network: $count cells, listed in $::env(OUT_CLOCKS)"

# Keep the drivers and loads of the ports, and leave out the clocks, whose waveform would replace the simulated
# activity of every clock pin behind a clock gate
write_sdc -digits 9 $::env(OUT_PORTS).all
set all [open $::env(OUT_PORTS).all]
set out [open $::env(OUT_PORTS).tmp w]
set count 0
while {[gets $all line] >= 0} {
    if {[regexp {^set_(load|driving_cell|input_transition) } $line]} {
        puts $out $line
        incr count
    }
}
close $all
close $out
if {$count == 0} {
    puts "POWER SETUP FAIL: no port driver or load in $::env(MODE_SDC)"
    exit 1
}
file rename -force $::env(OUT_PORTS).tmp $::env(OUT_PORTS)
puts "Port drivers and loads: $count lines in $::env(OUT_PORTS)"
