# Wiring, rule and antenna checks of a metal-only change

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# Check every net for opens, dead ends and rings by its metal alone
set wiring [check_wiring -verbose]

# Check the whole layout against the design rules
drt::check_drc -output_file $::env(DRC_REPORT)
set handle [open $::env(DRC_REPORT)]
set violations [regexp -all {violation type:} [read $handle]]
close $handle

# Check the antenna rules on the changed nets
set antennas 0
set checked 0
set handle [open $::env(NET_LIST)]
while {[gets $handle line] >= 0} {
    set name [lindex [split [string trim $line]] 0]
    if {$name eq "" || $name eq "net" || [$block findNet $name] eq "NULL"} {
        continue
    }
    incr antennas [check_antennas -net $name]
    incr checked
}
close $handle

puts "Layout checks of $::env(IN_DEF): $wiring wiring faults, $violations rule violations,\
    $antennas antenna violations on $checked changed nets"
