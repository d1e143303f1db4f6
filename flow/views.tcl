set_thread_count $::env(NUM_CORES)
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set corner $::env(VIEW_CORNER)

# ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, every view gets the slow
# clock-to-output, which hides hold misses at the next level.
foreach lib $::env(VIEW_LIB_FILES) { read_liberty $lib }
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# PARASITICS
# The views are timed on the parasitics that sign-off extracted for this corner, so that they agree with its timing
# of the block. Own extraction serves before sign-off has run, and estimates only for trial views.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
switch $::env(VIEW_PARASITICS) {
    signoff {
        if {![file exists $::env(VIEW_CORNER_SPEF)]} { error "views: no parasitics $::env(VIEW_CORNER_SPEF)" }
        read_spef $::env(VIEW_CORNER_SPEF)
    }
    extract {
        if {!$routed} { error "views: $::env(VIEW_DB) has no routing to extract" }
        extract_parasitics -ext_model_file $::env(RCX_RULES)
    }
    estimate {
        if {$routed} { error "views: $::env(VIEW_DB) is routed, so its views must come from extraction" }
        puts "views: TRIAL, parasitics estimated from placement"
        estimate_parasitics -placement
    }
    default { error "views: VIEW_PARASITICS must be signoff, extract or estimate" }
}

# The port budgets count from the mean clock arrival, which the constraints take when they are read, so they follow
# the parasitics.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# TIMING VIEW
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_LIB)

# The writer's stamp gives way to a line naming the make target, since the views are committed for hand-off.
proc restamp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regsub {^/\* generated-by: [^\n]*\*/} $text {/* written by make views */} text]
        && ![regsub {^# generated-by: [^\n]*} $text {# written by make views} text]} { error "views: $path has no stamp" }
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}
restamp $::env(VIEW_LIB)

# CLOCK INSERTION
# The view's clock tree arcs are what the next level balances against, so they go into the log beside the
# registers' own spread.
report_clock_latency > [file rootname $::env(VIEW_LIB)].latency.rpt
foreach clock {core_clk fab_clk} {
    puts [format "views: %s %s mean arrival %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}

# CORNER-FREE VIEWS
# The abstract, the netlist and the parasitics are the same at every corner, so only the slow session writes them.
# The abstract keeps every shape as drawn near the outline and closes the inside. Merged shapes would cover the
# pins' own wires with obstructions that the next level's router takes for another net.
# An obstruction that overlaps or touches a signal pin on the pin's layer is the pin's own metal, so it is moved
# into the pin. Left as an obstruction, it stands at the end of every wire that reaches the pin, as another net.
proc join_pin_metal {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file

    set pins {}
    set obstructions {}
    set pin ""
    set signal 0
    set obstruction 0
    set index 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set pin [lindex $words 1]; set signal 0 }
            USE { set signal [expr {[lindex $words 1] eq "SIGNAL"}] }
            OBS { set obstruction 1; set pin "" }
            LAYER { set layer [lindex $words 1] }
            RECT {
                set box [lrange $words 1 4]
                if {$obstruction} {
                    lappend obstructions [list $index $layer {*}$box]
                } elseif {$pin ne "" && $signal} {
                    dict lappend pins $pin [list $layer {*}$box]
                }
            }
            END { if {[lindex $words 1] eq $pin} { set pin "" } }
        }
        incr index
    }

    set moved {}
    set dropped {}
    foreach item $obstructions {
        lassign $item index layer x1 y1 x2 y2
        dict for {name shapes} $pins {
            foreach shape $shapes {
                lassign $shape pin_layer px1 py1 px2 py2
                if {$pin_layer eq $layer && $x1 <= $px2 && $px1 <= $x2 && $y1 <= $py2 && $py1 <= $y2} {
                    dict lappend moved $name [list $layer $x1 $y1 $x2 $y2]
                    dict set dropped $index 1
                    break
                }
            }
            if {[dict exists $dropped $index]} break
        }
    }

    set file [open $path w]
    set index 0
    set pin ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "PIN"} { set pin [lindex $words 1] }
        if {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin && $pin ne ""} { set pin "" }
        if {[dict exists $dropped $index]} { incr index; continue }
        if {$pin ne "" && [lindex $words 0] eq "END" && [llength $words] == 1 && [dict exists $moved $pin]} {
            foreach shape [dict get $moved $pin] {
                puts $file "      LAYER [lindex $shape 0] ;"
                puts $file "        RECT  [join [lrange $shape 1 4] { }] ;"
            }
            dict unset moved $pin
        }
        puts $file $line
        incr index
    }
    close $file
    puts "views: [dict size $dropped] obstructions joined to their pins"
}

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_factor 0 {*}$::env(ABSTRACT_OPTIONS) $::env(VIEW_LEF)
    join_pin_metal $::env(VIEW_LEF)
    restamp $::env(VIEW_LEF)
    write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(VIEW_NETLIST)
    if {$::env(VIEW_PARASITICS) eq "extract"} { write_spef $::env(VIEW_SPEF) }
}
