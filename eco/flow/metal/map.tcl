# Metal-only change mapped onto named spare cells

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# Connect each listed pin to its net, making the nets that are new; a pin leaves the net it was on
set changes 0
set created {}
set handle [open $::env(MAP_TABLE)]
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [string match "chain *" $line]} {
        continue
    }
    lassign $line name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 970 "The mapping names cell $name, which the layout lacks."
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 971 "Cell $name has no pin $pin."
    }
    # Take a clock leaf of the named gated clock with room, the one whose driver stands nearest the cell
    if {[regexp {^leaf:(.+)$} $net_name -> clock]} {
        set box [$inst getBBox]
        set best NULL
        foreach candidate [$block getNets] {
            if {![string match "clknet_leaf_*_$clock" [$candidate getName]] || [llength [$candidate getITerms]] > 8} {
                continue
            }
            foreach term [$candidate getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [[$term getInst] getBBox]
                    set distance [expr {abs([$driver xMin] - [$box xMin]) + abs([$driver yMin] - [$box yMin])}]
                    if {$best eq "NULL" || $distance < $best_distance} {
                        set best $candidate
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best eq "NULL"} {
            utl::error FLW 975 "No leaf of $clock has room for $name."
        }
        set net_name [$best getName]
    }
    # Take the net that another pin is on, as a scan neighbour's data input
    if {[regexp {^net-of:(.+)/([^/]+)$} $net_name -> other other_pin]} {
        set other_inst [$block findInst $other]
        if {$other_inst eq "NULL" || [$other_inst findITerm $other_pin] eq "NULL"} {
            utl::error FLW 976 "The mapping names pin $other/$other_pin, which the layout lacks."
        }
        set net_name [[[$other_inst findITerm $other_pin] getNet] getName]
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq $net_name} {
        utl::error FLW 972 "$name/$pin is already on $net_name."
    }
    $iterm disconnect
    $iterm connect $net
    puts [format "Mapped %s/%s from %s to %s" $name $pin [expr {$old eq "NULL" ? "no net" : [$old getName]}] $net_name]
    incr changes
}
close $handle
puts "Metal-only change: $changes pins moved, [llength $created] new nets"

# Hold each clock leaf to the tree's limit of eight sinks
foreach net [$block getNets] {
    if {![string match "clknet_leaf_*" [$net getName]]} {
        continue
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks > 8} {
        utl::error FLW 973 "Clock leaf [$net getName] drives $sinks sinks, over eight."
    }
}

# Every net that the change touches must keep one driver
foreach net [$block getNets] {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers > 1} {
        utl::error FLW 974 "Net [$net getName] has $drivers drivers."
    }
}

write_def $::env(OUT_DEF)

# Leave fill, taps and diodes out of the netlist, as the flow does
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP.*)$} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog $::env(OUT_NETLIST) -remove_cells $physical
