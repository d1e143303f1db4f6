# ARGUMENTS
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# Slow corner only. The macros come last because the first file sets the units.
set libs {}
foreach vt $::env(SYNTH_VT) {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120} {
        lappend libs $lib_dir/asap7sc7p5t_[subst $group].lib.gz
    }
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib
read_liberty $libs

# CELLS
# Only flops with a scan twin (DFFHQNx1..3 to SDFHx1..3) are mapped, and no new clock gate or latch is made.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers keep their names and polarity, so that the netlist can be proved register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top nbldpc -language 1800-2017 {*}$rtl_files
link_design nbldpc
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, even where the enable is constant.
set_dont_touch [get_cells -hierarchical *u_cell]

# SYNTHESIS
set_thread_count $::env(NUM_CORES)
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/nbldpc.v

# REPORTS
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
