set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc setting {name} {
    if {![info exists ::env($name)]} { error "setting $name is missing" }
    return $::env($name)
}

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc macro_instance {block name} {
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [regexp "^${name}\[./\]u_macro\$" [$inst getName]]} { return $inst }
    }
    return ""
}

proc macro_name {inst} { regsub {[./]u_macro$} [$inst getName] "" }

# The edge that holds every signal pin of a macro, west or east, or empty where they are spread.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set reach [[$inst getBlock] getDbUnitsPerMicron]
    set pins 0
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        incr pins
        if {[$pin xMin] - [$box xMin] < $reach} { incr west }
        if {[$box xMax] - [$pin xMax] < $reach} { incr east }
    }
    if {$pins && $west == $pins} { return west }
    if {$pins && $east == $pins} { return east }
    return ""
}

proc check {} {
    # LAYOUT
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] { read_lef $lef }
    if {![file exists [setting DEF_FILE]]} { error "no layout [setting DEF_FILE]" }
    read_def [setting DEF_FILE]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set halo [expr {round([setting MACRO_HALO] * [$block getDbUnitsPerMicron])}]

    # UTILIZATION
    # Cells, taps and macros over the core, as sign-off counts it. Taps and repair may add a few points to the
    # floorplan's target, never take any away.
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $area / [$core area]}]
    set target [setting CORE_UTILIZATION]
    set growth [setting PLACE_UTILIZATION_GROWTH]
    puts [format "utilization %.1f %% (target %s %%, at most %s points more)" $utilization $target $growth]
    if {$utilization < $target - 0.5 || $utilization > $target + $growth} {
        fail [format "utilization %.1f %% is off the target of %s %%" $utilization $target]
    }

    # MACROS
    # Each group is listed from west to east as instance names and orientations. The floorplan then moves every macro
    # by up to a quarter of the M9 pitch to put its pin edge between two M9 straps, and by less than one track pitch to
    # put its pins on tracks, so edges and channels are held to within that sum.
    set tech [[ord::get_db] getTech]
    set nudge 0
    set macros {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        lappend macros $inst
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
            set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
            set nudge [expr {max($nudge, [$layer getPitch], [$above getPitch])}]
            break
        }
    }
    set nudge [expr {$nudge + round([setting PDN_M9_PITCH] / 4.0 * [$block getDbUnitsPerMicron])}]
    set edge_channel [expr {round([setting MACRO_EDGE_CHANNEL] * [$block getDbUnitsPerMicron])}]
    set pin_channel [expr {round([setting MACRO_PIN_CHANNEL] * [$block getDbUnitsPerMicron])}]

    set listed {}
    foreach side {WEST EAST NORTH SOUTH} {
        set group {}
        foreach {name orient} [setting MACROS_$side] {
            set inst [macro_instance $block $name]
            if {$inst eq ""} { fail "macro $name is missing"; continue }
            if {[dict exists $listed $inst]} { fail "macro $name is listed twice"; continue }
            dict set listed $inst $side
            lappend group $inst
            set box [$inst getBBox]
            if {[$inst getOrient] ne $orient} { fail "macro $name is [$inst getOrient], not $orient" }
            if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
                fail "macro $name reaches out of the core"
            }

            # pin edge toward the logic
            set facing [pin_edge $inst]
            if {$facing eq ""} { fail "macro $name has its signal pins on more than one edge"; continue }
            if {$side eq "WEST" && $facing ne "east"} { fail "macro $name in the west group has its pins on the $facing edge" }
            if {$side eq "EAST" && $facing ne "west"} { fail "macro $name in the east group has its pins on the $facing edge" }
            if {$facing eq "east"} {
                set x0 [$box xMax]
                set x1 [expr {[$box xMax] + $pin_channel - $nudge}]
            } else {
                set x0 [expr {[$box xMin] - $pin_channel + $nudge}]
                set x1 [$box xMin]
            }
            if {$x0 < [$core xMin] || $x1 > [$core xMax]} { fail "macro $name has its pins toward the core's edge" }
            foreach other $macros {
                set o [$other getBBox]
                if {$other ne $inst && [$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < [$box yMax] && [$o yMax] > [$box yMin]} {
                    fail "macro $name has its pins toward [$other getName], closer than the pin channel"
                }
            }
        }
        if {![llength $group]} { fail "the [string tolower $side] group holds no macro"; continue }
        puts "[string tolower $side] macros: [join [lmap inst $group { format "%s %s pins %s" [macro_name $inst] [$inst getOrient] [pin_edge $inst] }] {, }]"

        # the group's order, its channels and its edge
        set previous ""
        foreach inst $group {
            set box [$inst getBBox]
            if {$previous ne ""} {
                set gap [expr {[$box xMin] - [$previous xMax]}]
                if {$gap < 0} { fail "macro [macro_name $inst] is out of order in the [string tolower $side] group" }
                if {$gap > $pin_channel + $nudge} { fail "macro [macro_name $inst] stands [format %.2f [microns $gap]] um from its neighbour" }
            }
            set previous $box
            switch $side {
                NORTH { set distance [expr {[$core yMax] - [$box yMax]}] }
                SOUTH { set distance [expr {[$box yMin] - [$core yMin]}] }
                default { set distance 0 }
            }
            if {$distance > $nudge} { fail "macro [macro_name $inst] stands [format %.2f [microns $distance]] um off the core's [string tolower $side] edge" }
        }
        set first [[lindex $group 0] getBBox]
        set last [[lindex $group end] getBBox]
        switch $side {
            WEST {
                set distance [expr {[$first xMin] - [$core xMin]}]
                if {$distance > $edge_channel + $nudge} { fail "the west group stands [format %.2f [microns $distance]] um off the core's west edge" }
            }
            EAST {
                set distance [expr {[$core xMax] - [$last xMax]}]
                if {$distance > $edge_channel + $nudge} { fail "the east group stands [format %.2f [microns $distance]] um off the core's east edge" }
            }
            default {
                set offset [expr {([$first xMin] + [$last xMax] - [$core xMin] - [$core xMax]) / 2}]
                if {abs($offset) > $nudge} { fail "the [string tolower $side] group is [format %.2f [microns $offset]] um off the core's mid-width" }
            }
        }
    }
    foreach inst $macros {
        if {![dict exists $listed $inst]} { fail "macro [$inst getName] is in no group" }
    }

    # KEEP-OUTS
    # No row and no cell may reach into a macro's halo.
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        foreach row [$block getRows] {
            set r [$row getBBox]
            if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
                fail "row [$row getName] reaches into the keep-out of [$inst getName]"
                break
            }
        }
        foreach cell [$block getInsts] {
            if {[$cell isBlock]} continue
            set c [$cell getBBox]
            if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
                fail "cell [$cell getName] sits in the keep-out of [$inst getName]"
                break
            }
        }
    }

    # PINS
    set edges {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {![llength $pins]} { fail "port $name has no pin"; continue }
        set box [[lindex $pins 0] getBBox]
        set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
        if {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } else {
            fail "port $name is not on the die's edge"
            continue
        }
        set want south
        if {[string match west_* $name]} { set want west }
        if {[string match east_* $name]} { set want east }
        if {[string match dec_* $name]} { set want north }
        if {$edge ne $want} { fail "port $name is on the $edge edge, not the $want edge" }
        set offset [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        dict set edges $name [list $edge $offset $layer]
    }

    # east mirrors west
    set west_order {}
    set east_order {}
    dict for {name place} $edges {
        lassign $place edge offset layer
        if {![string match west_* $name]} continue
        set twin [string map {west_ east_} $name]
        if {![dict exists $edges $twin]} { fail "port $name has no east twin"; continue }
        lassign [dict get $edges $twin] twin_edge twin_offset twin_layer
        if {$twin_offset != $offset} {
            fail "port $twin is at [microns $twin_offset] um, its west twin at [microns $offset] um"
        }
        if {$twin_layer ne $layer} { fail "port $twin is on $twin_layer, its west twin on $layer" }
        lappend west_order [list $offset $name]
        lappend east_order [list $twin_offset [string map {east_ west_} $twin]]
    }
    set west_order [lmap item [lsort -integer -index 0 $west_order] { lindex $item 1 }]
    set east_order [lmap item [lsort -integer -index 0 $east_order] { lindex $item 1 }]
    if {$west_order ne $east_order} { fail "the east pins are not in the order of the west pins" }

    # ROUTING LAYERS
    # Signals stay on M1 up to the top signal layer, pins and any wires of the DEF alike.
    set allowed {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        lappend allowed [$layer getName]
        if {[$layer getName] eq [setting MAX_ROUTING_LAYER]} break
    }
    dict for {name place} $edges {
        if {[lindex $place 2] ni $allowed} { fail "port $name is on [lindex $place 2], outside [lindex $allowed 0] to [lindex $allowed end]" }
    }
    set file [open [setting DEF_FILE]]
    set text [read $file]
    close $file
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < $start} { error "the layout has no NETS section" }
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW) +(\w+)} [string range $text $start $end]] {
        if {$layer ni $allowed} { fail "a signal wire runs on $layer"; break }
    }

    # SCAN CHAINS
    check_chains $block
}

# Flops named by a pattern of off_chain may stay off the chains.
proc check_chains {block {off_chain {}}} {
    set chains [expr {[setting SCAN_CHAINS_CORE] + 1}]
    set on_chain {}
    for {set index 0} {$index < $chains} {incr index} {
        set domain [expr {$index < [setting SCAN_CHAINS_CORE] ? "core_clk" : "fab_clk"}]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { fail "chain $index has no scan ports"; continue }
        set net [$scan_in getNet]
        set length 0
        set ended 0
        while {1} {
            lassign [scan_fanout $net $scan_out] next ended
            if {$ended || [llength $next] != 1} {
                if {[llength $next] > 1} { fail "chain $index forks into [llength $next] scan inputs" }
                break
            }
            set name [$next getName]
            if {[dict exists $on_chain $name]} { fail "flop $name is on chain $index twice or on two chains"; break }
            dict set on_chain $name $index
            if {[regexp {(^|[./])first_stage([$\[.]|$)} $name]} { fail "chain $index runs through the synchronizer stage $name" }
            set clock [clock_port [[$next findITerm CLK] getNet]]
            if {$clock ne $domain} { fail "chain $index ($domain) holds $name of $clock" }
            set net [[$next findITerm QN] getNet]
            incr length
        }
        if {!$ended} { fail "chain $index does not reach scan_out\[$index\]" }
        if {!$length} { fail "chain $index holds no flop" }
        puts "chain $index: $length flops ($domain)"
    }
    set skipped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match SDF* $master] && ![dict exists $on_chain $name]} {
            set listed 0
            foreach pattern $off_chain { if {[string match $pattern $name]} { set listed 1 } }
            if {$listed} { incr skipped } else { fail "scan flop $name is on no chain" }
        }
        if {[regexp {^DFF} $master] && ![regexp {(^|[./])first_stage([$\[.]|$)} $name]} {
            fail "flop $name has no scan twin"
        }
    }
    if {[llength $off_chain]} { puts "$skipped scan flops off the chains ([join $off_chain {, }])" }
}

# The scan inputs and the scan output port that a net reaches, through the buffers and inverters that repair put in.
proc scan_fanout {net scan_out} {
    set found {}
    set ended 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        if {[$scan_out getNet] eq $net} { set ended 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
            }
        }
    }
    list $found $ended
}

# A register's domain is the clock port that its clock pin traces back to, through clock gates and buffers.
proc clock_port {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 100} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The strip's check sources this file for its procedures and runs checks of its own.
if {[info exists check_floorplan_procedures_only]} return

if {[catch check message]} {
    puts "FAIL the check could not run: $message"
    exit 1
}
puts "floorplan check: $failures failures"
exit [expr {$failures ? 1 : 0}]
