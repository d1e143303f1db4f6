proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat_timing: setting $name is missing" }
    return $::env($name)
}

proc need_file {path} {
    if {![file exists $path]} { error "flat_timing: no file $path" }
    return $path
}

# ABUTMENT PINS
# Every east-west path leaves u_west by an east pin and enters u_east by the west pin of the same name, on a net of
# the pair with no cell between them. The pins are taken from the pair's netlist, so a pin that only one side times
# still shows as a path without a match.
proc abutment_pins {} {
    set pins {}
    foreach pin [get_pins u_east/west_*] {
        set name [get_full_name $pin]
        set driver [string map {u_east/west_ u_west/east_} $name]
        if {![llength [get_pins -quiet $driver]]} { error "flat_timing: $name has no pin $driver facing it" }
        lappend pins $name
    }
    if {![llength $pins]} { error "flat_timing: no pin matches u_east/west_*" }
    lsort -dictionary $pins
}

# Through a view, a copy's input pin is the endpoint of its paths; flat, the paths run on into the copy.
proc pin_paths {pin side} {
    if {$side eq "views"} { return [list -to [get_pins $pin]] }
    list -through [get_pins $pin]
}

# The worst path of one kind from u_west through the pin, as slack, startpoint and endpoint.
proc worst_path {pin side delay} {
    set worst ""
    foreach path [find_timing_paths {*}[pin_paths $pin $side] -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF" || ![string is double -strict $slack]} continue
        set start [get_full_name [get_property $path startpoint]]
        if {![string match u_west/* $start]} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $start [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# ONE SIDE
# One session holds one corner. With several loaded, a copy's paths mix the corners' clock and data delays.
proc check_corner {paths corner} {
    foreach path $paths {
        set name [file tail $path]
        foreach other {SS TT FF} {
            if {$other ne $corner && [string match "*_${other}_*" $name]} {
                error "flat_timing: $name is not of corner $corner"
            }
        }
    }
}

proc time_side {side table} {
    set corner [setting FLAT_CORNER]
    set libraries [setting FLAT_LIB_FILES]
    check_corner $libraries $corner
    foreach lib $libraries { read_liberty [need_file $lib] }
    if {$side eq "views"} {
        set view [need_file [setting FLAT_BLOCK_VIEW]]
        set file [open $view]
        set head [read $file 4096]
        close $file
        if {![regexp -nocase "library *\\( *\"?nbldpc_$corner\"? *\\)" $head]} {
            error "flat_timing: $view is not the block's view of corner $corner"
        }
        read_liberty $view
    } else {
        read_verilog [need_file [setting FLAT_BLOCK_NETLIST]]
    }
    read_verilog [need_file [setting FLAT_PAIR_NETLIST]]
    link_design nbldpc_pair

    # Both sides count the port budgets from the clock at the pair's port, as the pair's sign-off does through the
    # views. Flat, the copies' registers would otherwise move that reference to their mean arrival.
    set ::clock_tree_built 0
    read_sdc [need_file [setting FLAT_SDC]]
    set_propagated_clock [all_clocks]
    # Couplings are kept as they are read. Grounded while a copy's parasitics are read, those between two nets
    # that both leave the copy (neighbouring east pins) are lost, and with them up to 1.5 fF on an abutting net.
    read_spef -keep_capacitive_coupling [need_file [setting FLAT_PAIR_SPEF]]
    if {$side eq "flat" && [setting FLAT_MODE] eq "shift"} {
        # The timer passes no clock edge through a clock gate whose test enable is held at 1, which would leave
        # every gated register of the copies untimed in shift mode. The constant is moved from the scan_en port to
        # the scan flops' own enables, and the gates stay free, as open gates pass the clock in hardware.
        unset_case_analysis [get_ports scan_en]
        set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
        set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
    }
    if {$side eq "flat"} {
        # The memories have only a typical view, so inside the copies they carry 10% as in the block's own
        # constraints.
        set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
        set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
        foreach copy {u_west u_east} { read_spef -keep_capacitive_coupling -path $copy [need_file [setting FLAT_BLOCK_SPEF]] }
    }

    # sample paths in full, for the record
    set pins [abutment_pins]
    set paths [file rootname $table].paths.rpt
    foreach pin [list [lsearch -inline $pins u_east/west_data*] [lsearch -inline $pins u_east/west_valid]] {
        foreach delay {max min} {
            report_checks {*}[pin_paths $pin $side] -path_delay $delay -format full_clock_expanded -digits 1 >> $paths
        }
    }

    set file [open $table w]
    foreach pin $pins {
        foreach {check delay} {setup max hold min} {
            set worst [worst_path $pin $side $delay]
            if {$worst eq ""} {
                puts $file [list $pin $check none - -]
            } else {
                puts $file [list $pin $check [format %.1f [lindex $worst 0]] {*}[lrange $worst 1 2]]
            }
        }
    }
    close $file
}

proc read_table {path} {
    set rows {}
    set file [open [need_file $path]]
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        if {[catch {llength $line} count] || $count != 5} { close $file; error "flat_timing: unparsed line in $path: $line" }
        dict set rows [lrange $line 0 1] [lrange $line 2 end]
    }
    close $file
    if {![dict size $rows]} { error "flat_timing: $path is empty" }
    return $rows
}

# BOTH SIDES
# Each side runs in a session of its own.
set out [setting FLAT_OUT]
if {[info exists ::env(FLAT_SIDE)]} {
    time_side $::env(FLAT_SIDE) $out/$::env(FLAT_SIDE).txt
    exit 0
}

file mkdir $out
# FLAT_KEEP_FLAT keeps the flat side of an earlier run, so that a view alone can be tried again.
set sides {flat views}
if {[info exists ::env(FLAT_KEEP_FLAT)] && $::env(FLAT_KEEP_FLAT) ne "" && [file exists $out/flat.txt]} { set sides views }
foreach side $sides {
    file delete $out/$side.txt $out/$side.paths.rpt
    if {[catch {exec env FLAT_SIDE=$side [info nameofexecutable] -no_init -no_splash -exit [info script] \
            > $out/$side.log 2>@1} message]} {
        puts "flat_timing: the $side session failed, see $out/$side.log"
        puts "FLAT TIMING FAIL"
        exit 1
    }
}

# COMPARISON
set flat [read_table $out/flat.txt]
set views [read_table $out/views.txt]
set tolerance [setting FLAT_TOLERANCE_PS]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set failures 0
set worst_difference ""
set worst [dict create setup {} hold {}]
set report [open $out/compare.txt w]
puts $report [format "%-24s %-6s %9s %9s %7s  %s" pin check flat views diff verdict]
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $views]]]] {
    lassign $key pin check
    set verdict ok
    set flat_slack [expr {[dict exists $flat $key] ? [lindex [dict get $flat $key] 0] : "missing"}]
    set view_slack [expr {[dict exists $views $key] ? [lindex [dict get $views $key] 0] : "missing"}]
    set difference -
    if {![string is double -strict $flat_slack] || ![string is double -strict $view_slack]} {
        set verdict "FAIL no match"
    } else {
        set difference [format %.1f [expr {$view_slack - $flat_slack}]]
        if {$worst_difference eq "" || abs($difference) > abs($worst_difference)} { set worst_difference $difference }
        foreach side {flat views} slack [list $flat_slack $view_slack] {
            if {![dict exists $worst $check $side] || $slack < [dict get $worst $check $side]} {
                dict set worst $check $side $slack
            }
        }
        if {$flat_slack < 0 || $view_slack < 0} {
            set verdict "FAIL $check missed"
        } elseif {abs($difference) > $tolerance} {
            set verdict "FAIL differs"
        }
    }
    if {$verdict ne "ok"} { incr failures }
    puts $report [format "%-24s %-6s %9s %9s %7s  %s" $pin $check $flat_slack $view_slack $difference $verdict]
}

proc figure {worst check side} {
    expr {[dict exists $worst $check $side] ? [dict get $worst $check $side] : "none"}
}
set summary [format "flat_timing: %s %s, %d paths on %d pins; worst setup %s ps flat, %s ps views; worst hold %s ps flat, %s ps views; largest difference %s ps (at most %s); %d failing" \
    $mode $corner [dict size [dict merge $flat $views]] [llength [lsort -unique [lmap key [dict keys [dict merge $flat $views]] { lindex $key 0 }]]] \
    [figure $worst setup flat] [figure $worst setup views] [figure $worst hold flat] [figure $worst hold views] \
    [expr {$worst_difference eq "" ? "none" : $worst_difference}] $tolerance $failures]
puts $report $summary
close $report
puts $summary
if {$failures} {
    foreach line [lrange [split [exec grep FAIL $out/compare.txt] \n] 0 9] { puts $line }
    puts "FLAT TIMING FAIL"
    exit 1
}
puts "FLAT TIMING PASS"
