# Constraints of one mode, resolved on the final layout

set mode $::env(MODE)
set corners {slow typical fast}

# Read every corner with its own parasitics. The port budgets then count from the register whose clock
# arrival lies nearest the mean at all three corners at once, as one file must serve all of them.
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

# Read the mode's constraints as sign-off does, on the built trees
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Write them out with every variable, expression and helper resolved
set raw $::env(OUT_SDC).raw
write_sdc -no_timestamp -digits 4 $raw

# Name library cells by cell alone. The writer names the slow library, which the other corners lack.
set in [open $raw]
set text [read $in]
close $in
set out [open $::env(OUT_SDC) w]
puts $out "# VENC $mode mode, resolved from [file tail $::env(MODE_SDC)] on the final layout by scripts/handoff_sdc.tcl"
set kept 0
foreach line [split $text "\n"] {
    if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} {
        continue
    }
    set line [regsub -all {get_lib_cells \{[^/\}]+/([^\}]+)\}} $line {get_lib_cells {*/\1}}]
    set line [regsub -all {get_lib_pins \{[^/\}]+/([^\}]+)\}} $line {get_lib_pins {*/\1}}]
    puts $out $line
    incr kept
}
close $out
file delete $raw
puts "Wrote $::env(OUT_SDC) with $kept lines"

# Record the slack of each corner for the read-back
set figures [open $::env(OUT_FIGURES) w]
foreach corner $corners {
    puts $figures [format "%s %s setup %.4f hold %.4f" $mode $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $figures
puts [read [open $::env(OUT_FIGURES)]]
