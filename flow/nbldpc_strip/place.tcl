# STRIP PLACEMENT
# The block's stage writes its reports before the spares are placed, so they count the cells without them.
source $::env(FLOW_DIR)/place.tcl
source $::env(FLOW_DIR)/nbldpc_rev2/spares.tcl

# The tree builder stops on a flop that is held, so the spare flops stay free. Their clock pins are tied, so no
# repair reaches them.
foreach inst [$block getInsts] {
    if {[string match spare_*_SDFH* [$inst getName]]} { $inst setDoNotTouch 0 }
}
detailed_placement
check_placement

set spares [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]]
puts "place: $spares spare cells"
write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/placed.v
