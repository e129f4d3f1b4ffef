# Clock skew, insertion delay and SRAM clock lead

# Limits of the specification; an environment variable may tighten one to see the check fail
proc limit {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}
set skew_limit [limit CLOCK_SKEW_LIMIT 0.6]
set insertion_limit [limit CLOCK_INSERTION_LIMIT 3.0]
set lead_min [limit SRAM_LEAD_MIN 0.8]
set lead_max [limit SRAM_LEAD_MAX 1.3]
set failures 0

# Lead windows of their own for some SRAMs (pattern=least:most on the instance name); the rest keep the one above
set lead_windows {}
foreach entry [limit SRAM_LEAD_WINDOWS ""] {
    if {![regexp {^([^=]+)=([0-9.]+):([0-9.]+)$} $entry -> pattern least most]} {
        puts "FAIL  SRAM_LEAD_WINDOWS entry $entry is not pattern=least:most"
        exit 1
    }
    lappend lead_windows [list $pattern $least $most]
}
lappend lead_windows [list * $lead_min $lead_max]

proc verdict {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# Read the measurements of every corner and mode
set registers [dict create]
set srams [dict create]
foreach path $argv {
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        # Split on blanks alone, since names hold brackets
        lassign [regexp -all -inline {\S+} $line] corner mode kind clock name early late
        set middle [expr {($early + $late) / 2.0}]
        if {$kind eq "register"} {
            dict lappend registers [list $corner $mode $clock] [list $middle $late]
        } else {
            dict lappend srams [list $corner $mode] [list $name $middle]
        }
    }
    close $file
}
if {[dict size $registers] == 0} {
    puts "FAIL  no clock measurements in $argv"
    exit 1
}

# Skew and insertion delay of each clock's registers
set means [dict create]
foreach key [lsort [dict keys $registers]] {
    lassign $key corner mode clock
    set middles [lmap entry [dict get $registers $key] {lindex $entry 0}]
    set lates [lmap entry [dict get $registers $key] {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    dict set means $key $mean
    set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    set insertion [tcl::mathfunc::max {*}$lates]
    verdict [expr {$skew <= $skew_limit}] [format "%-7s %-5s %-4s skew %.3f ns over %d registers (limit %.2f)" \
        $corner $mode $clock $skew [llength $middles] $skew_limit]
    verdict [expr {$insertion <= $insertion_limit}] [format "%-7s %-5s %-4s insertion %.3f ns, mean arrival %.3f ns (limit %.2f)" \
        $corner $mode $clock $insertion $mean $insertion_limit]
}

# Lead of each SRAM clock pin over the mean register arrival of clk, against the window of its SRAM. The window
# is planned at the slow corner. At the others it is shown scaled by the tree's delay, and a pin fails only where
# it lags.
foreach key [lsort [dict keys $srams]] {
    lassign $key corner mode
    if {![dict exists $means [list slow $mode clk]]} {
        verdict 0 "$corner $mode: no slow-corner measurement to scale the SRAM window from"
        continue
    }
    set mean [dict get $means [list $corner $mode clk]]
    set scale [expr {$mean / [dict get $means [list slow $mode clk]]}]

    # Sort the pins by the first window whose pattern matches their instance
    set groups [dict create]
    foreach entry [dict get $srams $key] {
        set instance [file dirname [lindex $entry 0]]
        for {set index 0} {![string match [lindex $lead_windows $index 0] $instance]} {incr index} {}
        dict lappend groups $index $entry
    }
    foreach index [lsort -integer [dict keys $groups]] {
        lassign [lindex $lead_windows $index] pattern least most
        set entries [dict get $groups $index]
        set low [expr {$corner eq "slow" ? $least : 0.0}]
        set high [expr {$corner eq "slow" ? $most : 1e9}]
        set leads [lmap entry $entries {expr {$mean - [lindex $entry 1]}}]
        set outside {}
        foreach entry $entries lead $leads {
            if {$lead < $low || $lead > $high} {
                lappend outside [format "%s %.3f" [lindex $entry 0] $lead]
            }
        }
        set which [expr {[llength $lead_windows] == 1 ? "" : ($pattern eq "*" ? " of the other SRAMs" : " of $pattern")}]
        set text [format "%-7s %-5s SRAM clock pins%s lead by %.3f to %.3f ns (%d pins; window %.3f to %.3f, scaled %.3f to %.3f)" \
            $corner $mode $which [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads] $least $most \
            [expr {$least * $scale}] [expr {$most * $scale}]]
        if {[llength $outside]} {
            append text ", outside: [join [lrange $outside 0 3] {, }]"
        }
        verdict [expr {[llength $outside] == 0}] $text
    }
}

if {$failures} {
    puts "CLOCK REPORT FAILED: $failures failures"
    exit 1
}
puts "CLOCK REPORT PASSED"
