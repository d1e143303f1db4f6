read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# PIN ACCESS
# The router keeps no access point when one pin has none, so the pins without access are counted from its message.
set status [catch { tee -variable access_log { pin_access } } message]
set unreached 0
if {$status && ![regexp {(\d+) pins have none} $access_log -> unreached]} {
    error "pin access failed without a count: $message"
}
set unreached_by_instance {}
foreach {match inst pin} [regexp -all -inline {No access point for (\S+)/(\S+) } $access_log] {
    dict lappend unreached_by_instance $inst $pin
}

# BY MACRO
# Where some pin has no access the router keeps none at all, so each kind of macro is then tried alone, with the
# others taken out of placement for the moment.
set kinds {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} { dict lappend kinds [[$inst getMaster] getName] $inst }
}
set alone {}
if {$unreached} {
    dict for {kind insts} $kinds {
        dict for {other others} $kinds {
            if {$other ne $kind} { foreach inst $others { $inst setPlacementStatus UNPLACED } }
        }
        set count 0
        if {[catch { tee -variable kind_log { pin_access } }] && ![regexp {(\d+) pins have none} $kind_log -> count]} {
            error "pin access of $kind failed without a count"
        }
        dict set alone $kind $count
        dict for {other others} $kinds {
            if {$other ne $kind} { foreach inst $others { $inst setPlacementStatus FIRM } }
        }
    }
}

# REPORT
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set report [open $::env(RESULTS_DIR)/pin_access.rpt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
dict for {kind insts} $kinds {
    foreach inst $insts {
        set pins 0
        set reached 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            incr pins
            if {[llength [$iterm getPrefAccessPoints]]} { incr reached }
        }
        set box [$inst getBBox]
        puts $report [format "%-24s %-18s %-6s at (%.3f %.3f): %s" [$inst getName] $kind [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {$unreached ? "$pins connected signal pins, not counted" : "$reached of $pins connected signal pins with access"}]]
    }
}
dict for {kind count} $alone {
    puts $report "$kind alone: $count pins without access over [llength [dict get $kinds $kind]] instances"
}
puts $report "pins without access: $unreached"
close $report
