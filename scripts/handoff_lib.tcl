# Timing view of the final layout at one corner

set corner $::env(CORNER)
set top $::env(TOP)

# Read this corner alone. With several corners in one session every view gets the slow clock-to-output.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF)

# Leave out the driving cells, which write_timing_model would count into every arc on top of the chip's own drivers
set in [open $::env(MODE_SDC)]
set model_sdc [open $::env(OUT_LIB).sdc w]
set dropped 0
while {[gets $in line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        incr dropped
        continue
    }
    puts $model_sdc $line
}
close $in
close $model_sdc
puts "Left $dropped set_driving_cell lines out of the constraints of the model"
read_sdc $::env(OUT_LIB).sdc

set raw $::env(OUT_LIB).raw
write_timing_model -library_name ${top}_$corner -cell_name $top $raw
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Measure the leakage of the whole block at this corner
report_power -digits 6 > $::env(OUT_LIB).power
set in [open $::env(OUT_LIB).power]
set power [read $in]
close $in
file delete $::env(OUT_LIB).power
set leakage ""
foreach line [split $power "\n"] {
    regexp {^\s*Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> leakage
}
if {$leakage eq "" || ![string is double $leakage]} {
    puts $power
    utl::error FLW 961 "Found no total leakage in the power report."
}
puts [format "Leakage at the %s corner: %.3f uW" $corner [expr {$leakage * 1e6}]]

# Add the leakage to the cell in the library's unit
set in [open $raw]
set text [read $in]
close $in
if {![regexp {leakage_power_unit\s*:\s*"?1pW"?\s*;} $text]} {
    utl::error FLW 962 "The model's leakage unit is not 1pW."
}
set cell_line "  cell (\"$top\") \{"
set at [string first $cell_line $text]
if {$at < 0} {
    utl::error FLW 963 "The model has no cell $top."
}
set at [expr {$at + [string length $cell_line]}]
set leakage_line [format "\n    cell_leakage_power : %.1f;" [expr {$leakage * 1e12}]]
set text "[string range $text 0 $at-1]$leakage_line[string range $text $at end]"
set out [open $::env(OUT_LIB) w]
puts -nonewline $out $text
close $out
file delete $raw
puts "Wrote $::env(OUT_LIB)"
