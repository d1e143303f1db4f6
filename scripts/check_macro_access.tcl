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

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

proc via_of {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return $via
}

proc check {} {
    global failures

    # LAYOUT
    set_thread_count [setting NUM_CORES]
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] { read_lef $lef }
    set layout [setting MACRO_ACCESS_DB]
    if {![file exists $layout]} { error "no layout $layout" }
    if {[file extension $layout] eq ".def"} { read_def $layout } else { read_db $layout }
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} { lappend macros $inst }
    }
    if {![llength $macros]} { error "the layout holds no macro" }

    # PIN ACCESS
    # The router keeps no access point at all when one pin has none. The pins without access are then taken from its
    # warnings, which name only the first few, so a macro left unnamed is reported as not counted.
    set status [catch { tee -variable pin_log { pin_access } } message]
    set unreached {}
    if {$status} {
        if {![regexp {(\d+) pins have none} $pin_log -> count]} { set count "some" }
        fail "the router finds no access point for $count pins ($message)"
        foreach {match inst pin} [regexp -all -inline {No access point for (\S+)/(\S+) } $pin_log] {
            dict lappend unreached $inst $pin
        }
    }

    # SUPPLY HOOKUP
    # A power pin shape is hooked up where a via of its own net lands on it and the stack above that via reaches a
    # special wire of the net, or where such a wire runs over it on the pin's layer.
    set pin_layers {}
    foreach inst $macros {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { dict set pin_layers [[$box getTechLayer] getName] 1 }
            }
        }
    }
    set stacks {}
    set wires {}
    set landings {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        set name [$net getName]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    if {[$box getWireShapeType] ne "DRCFILL"} { dict lappend wires [list $name [[$box getTechLayer] getName]] $box }
                    continue
                }
                set via [via_of $box]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                dict lappend stacks [list $name {*}[$box getViaXY]] [list $bottom $top]
                if {![dict exists $pin_layers $bottom] && ![dict exists $pin_layers $top]} continue
                foreach inst $macros {
                    if {[overlaps $box [$inst getBBox]]} { dict lappend landings $inst [list $name $box] }
                }
            }
        }
    }

    # PER MACRO
    set reached_total 0
    foreach inst $macros {
        set name [$inst getName]
        set pins 0
        set reached 0
        set missing {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            incr pins
            if {[llength [$iterm getPrefAccessPoints]]} {
                incr reached
            } else {
                lappend missing [[$iterm getMTerm] getName]
            }
        }
        if {$status && [dict exists $unreached $name]} {
            set missing [lsort -unique [dict get $unreached $name]]
            set access "[llength $missing] or more of $pins signal pins without access"
            fail "$name has no access point on [llength $missing] or more pins: [join [lrange $missing 0 7] {, }]"
        } elseif {$status} {
            set access "$pins signal pins not counted"
        } else {
            set access "$reached of $pins signal pins reached"
            if {[llength $missing]} { fail "$name has no access point on [llength $missing] pins: [join [lrange $missing 0 7] {, }]" }
        }
        incr reached_total $reached

        set transform [$inst getTransform]
        set dbu [$block getDbUnitsPerMicron]
        set supply {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} { fail "$name/$pin is on no net"; continue }
            set net_name [$net getName]
            set shapes 0
            set open {}
            set short {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [[$geometry getTechLayer] getName]
                    set shape [odb::Rect]
                    $shape init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                    $transform apply $shape
                    incr shapes
                    set place [format "%s (%.3f %.3f)" $layer [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
                    switch [hooked_up $shape $layer $net_name $inst $landings $stacks $wires] {
                        open { lappend open $place }
                        short { lappend short $place }
                    }
                }
            }
            # Every rail must carry its share of the current through a stack of its own.
            set unhooked [expr {[llength $open] + [llength $short]}]
            dict set supply $pin [list $shapes $unhooked]
            if {$unhooked == $shapes} {
                fail "$name/$pin reaches the $net_name grid through none of its $shapes shapes"
            } elseif {$unhooked} {
                fail "$name/$pin has $unhooked of $shapes shapes off the $net_name grid: [join [lrange [concat $open $short] 0 3] {, }]"
            }
        }
        if {![dict size $supply]} { fail "$name has no power pin" }
        set hooked [join [lmap {pin counts} $supply { format "%s %d of %d" $pin [expr {[lindex $counts 0] - [lindex $counts 1]}] [lindex $counts 0] }] {, }]
        puts "$name [[$inst getMaster] getName] [$inst getOrient]: $access, shapes on the grid $hooked"
    }
    puts "macro access: [llength $macros] macros, $reached_total pins reached, $failures failures"
}

proc hooked_up {shape layer net_name inst landings stacks wires} {
    if {[dict exists $wires [list $net_name $layer]]} {
        foreach wire [dict get $wires [list $net_name $layer]] {
            if {[overlaps $wire $shape]} { return grid }
        }
    }
    set result open
    if {![dict exists $landings $inst]} { return $result }
    foreach landing [dict get $landings $inst] {
        lassign $landing net box
        if {$net ne $net_name} continue
        set lands 0
        foreach cut [$box getViaBoxes] {
            if {[[$cut getTechLayer] getName] eq $layer && [overlaps $cut $shape]} { set lands 1 }
        }
        if {!$lands} continue
        set result short

        # follow the stack away from the pin to a wire of the net
        lassign [$box getViaXY] x y
        set via [via_of $box]
        if {[[$via getBottomLayer] getName] eq $layer} {
            set level [[$via getTopLayer] getName]
            set from 0
        } else {
            set level [[$via getBottomLayer] getName]
            set from 1
        }
        for {set step 0} {$step < 16} {incr step} {
            if {[dict exists $wires [list $net_name $level]]} {
                foreach wire [dict get $wires [list $net_name $level]] {
                    if {[$wire xMin] <= $x && $x <= [$wire xMax] && [$wire yMin] <= $y && $y <= [$wire yMax]} { return grid }
                }
            }
            set next ""
            foreach pair [dict get $stacks [list $net_name $x $y]] {
                if {[lindex $pair $from] eq $level} { set next [lindex $pair [expr {1 - $from}]] }
            }
            if {$next eq ""} break
            set level $next
        }
    }
    return $result
}

if {[catch check message]} {
    puts "FAIL the check could not run: $message"
    exit 1
}
exit [expr {$failures ? 1 : 0}]
