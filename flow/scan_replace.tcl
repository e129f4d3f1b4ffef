# Scan flop swap

source [file join [file dirname [info script]] ties.tcl]

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by the scan flop under the same name, with its enable on scan_en
proc swap_to_scan {inst scan_master scan_enable} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {[dict exists $nets Q_N]} {
        utl::error FLW 910 "Flop $name uses Q_N, which the scan flop lacks."
    }
    set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
    odb::dbInst_destroy $inst
    $scan rename $name
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    swap_to_scan $inst $scan_master $scan_enable
}
puts "Swapped [llength $flops] flops for [$scan_master getName]"

# Split the synthesized tie nets until placement groups them by location
regroup_ties 8 0
