# =============================================================================
# unit_synth.tcl : synthesis of one module alone at the slow corner
# =============================================================================
# gatesyn tools/unit_synth.tcl TOP OUT_DIR SDC RTL_FILES..

set top       [lindex $argv 0]
set out_dir   [lindex $argv 1]
set sdc_file  [lindex $argv 2]
set rtl_files [lrange $argv 3 end]

set_thread_count 4

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Mapping and register rules as in the chip's synthesis
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc $sdc_file

# Synthesis
file mkdir $out_dir
synthesize

# Netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
