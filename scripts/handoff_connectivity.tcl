# Instances and connections of the final DEF or of the hand-off netlist

foreach lef $::env(LEFS) {
    read_lef $lef
}
if {$::env(SOURCE) eq "def"} {
    read_def $::env(IN_FILE)
} else {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(IN_FILE)
    link_design $::env(TOP)
}
set block [ord::get_db_block]

# List every instance but fill, which joins no net
set lines {}
set instances 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
        continue
    }
    lappend lines "instance [$inst getName] $master"
    incr instances
}

# List every signal net with its instance pins and ports
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set members {}
    foreach iterm [$net getITerms] {
        lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend members "port:[$bterm getName]"
    }
    if {![llength $members]} {
        continue
    }
    lappend lines "net [$net getName] [join [lsort $members] { }]"
    incr nets
}

set out [open $::env(OUT) w]
puts $out [join [lsort $lines] "\n"]
close $out
puts "Listed $instances instances and $nets signal nets of the $::env(SOURCE) in $::env(OUT)"
