# Parasitics of the final layout

read_db $::env(IN_DB)

# Take each cut layer's resistance from the technology LEF, since the flow's RC settings
# leave the database with a tenth of the kit's via resistance
set tech [ord::get_db_tech]
set layer ""
set lef [open $::env(TECH_LEF)]
while {[gets $lef line] >= 0} {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set db_layer [$tech findLayer $layer]
        if {[$db_layer getType] eq "CUT"} {
            $db_layer setResistance $ohms
            dict set cuts $layer $ohms
        }
    }
}
close $lef
puts "Cut resistances from the technology LEF (ohm a cut): $cuts"
if {[dict size $cuts] < 7} {
    utl::error FLW 960 "Found [dict size $cuts] cut resistances in $::env(TECH_LEF), expected 7."
}

# Extract with the platform's rules and write the nominal parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
puts "Wrote $::env(OUT_SPEF)"
