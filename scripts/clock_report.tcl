set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "setting $name is missing" }
    return $::env($name)
}

proc picoseconds {value} { format %.1f $value }

# A warning while the constraints or parasitics are read means a line that did not take effect, so it fails the report.
proc read_checked {args} {
    tee -variable ::read_log $args
    foreach line [split $::read_log "\n"] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} { fail "[lindex $args 0] did not take a line: $line" }
    }
}

proc report {} {
    global failures

    # LAYOUT AT ONE CORNER
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] { read_lef $lef }
    foreach lib [setting LIB_FILES] { read_liberty $lib }
    if {![file exists [setting DEF_FILE]]} { error "no layout [setting DEF_FILE]" }
    read_def [setting DEF_FILE]
    set ::clock_tree_built 1
    read_checked read_sdc [setting CLOCK_REPORT_SDC]

    # Extracted parasitics where a SPEF is given, else estimates from the placement with the tree's wires on M5.
    source [setting SET_RC_TCL]
    if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
        if {![file exists $::env(SPEF_FILE)]} { error "no parasitics $::env(SPEF_FILE)" }
        read_checked read_spef $::env(SPEF_FILE)
        set source "extracted parasitics [file tail $::env(SPEF_FILE)]"
    } else {
        set_wire_rc -clock -layer [setting CTS_WIRE_LAYER]
        estimate_parasitics -placement
        set source "estimated parasitics"
    }

    # CLOCK SINKS
    # Every register clock pin and every macro clock pin is a sink. Clock gates pass the clock on and are not sinks.
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set drives_clock 0
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            if {[sta::is_clock $output]} { set drives_clock 1 }
        }
        if {!$drives_clock} { lappend sinks $pin }
    }
    set macro_sinks 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![sta::is_clock $pin]} continue
            if {[lsearch -exact $sinks $pin] < 0} { lappend sinks $pin }
            incr macro_sinks
        }
    }

    # ARRIVALS
    # The insertion delay is the latest rising arrival at a sink, and the skew is the spread of those arrivals over all
    # sinks of the clock.
    # Spare flops, whose clock pins are tied low, are no sinks of a tree. They are counted apart. The variable may
    # hold several patterns, since a later change clocks some spares and leaves the rest tied.
    set arrivals {}
    set clock_sinks {}
    set spare_pattern [expr {[info exists ::env(CLOCK_REPORT_SPARES)] ? $::env(CLOCK_REPORT_SPARES) : ""}]
    set spare_sinks 0
    foreach pin $sinks {
        set spare 0
        foreach pattern $spare_pattern {
            if {[string match $pattern [get_full_name $pin]]} { set spare 1 }
        }
        if {$spare} {
            incr spare_sinks
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || $arrival < 0 || $arrival > 1e6} {
            fail "[get_full_name $pin] has no clock arrival"
            continue
        }
        dict lappend arrivals [get_name $clocks] [list $arrival [get_full_name $pin]]
        dict lappend clock_sinks [get_name $clocks] $pin
    }

    set insertion_limit [setting CLOCK_MAX_INSERTION]
    set skew_limit [setting CLOCK_MAX_SKEW]
    set clock_names [setting CLOCK_REPORT_CLOCKS]
    set constraints [file tail [setting CLOCK_REPORT_SDC]]
    puts "clock report on [file tail [setting DEF_FILE]], corner $::corner, $constraints, propagated clocks, $source"
    puts "[llength $sinks] sinks, $macro_sinks of them macro clock pins"
    if {$spare_pattern ne ""} { puts "$spare_sinks spare flops ($spare_pattern) on no clock" }
    foreach clock [dict keys $arrivals] {
        if {$clock ni $clock_names} { fail "$clock reaches [llength [dict get $arrivals $clock]] sinks but is not reported" }
    }
    foreach clock $clock_names {
        if {![dict exists $arrivals $clock]} {
            fail "$clock reaches no sink"
            continue
        }
        set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
        lassign [lindex $sorted 0] earliest earliest_pin
        lassign [lindex $sorted end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        set mean [expr {[tcl::mathop::+ {*}[lmap item $sorted { lindex $item 0 }]] / [llength $sorted]}]
        puts "$clock sinks [llength $sorted]"
        puts "$clock insertion [picoseconds $latest] ps (limit $insertion_limit ps) at $latest_pin"
        puts "$clock earliest [picoseconds $earliest] ps at $earliest_pin"
        puts "$clock mean [picoseconds $mean] ps"
        puts "$clock skew [picoseconds $skew] ps (limit $skew_limit ps)"
        if {$latest > $insertion_limit} { fail "$clock insertion delay [picoseconds $latest] ps is over $insertion_limit ps" }
        if {$skew > $skew_limit} { fail "$clock skew [picoseconds $skew] ps is over $skew_limit ps" }
    }

    # FIGURES FOR THE TIMING VIEWS
    # The views carry the tree's latest and earliest arrivals without derates, counted from the clock pin, so the
    # derates are removed here and the arrivals are taken from the port. The earliest is the early arrival, as in
    # the views.
    unset_timing_derate
    foreach clock $clock_names {
        if {![dict exists $clock_sinks $clock]} continue
        set ports [get_property [get_clocks $clock] sources]
        if {[llength $ports] != 1} {
            fail "$clock has [llength $ports] sources"
            continue
        }
        set port [lindex $ports 0]
        set port_late [get_property $port arrival_max_rise]
        set port_early [get_property $port arrival_min_rise]
        set transition [get_property $port slew_max_rise]
        set latest -1e9
        set earliest 1e9
        foreach pin [dict get $clock_sinks $clock] {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
            set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
        }
        puts [format "%s model latest %.2f ps earliest %.2f ps transition %.2f ps (without derates)" \
            $clock [expr {$latest - $port_late}] [expr {$earliest - $port_early}] $transition]
    }
}

# The flow's Liberty files are those of the slow corner, unless a corner is named with its own files.
set corner SS
if {[info exists ::env(CLOCK_REPORT_CORNER)] && $::env(CLOCK_REPORT_CORNER) ne ""} {
    set corner [string toupper $::env(CLOCK_REPORT_CORNER)]
}

if {[catch report message]} {
    puts "FAIL the report could not run: $message"
    exit 1
}
puts "clock report: $failures failures"
exit [expr {$failures ? 1 : 0}]
