set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# CHECKS
# The stage fails on an unplaced or overlapping cell and on an empty gap in a row.
check_placement
set spans {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set covered 0
    foreach span [expr {[dict exists $spans [$row_box yMin]] ? [dict get $spans [$row_box yMin]] : {}}] {
        lassign $span x0 x1
        if {$x1 > [$row_box xMin] && $x0 < [$row_box xMax]} {
            incr covered [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
        }
    }
    if {$covered != [$row_box dx]} { incr gaps }
}
if {$gaps} { error "$gaps rows are not filled" }

# SAVE
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(RESULTS_DIR)/final.v
