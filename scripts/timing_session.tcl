# =============================================================================
# timing_session.tcl : views, layout, constraints and parasitics of one corner
# =============================================================================

# Callers set def_file, spef_file, sdc_file and corner
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_refs    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Views of the corner; the fast SRAM views are characterized at -55 C
set views [dict create \
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C} \
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}]
set view [dict get $views $corner]

set file [open $def_file]
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $file]]]
close $file

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $view stdcell].lib
read_liberty $kit_refs/sg13g2_io/lib/sg13g2_io_[dict get $view io].lib
foreach macro $macros {
  read_lef $kit_refs/sg13g2_sram/lef/$macro.lef
  read_liberty $kit_refs/sg13g2_sram/lib/${macro}_[dict get $view sram].lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
