# Scan chains of the derivative

# Stitch by location, as the channel does
source [file join [file dirname [file dirname [info script]]] scan_stitch.tcl]

# Then order the core flops of each chain by clock gate. By location alone about one link in nine joins flops of two
# gated trees, whose clock paths part near the root, and on-chip variation on those paths at the fast corner left
# most of them under the hold margin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {[regexp {^sg13g2_s?lgcp_} [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set net [[$cell findITerm A] getNet]
    }
    return {}
}

proc link_length {block names} {
    set length 0
    set previous {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set here [list [$box xMin] [$box yMin]]
        if {$previous ne ""} {
            incr length [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
    }
    return $length
}

proc gate_changes {gates names} {
    set changes 0
    foreach a [lrange $names 0 end-1] b [lrange $names 1 end] {
        if {[dict get $gates $a] ne [dict get $gates $b]} {
            incr changes
        }
    }
    return $changes
}

# Read the chains as stitched, keeping the escaped names
set path [file join $::env(RESULTS_DIR) scan_chains.txt]
set in [open $path]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
set title [lindex $lines 0]
set headers [dict create]
set elements [dict create]
foreach line [lrange $lines 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "chain"} {
        dict set headers [lindex $fields 1] $line
    } else {
        dict lappend elements [lindex $fields 0] [lrange $fields 2 4]
    }
}

# Regroup each chain's core flops by gate, in the order that the chain first reaches each gate. The chain's last
# flop stays last, since stitching chose it to keep synchronizers off the chain's end.
set changes_before 0
set changes_after 0
set length_before 0
set length_after 0
set out [open $path w]
puts $out $title
dict for {chain members} $elements {
    set lead {}
    set core {}
    foreach element $members {
        lassign $element name clock kind
        if {$kind eq "flop" && $clock eq "clk"} {
            lappend core $name
        } else {
            lappend lead $element
        }
    }
    set gates [dict create]
    set groups [dict create]
    foreach name [lrange $core 0 end-1] {
        set gate [clock_gate_of [$block findInst $name]]
        dict set gates $name $gate
        dict lappend groups $gate $name
    }
    dict set gates [lindex $core end] [clock_gate_of [$block findInst [lindex $core end]]]
    set ordered [concat {*}[dict values $groups] [list [lindex $core end]]]
    incr changes_before [gate_changes $gates $core]
    incr changes_after [gate_changes $gates $ordered]
    incr length_before [link_length $block $core]
    incr length_after [link_length $block $ordered]

    # Feed the first core flop from where the first one was fed, and each next one from the flop before it
    set net [[[$block findInst [lindex $core 0]] findITerm SCD] getNet]
    foreach name $ordered {
        set inst [$block findInst $name]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
    }

    puts $out [dict get $headers $chain]
    set position 0
    foreach element $lead {
        puts $out "$chain $position [join $element { }]"
        incr position
    }
    foreach name $ordered {
        puts $out "$chain $position $name clk flop"
        incr position
    }
}
close $out
puts [format "Ordered the core flops of each chain by clock gate: %d gate changes, was %d; %.1f mm of links, was %.1f mm" \
    $changes_after $changes_before [expr {$length_after / 1000.0 / $dbu}] [expr {$length_before / 1000.0 / $dbu}]]
puts "Wrote $path"
