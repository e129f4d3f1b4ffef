# Area-study floorplan trial

set flow $::env(FLOW_DIR)
set plan $::env(PLAN)
set out_dir $::env(OUT_DIR)
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design venc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the window into four 1024-word SRAMs for the single-row plan. The north row keeps its nets and the
# south row goes, so its wrappers' registers stay in the netlist without their SRAMs.
if {$plan eq "single_row"} {
    set large [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
    foreach half {a b} {
        for {set i 0} {$i < 4} {incr i} {
            set name "u_sram_win_${half}${i}.u_macro"
            set old [$block findInst $name]
            if {$old eq "NULL"} {
                utl::error FLW 960 "No window SRAM $name in the netlist."
            }
            set pins {}
            foreach iterm [$old getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
                }
            }
            odb::dbInst_destroy $old
            if {$half eq "a"} {
                set new [odb::dbInst_create $block $large $name]
                foreach {pin net} $pins {
                    [$new findITerm $pin] connect $net
                }
            }
        }
    }
    puts "Took the window into four RM_IHPSG13_1P_1024x64_c2_bm_bist"
} elseif {$plan ne "rows"} {
    utl::error FLW 961 "PLAN is rows or single_row, not $plan."
}

# Leave out the fill of the final netlist
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

# Floorplan and tracks
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site CoreSite
source $flow/tracks.tcl

# Place the macros by the plan
proc pin_edge {inst} {
    if {[$inst getOrient] eq "MX"} {
        return north
    }
    return south
}

proc is_window {inst} {
    return [string match RM_IHPSG13_1P_*x64_* [[$inst getMaster] getName]]
}

if {$plan eq "rows"} {
    source $flow/floorplan.tcl

    # Narrow the pin-edge keep-outs that the flow draws
    set narrowed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set depth [expr {round(([is_window $inst] ? $::window_keep_out : $::band_keep_out) * $dbu)}]
        set width [expr {[is_window $inst] ? $::env(WINDOW_KEEP_OUT) : $::env(BAND_KEEP_OUT)}]
        set new_depth [expr {round($width * $dbu)}]
        set box [$inst getBBox]
        if {[pin_edge $inst] eq "south"} {
            set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
            set new [list [$box xMin] [expr {[$box yMin] - $new_depth}] [$box xMax] [$box yMin]]
        } else {
            set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
            set new [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $new_depth}]]
        }
        foreach blockage [$block getBlockages] {
            set b [$blockage getBBox]
            if {[list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] eq $strip && $new_depth != $depth} {
                odb::dbBlockage_destroy $blockage
                odb::dbBlockage_create $block {*}$new
                incr narrowed
            }
        }
    }
    puts "Narrowed $narrowed pin-edge keep-outs"
} else {
    source $::env(SCRIPTS_DIR)/area_trial_single_row.tcl
}

# Rows, grid and taps as the flow draws them
source $flow/rows.tcl
source $flow/pdn.tcl
pdngen
source $flow/pdn_taps.tcl

# Union area of rectangles in database units
proc union_area {rects} {
    set xs {}
    foreach rect $rects {
        lappend xs [lindex $rect 0] [lindex $rect 2]
    }
    set xs [lsort -integer -unique $xs]
    set total 0.0
    for {set k 0} {$k < [llength $xs] - 1} {incr k} {
        set a [lindex $xs $k]
        set b [lindex $xs [expr {$k + 1}]]
        set spans {}
        foreach rect $rects {
            if {[lindex $rect 0] <= $a && [lindex $rect 2] >= $b} {
                lappend spans [list [lindex $rect 1] [lindex $rect 3]]
            }
        }
        set length 0
        set start {}
        set end {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$end eq "" || $y0 > $end} {
                if {$end ne ""} {
                    incr length [expr {$end - $start}]
                }
                set start $y0
                set end $y1
            } elseif {$y1 > $end} {
                set end $y1
            }
        }
        if {$end ne ""} {
            incr length [expr {$end - $start}]
        }
        set total [expr {$total + double($b - $a) * $length}]
    }
    return $total
}

proc clip {box core} {
    set x0 [expr {max([$box xMin], [$core xMin])}]
    set y0 [expr {max([$box yMin], [$core yMin])}]
    set x1 [expr {min([$box xMax], [$core xMax])}]
    set y1 [expr {min([$box yMax], [$core yMax])}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

# Count the diodes that the flow puts at the SRAM pins before global routing
proc sram_diodes {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [regexp {^sg13g2_tie} [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} {
                continue
            }
            if {[$iterm isInputSignal]} {
                incr count
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load getInst] ne $inst && [$load isInputSignal]} {
                        incr count
                    }
                }
            }
        }
    }
    return $count
}

# Report utilization as the project counts it: cells over the core less macros and hard keep-outs
proc report_utilization {extra_area} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set macro_rects {}
    set keep_rects {}
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} {
            lappend macro_rects [clip [$inst getBBox] $core]
        } else {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set rect [clip [$blockage getBBox] $core]
            if {$rect ne ""} {
                lappend keep_rects $rect
            }
        }
    }
    set scale [expr {double($dbu) * $dbu}]
    set core_area [expr {double([$core dx]) * [$core dy] / $scale}]
    set macro_area [expr {[union_area $macro_rects] / $scale}]
    set taken [expr {[union_area [concat $macro_rects $keep_rects]] / $scale}]
    set cells [expr {$cell_area / $scale + $extra_area}]
    puts [format "Core %.2f x %.2f um, %.0f um2: macros %.0f um2, keep-outs beyond them %.0f um2, placeable %.0f um2" \
        [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area $macro_area \
        [expr {$taken - $macro_area}] [expr {$core_area - $taken}]]
    puts [format "Cells %.0f um2 (%.0f um2 of SRAM pin diodes still to come): utilization %.2f%%, 56%% needs %.0f um2" \
        $cells $extra_area [expr {100 * $cells / ($core_area - $taken)}] [expr {$cells / 0.56}]]
}

set diodes [sram_diodes]
puts "The flow will add $diodes diodes at the SRAM pins"
report_utilization [expr {$diodes * 1.44 * 3.78}]
write_def $out_dir/floorplan.def
if {!$::env(PLACE)} {
    exit
}

# Place the pins, then the cells without timing, as the flow's two global placements do
if {$plan eq "rows"} {
    source $flow/pins.tcl
} else {
    source $::env(SCRIPTS_DIR)/area_trial_pins.tcl
}
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density $::env(PLACE_DENSITY) -skip_io
global_placement -density $::env(PLACE_DENSITY)

# Add the SRAM pin diodes, legalize every cell into the rows and check the placement
source $flow/sram_antennas.tcl
report_utilization 0.0
write_def $out_dir/placed.def
puts "Wrote $out_dir/placed.def"
