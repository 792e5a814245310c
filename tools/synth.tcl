# =============================================================================
# synth.tcl : synthesis of the baryte chip at the slow corner
# =============================================================================
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count 4

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
# The part's SRAM macros in SYNTH_MACROS, those of Baryte-TRK by default
set sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
  set sram_macros $::env(SYNTH_MACROS)
}
foreach macro $sram_macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the layout views, not from Liberty's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $sram_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells left out of mapping
# Pads would otherwise serve as buffers. The others follow the kit's layout
# platform: latch clock gates come only from the clock_gate wrapper.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Registers as written
# Every register of the RTL keeps its own flip-flop, storing its own value,
# so that sign-off's register-by-register comparison and the scan chains
# find them all.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
# The part's macros, as NAME=VALUE in SYNTH_DEFINES
set define_options {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend define_options -define $define
  }
}
read_rtl -top baryte_chip {*}$define_options {*}$rtl_files
link_design baryte_chip

# Pads, clock muxes and clock gates as instantiated
# Scan input pads read nothing until the chains are stitched in layout.
set_dont_touch [get_cells u_pad_*]
set_dont_touch [get_cells -filter "ref_name == sg13g2_mux2_2" *u_cell]
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *u_cell]
set_dont_touch [get_cells -filter "ref_name == sg13g2_mux2_2" *u_bypass]

# Constraints
read_sdc $sdc_file

# Synthesis
file mkdir $out_dir
synthesize -stages $out_dir/stages

# Netlist
write_netlist $out_dir/baryte.v

# Reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt

# Cell counts
set counts [dict create all 0 logic 0 buffers 0 ties 0 macros 0 pads 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts all
  if {[string match sg13g2_IOPad* $master]} {
    dict incr counts pads
  } elseif {[string match RM_IHPSG13_* $master]} {
    dict incr counts macros
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {[get_property [get_property $cell liberty_cell] is_buffer]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
}
set report [open $out_dir/cell_count.rpt w]
puts $report [format "%-34s %8s" "kind" "cells"]
puts $report [format "%-34s %8d" "all cells"                        [dict get $counts all]]
puts $report [format "%-34s %8d" "logic (without buffers and ties)" [dict get $counts logic]]
puts $report [format "%-34s %8d" "buffers"                          [dict get $counts buffers]]
puts $report [format "%-34s %8d" "ties"                             [dict get $counts ties]]
puts $report [format "%-34s %8d" "SRAM macros"                      [dict get $counts macros]]
puts $report [format "%-34s %8d" "pads"                             [dict get $counts pads]]
close $report
