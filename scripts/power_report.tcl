# Power of one workload at one corner

set workload $::env(WORKLOAD)
set corner $::env(CORNER)
set max_unannotated_pct $::env(MAX_UNANNOTATED_PCT)

# Stop at the first fault, since a figure without its inputs must not be written
proc fail {message} {
    puts "POWER REPORT FAIL: $message"
    exit 1
}

foreach variable {SAIF CLOCK_CELLS PORTS_SDC SPEF} {
    if {![file readable $::env($variable)]} {
        fail "cannot read $variable $::env($variable)"
    }
}

# Read the layout, the corner's libraries, the parasitics and the ports' drivers and loads. No clock is defined,
# so every pin takes the simulated activity, also behind a closed clock gate.
if {[catch {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_def $::env(DEF)
    read_spef $::env(SPEF)
    source $::env(PORTS_SDC)
    read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
} message]} {
    fail $message
}

# Count the pins whose activity the simulation gave: every signal pin of a cell with a net, and every port
set pins 0
set unannotated {}
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "saif"} {
            lappend unannotated [get_full_name $pin]
        }
    }
}
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output inout}} {
        continue
    }
    set pin [sta::find_pin [get_full_name $port]]
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "saif"} {
        lappend unannotated [get_full_name $port]
    }
}
if {$pins == 0} {
    fail "no pins in the design"
}
set annotated [expr {$pins - [llength $unannotated]}]
set unannotated_pct [expr {100.0 * [llength $unannotated] / $pins}]
puts [format "Activity of %d of %d pins from the simulation, %.3f%% without" $annotated $pins $unannotated_pct]
foreach name [lrange $unannotated 0 9] {
    puts "  no activity: $name"
}
if {$unannotated_pct > $max_unannotated_pct} {
    fail [format "%.3f%% of the pins have no activity from the simulation, at most %s%% allowed" \
        $unannotated_pct $max_unannotated_pct]
}

# Group the cells as report_power does: macros, the clock network, registers, and the rest
set clock_file [open $::env(CLOCK_CELLS)]
while {[gets $clock_file name] >= 0} {
    set clock_cell($name) 1
}
close $clock_file
foreach inst [all_registers -cells] {
    set register([get_full_name $inst]) 1
}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "BLOCK"} {
            set macro([$master getName]) 1
        }
    }
}
set clock_found 0
set groups {total sequential combinational clock macro}
foreach group $groups {
    set sum($group) {0.0 0.0 0.0 0.0}
}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {[info exists macro([get_property $inst ref_name])]} {
        set group macro
    } elseif {[info exists clock_cell($name)]} {
        set group clock
        incr clock_found
    } elseif {[info exists register($name)]} {
        set group sequential
    } else {
        set group combinational
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    foreach target [list total $group] {
        set sum($target) [lmap a $sum($target) b $power {expr {$a + $b}}]
    }
}

if {$clock_found != [array size clock_cell]} {
    fail "found $clock_found of the [array size clock_cell] cells of the clock network"
}

# Check the sums against the design's own total, which the STA adds in single precision
report_power -digits 4
set design [lrange [sta::design_power [sta::cmd_scene]] 0 3]
foreach mine $sum(total) theirs $design kind {internal switching leakage total} {
    if {abs($mine - $theirs) > 1e-4 * abs($theirs) + 1e-12} {
        fail "the cells' $kind power sums to $mine W, the design's is $theirs W"
    }
}

# Write the figures in mW
set out [open $::env(OUT).tmp w]
puts $out "workload $workload"
puts $out "corner $corner"
puts $out "pins $pins"
puts $out "annotated $annotated"
foreach group $groups {
    puts "$group [lmap value $sum($group) {format %.4f [expr {1000.0 * $value}]}] mW"
    foreach kind {internal switching leakage total} value $sum($group) {
        if {![string is double -strict $value] || $value != $value || $value > 10.0} {
            fail "power $group $kind is $value"
        }
        puts $out [format "%s_%s_mw %.6f" $group $kind [expr {1000.0 * $value}]]
    }
}
close $out
if {[lindex $sum(total) 3] <= 0.0} {
    fail "no power"
}
file rename -force $::env(OUT).tmp $::env(OUT)
puts "Power of $workload at the $corner corner written to $::env(OUT)"
