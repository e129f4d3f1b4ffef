# Spare layout with one unused spare flop's D on a signal net

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

proc driver_master {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# Take the first spare flop whose clock pin is tied low
set spare {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" &&
        [driver_master [[$inst findITerm CLK] getNet]] eq "sg13g2_tielo"} {
        set spare $inst
        break
    }
}
if {$spare eq ""} {
    puts "No unused spare flop in $::env(IN_DEF)"
    exit 1
}

# Find the nearest flop of the function
set origin [$spare getLocation]
set nearest {}
set best 1e30
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
    if {$distance < $best} {
        set best $distance
        set nearest $inst
    }
}

# Move the spare's D from its tie net onto that flop's output
set d [$spare findITerm D]
set tie [[$d getNet] getName]
set net [[$nearest findITerm Q] getNet]
$d disconnect
$d connect $net
puts "Moved [$spare getName]/D from $tie to [$net getName]"
write_def $::env(OUT_DEF)
