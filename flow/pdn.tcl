set_thread_count $::env(NUM_CORES)
read_db $::env(INPUT_DB)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# RAILS AND M9 STRAPS
# Rails on M1 and M2 reach the M9 straps through stacked vias. The stacks are held to two cuts across, so that they
# leave most of the tracks under the straps to the signals on M3 to M7. pdngen's default cut pitch breaks the deck's
# V6 and V8 spacing, so every stack and array here gets a pitch of its own.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
    -offset $::env(PDN_M9_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
pdngen

# M8 STRAPS AND MACRO HOOKUP
# The M8 straps go in a second pass over the wires already built, because pdngen takes a strap layer that runs
# along the rails for a channel that needs repair. The turned macros have their M4 rails upright, so every M8
# strap crosses them and drops a stack onto each.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -existing
define_pdn_grid -name mesh -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid mesh -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_M8_PITCH) \
    -offset $::env(PDN_M8_OFFSET) -extend_to_boundary
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}
# The macro grid takes no halo of its own: a halo hides the outer rails of the next bank, which then get no stack.
# The rows are cut around the macros already, so no rail runs there.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
    -grid_over_pg_pins
add_pdn_connect -grid macros -layers {M4 M8} -cut_pitch {0.078 0.078}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# SAVE
write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
