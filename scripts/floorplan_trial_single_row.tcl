# Floorplan trial of the single window row: paths, clock leads and overflow

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

# Print a line and keep it in the figures file
proc note {text} {
    global out
    puts $text
    puts $out $text
}

# Time the mode with the built trees and the global route's wires at the slow corner
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_guides $::env(GUIDES)
estimate_parasitics -global_routing
note "Timing of [file tail $::env(MODE_SDC)] on [file tail $::env(IN_DB)] with its global route, slow corner"
note [format "Setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min]]

# Give a path's slack, start and end
proc describe {path_end} {
    if {$path_end eq ""} {
        return "no path"
    }
    return [format "%+.3f  %s -> %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Report the worst path of each group
note "\nWorst setup path by group"
foreach path_end [find_timing_paths -path_delay max -group_path_count 1] {
    note [format "  %-14s %s" [$path_end path_group] [describe $path_end]]
}

# Report the worst endpoint of each unit, by the endpoint's instance name
note "\nWorst setup endpoint by unit"
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 100.0] {
    set name [get_full_name [get_property $path_end endpoint]]
    set unit [expr {[regexp {^(u_[a-z0-9_]+?)(\.|/)} $name -> prefix] ? $prefix : "repair and top"}]
    if {![dict exists $worst $unit] || [get_property $path_end slack] < [get_property [dict get $worst $unit] slack]} {
        dict set worst $unit $path_end
    }
}
foreach unit [lsort [dict keys $worst]] {
    note [format "  %-18s %s" $unit [describe [dict get $worst $unit]]]
}

# Report the paths of the plan, worst of each
proc named {label args} {
    set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args] 0]
    note [format "  %-52s %s" $label [describe $path_end]]
}
note "\nPaths of the plan, worst of each"
set halves {a {u_sram_win_a0 u_sram_win_a1} b {u_sram_win_b0 u_sram_win_b1}}
dict for {half wrappers} $halves {
    named "half $half macro DOUT -> its DOUT registers" -from [get_cells [lmap w $wrappers {format %s.u_macro $w}]] \
        -to [get_cells [lmap w $wrappers {format %s.dout* $w}]]
    named "half $half DOUT registers, read mux -> wrd_coef" -from [get_cells [lmap w $wrappers {format %s.dout* $w}]] \
        -to [get_cells u_window.wrd_coef*]
}
named "wrd_coef -> quantizer" -from [get_cells u_window.wrd_coef*] -to [get_cells u_quant.*]
foreach {half first last} {a 0 1 b 2 3} {
    set flops [get_cells [list "u_window.sram_*\\\[$first\\\]*" "u_window.sram_*\\\[$last\\\]*" \
        "u_window.ws_*\\\[$first\\\]*" "u_window.ws_*\\\[$last\\\]*"]]
    named "pair stage -> half $half input flops" -from [get_cells u_window.pair_*] -to $flops
}
foreach wrapper {u_sram_win_a0 u_sram_win_a1 u_sram_win_b0 u_sram_win_b1} {
    set pins [get_pins [lmap pin {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {format "%s.u_macro/%s" $wrapper $pin}]]
    named "input flops -> $wrapper" -to $pins
}
named "qt macro DOUT -> its DOUT registers" -from [get_cells u_sram_qt.u_macro] -to [get_cells u_sram_qt.dout*]
named "qt DOUT registers -> quantizer" -from [get_cells u_sram_qt.dout*] -to [get_cells u_quant.*]
foreach table {ct0 ct1} {
    named "$table macro DOUT -> its DOUT registers" -from [get_cells u_sram_$table.u_macro] \
        -to [get_cells "u_sram_$table.dout*"]
}
named "ct0, ct1 DOUT registers -> coder" -from [get_cells {u_sram_ct0.dout* u_sram_ct1.dout*}] -to [get_cells u_vlc.*]
named "coder -> packer" -from [get_cells u_vlc.*] -to [get_cells u_packer.*]
named "packer -> FIFO" -from [get_cells u_packer.*] -to [get_cells {u_out_fifo.* u_sram_fifo_*}]
foreach half {fifo_lo fifo_hi} {
    named "$half macro DOUT -> its DOUT registers" -from [get_cells u_sram_$half.u_macro] \
        -to [get_cells "u_sram_$half.dout*"]
    named "$half DOUT registers -> bitstream registers" -from [get_cells "u_sram_$half.dout*"] \
        -to [get_cells {u_out_fifo.bs_tdata* u_out_fifo.skid_data*}]
}
named "bitstream registers -> bs_* ports" -from [get_cells {u_out_fifo.bs_t*}] -to [get_ports bs_*]
foreach wrapper {u_sram_win_a0 u_sram_win_a1 u_sram_win_b0 u_sram_win_b1} {
    named "BIST address copies -> $wrapper" -from [get_cells {u_bist.window_addr* u_bist.sram_men* u_bist.address*}] \
        -to [get_pins "$wrapper.u_macro/A_BIST_*"]
}
named "BIST -> table and FIFO SRAMs" -from [get_cells u_bist.*] \
    -to [get_pins {u_sram_qt.u_macro/A_BIST_* u_sram_ct*.u_macro/A_BIST_* u_sram_fifo_*.u_macro/?_BIST_*}]
named "SRAMs -> BIST" -from [get_cells {u_sram_*.dout*}] -to [get_cells u_bist.*]
named "pix_tvalid -> pixel clock gate enable" -from [get_ports pix_tvalid] -to [get_pins u_cg_pixel.u_cell/GATE]
named "analyzer -> rate controller" -from [get_cells u_analyzer.*] -to [get_cells u_rate_ctrl.*]

# Lead of each SRAM's clock over the mean register arrival of clk
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 [get_pins $pin]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}
set_propagated_clock [all_clocks]
set mean [mean_clock_arrival clk]
note [format "\nSRAM clock leads over the mean register arrival of clk (%.3f ns)" $mean]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set leads {}
    foreach pin_name {A_CLK B_CLK} {
        if {[$inst findITerm $pin_name] ne "NULL"} {
            set arrival [slow_arrival [$inst getName]/$pin_name]
            if {$arrival ne ""} {
                lappend leads [expr {$mean - $arrival}]
            }
        }
    }
    note [format "  %-26s %s" [$inst getName] [join [lmap lead $leads {format %.3f $lead}] " "]]
}

# Sort the overflowing gcell edges of the global route by where they lie against the macros
set windows {}
set band {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set face [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
    if {[string match "u_sram_win_*" [$inst getName]]} {
        lappend windows [list [$inst getName] $rect $face]
    } else {
        lappend band [list [$inst getName] $rect $face]
    }
}

# Depth of a point beyond a macro's pin edge, or far below zero off its span
proc depth {x y rect face} {
    lassign $rect x0 y0 x1 y1
    if {$x < $x0 || $x > $x1} {
        return -1e9
    }
    return [expr {$face eq "north" ? $y - $y1 : $y0 - $y}]
}

proc classify {x y} {
    global band windows
    foreach entry $band {
        lassign $entry name rect face
        lassign $rect x0 y0 x1 y1
        set near_y [expr {$face eq "north" ? $y >= $y1 - 10 && $y <= $y1 + 60 : $y >= $y0 - 60 && $y <= $y0 + 10}]
        if {$near_y && (abs($x - $x0) <= 50 || abs($x - $x1) <= 50)} {
            return [list "band macro pin-edge corners" $name]
        }
    }
    foreach entry $windows {
        lassign $entry name rect face
        set reach [depth $x $y $rect $face]
        if {$reach >= -3.6 && $reach < 15} {
            return [list "window pin edge, 0-15 um" $name]
        } elseif {$reach >= 15 && $reach < 45} {
            return [list "window pin edge, 15-45 um" $name]
        }
    }
    foreach entry $band {
        lassign $entry name rect face
        lassign $rect x0 y0 x1 y1
        if {$face eq "south" && $x >= $x0 && $x <= $x1 && $y > $y1} {
            return [list "between a table's back and the window row" $name]
        }
        set reach [depth $x $y $rect $face]
        if {$reach >= 0 && $reach <= 60} {
            return [list "band macro pin edges" $name]
        }
    }
    return [list "band elsewhere" ""]
}

foreach path $::env(CONGESTION) {
    if {![file exists $path]} {
        note "\nNo congestion report $path"
        continue
    }
    set report [open $path]
    set text [read $report]
    close $report
    set edges [regexp -all -inline {congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text]
    set classes [dict create]
    set by_macro [dict create]
    foreach {match over x0 y0 x1 y1} $edges {
        lassign [classify [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] class name
        if {![dict exists $classes $class]} {
            dict set classes $class {0 0}
        }
        lassign [dict get $classes $class] count tracks
        dict set classes $class [list [incr count] [expr {$tracks + $over}]]
        if {$name ne ""} {
            dict incr by_macro [regsub {\.u_macro$} $name {}] $over
        }
    }
    note "\nGlobal-route overflow of [file tail $path]: [expr {[llength $edges] / 6}] gcell edges"
    dict for {class figures} $classes {
        note [format "  %-42s %5d edges %6d tracks" $class {*}$figures]
    }
    note "Overflow tracks by macro"
    foreach {name over} [lsort -integer -decreasing -stride 2 -index 1 $by_macro] {
        note [format "  %-36s %6d" $name $over]
    }
}
close $out
