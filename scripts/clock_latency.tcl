# =============================================================================
# clock_latency.tcl : clock insertion delay and skew of a layout
# =============================================================================

set def_file    $::env(FIGURES_DEF)
set sdc_file    $::env(FIGURES_SDC)
set report_file $::env(FIGURES_CLOCK_REPORT)
set mode        $::env(FIGURES_MODE)
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_refs    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit views, macros as the DEF names them
set file [open $def_file]
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $file]]]
close $file

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_refs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_lef $kit_refs/sg13g2_sram/lef/$macro.lef
  read_liberty $kit_refs/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $def_file

# Propagated clocks over the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics from the layout's SPEF where the flow wrote one, else estimated
# from placement
if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
  read_spef $::env(FIGURES_SPEF)
  set parasitics "spef $::env(FIGURES_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set report [open $report_file w]
puts $report "mode $mode"
puts $report "corner slow_1p08V_125C"
puts $report "parasitics $parasitics"
close $report
sta::redirect_file_append_begin $report_file
report_clock_latency -digits 3
sta::redirect_file_end
