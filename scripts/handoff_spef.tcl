# Parasitics of the final layout

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Check the cut resistances, which come from the technology LEF when the layout is read from DEF
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set cuts [$layer getName] [$layer getResistance]
    }
}
puts "Cut resistances (ohm a cut): $cuts"
dict for {layer ohms} $cuts {
    if {$ohms <= 0} {
        utl::error FLW 960 "Cut layer $layer has no resistance in the technology LEF."
    }
}

# Extract with the platform's rules and write the nominal parasitics. Couplings under 0.1 fF are grounded,
# as in sign-off's extraction.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES) -coupling_threshold 0.1
write_spef $::env(OUT_SPEF)
puts "Wrote $::env(OUT_SPEF)"
