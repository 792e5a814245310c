# =============================================================================
# setup.tcl : kit views, design settings and shared procedures
# =============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set design       $::env(LAYOUT_DESIGN)
set stage_dir    [file normalize $::env(LAYOUT_STAGE_DIR)]
set report_dir   $stage_dir/reports
file mkdir $report_dir

source $flow_dir/$design/settings.tcl

# A part's settings may take the stage scripts of another part's folder
if {![info exists design_scripts]} {
  set design_scripts $design
}

# Options that only the router's own commands take, kept with its make rules
source $::env(LAYOUT_HOOKS)

set thread_count [expr {min($thread_limit, [info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $thread_limit)}]
set_thread_count $thread_count

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner       slow_1p08V_125C
set io_corner    slow_1p08V_3p0V_125C

# SRAM masters are taken from the netlist, so a new macro needs no edit here
proc netlist_macros {netlist} {
  set file [open $netlist]
  set text [read $file]
  close $file
  return [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]]
}

proc macro_view {master kind {view_corner ""}} {
  global platform_dir sram_dir corner
  if {$view_corner eq ""} {
    set view_corner $corner
  }
  set suffix [expr {$kind eq "lef" ? ".lef" : "_${view_corner}.lib"}]
  foreach folder [list $platform_dir/$kind $sram_dir/$kind] {
    if {[file exists $folder/$master$suffix]} {
      return $folder/$master$suffix
    }
  }
  error "no $kind view for $master"
}

proc read_views {macros} {
  read_lef_views $macros
  read_liberty_views $macros
}

proc read_lef_views {macros} {
  global platform_dir
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach master $macros {
    read_lef [macro_view $master lef]
  }
}

proc read_liberty_views {macros} {
  global platform_dir corner io_corner
  read_liberty $platform_dir/lib/sg13g2_stdcell_${corner}.lib
  read_liberty $platform_dir/lib/sg13g2_io_${io_corner}.lib
  foreach master $macros {
    read_liberty [macro_view $master lib]
  }
}

# Slow and fast corners from clock tree synthesis on. The SRAM views of the
# fast corner are characterized at -55 C, the cells at -40 C.
set timing_corners {
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}

proc read_corner_views {macros} {
  global platform_dir timing_corners
  define_corners {*}[dict keys $timing_corners]
  dict for {name views} $timing_corners {
    read_liberty -corner $name $platform_dir/lib/sg13g2_stdcell_[dict get $views stdcell].lib
    read_liberty -corner $name $platform_dir/lib/sg13g2_io_[dict get $views io].lib
    foreach master $macros {
      read_liberty -corner $name [macro_view $master lib [dict get $views sram]]
    }
  }
}

proc set_layer_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Block queries
proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc to_dbu {microns} {
  return [expr {round($microns * [dbu])}]
}

proc to_um {units} {
  return [expr {double($units) / [dbu]}]
}

proc find_site {name} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $name not found"
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

# The SRAM whose hierarchical name holds the given level, such as u_win0
proc find_macro {level} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master]
        && [regexp "(^|\[./\])[string map {[ \\[ ] \\]} $level](\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] SRAMs match $level"
  }
  return [lindex $found 0]
}

proc core_box {} {
  set core [[block] getCoreArea]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# Area of standard cells and macros inside the core, in um2
proc cell_areas {} {
  set standard 0.0
  set macro 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    switch -glob -- [$master getType] {
      CORE* { set standard [expr {$standard + $area}] }
      BLOCK* { set macro [expr {$macro + $area}] }
    }
  }
  return [list $standard $macro]
}

proc write_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
}

# Report into the stage's report folder
proc report_to {file script} {
  global report_dir
  sta::redirect_file_begin $report_dir/$file
  set code [catch {uplevel 1 $script} message options]
  sta::redirect_file_end
  return -options $options $message
}

# Setup and hold per corner, with failing endpoints counted
proc report_corner_timing {file parasitics} {
  global timing_corners
  set report [open $file w]
  puts $report "parasitics    $parasitics"
  puts $report [format "%-8s %-6s %10s %12s %8s" corner check "wns ns" "tns ns" failing]
  foreach name [dict keys $timing_corners] {
    foreach check {max min} label {setup hold} {
      set failing [llength [find_timing_paths -scene $name -path_delay $check -slack_max 0.0 \
                              -group_path_count 100000 -endpoint_path_count 1]]
      puts $report [format "%-8s %-6s %10.3f %12.3f %8d" $name $label \
        [worst_slack -$check -scene $name] [total_negative_slack -$check -scene $name] $failing]
    }
  }
  close $report
}

# Rising-edge arrivals of each clock at a pin, as {clock early late}
proc clock_arrivals {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  return [lmap {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    list $clock $early $late
  }]
}
