# Slack of a resolved mode SDC against that of the mode's own constraints

set mode $::env(MODE)
set corners {slow typical fast}
set tolerance $::env(TOLERANCE)

# Read the layout as the resolving session did
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(IN_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_$corner)
}
read_sdc $::env(SDC)

# Compare each corner's worst setup and hold slack with the figures of the mode's own constraints
set in [open $::env(FIGURES)]
set failed 0
set compared 0
while {[gets $in line] >= 0} {
    if {![regexp {^(\S+) (\S+) setup (\S+) hold (\S+)$} $line -> figure_mode corner setup hold]} {
        utl::error FLW 964 "Unparsed line in $::env(FIGURES): $line"
    }
    foreach side {setup hold} expected [list $setup $hold] flag {-max -min} {
        set found [worst_slack $flag -corner $corner]
        set difference [expr {$found - $expected}]
        set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        incr compared
        puts [format "%s  %-5s %-7s %-5s own %8.4f resolved %8.4f difference %7.4f ns" \
            $verdict $mode $corner $side $expected $found $difference]
    }
}
close $in
if {$compared != 6} {
    utl::error FLW 965 "Compared $compared slacks of mode $mode, expected 6."
}
if {$failed} {
    utl::error FLW 966 "$failed slacks of the resolved $mode constraints differ by more than $tolerance ns."
}
puts "SDC SLACK PASSED: mode $mode within $tolerance ns at every corner"
