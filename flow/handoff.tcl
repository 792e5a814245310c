# =============================================================================
# handoff.tcl : hand-off views of the final layout
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set handoff_dir $stage_dir
set view        $::env(HANDOFF_VIEW)

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# =============================================================================
# Constraints of each mode
# =============================================================================

# Every source of another SDC is replaced by that file's text, so that each
# mode stands alone. Only files of the constraints folder are taken in.
proc flatten_sdc {path} {
  set folder [file dirname [file normalize $path]]
  set lines {}
  foreach line [split [string trimright [read_text $path] \n] \n] {
    if {[regexp {^\s*set\s+constraints\s+\[file dirname \[info script\]\]\s*$} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> target]} {
      set target [file normalize [string map [list {$constraints} $folder] $target]]
      if {[file dirname $target] ne $folder || ![file exists $target]} {
        error "$path sources $target, which is not a constraints file"
      }
      # The view is written for one speed grade, so its period stands as a number
      if {[file tail $target] eq "period.sdc"} {
        lappend lines "# Core clock period of the speed grade" \
          [format "set ::clk_period %.3f" $::env(CLK_PERIOD_NS)]
        continue
      }
      lappend lines [flatten_sdc $target]
      continue
    }
    lappend lines $line
  }
  return [join $lines \n]
}

# The mode's first file keeps its banner on top
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set text {}
  foreach path $::env(HANDOFF_SDC_FILES) {
    lappend text [flatten_sdc $path]
  }
  set lines [split [join $text \n\n] \n]
  set banner [lrange $lines 0 2]
  if {![regexp {^# =+$} [lindex $banner 0]] || ![regexp {^# =+$} [lindex $banner 2]]} {
    set banner {}
  }
  set note [list "" "# Flattened for hand-off, every sourced file in line. The views are of the" \
    "# routed layout, so clocks are propagated." "set ::clock_tree_built 1"]
  set text [join [concat $banner $note [lrange $lines [llength $banner] end]] \n]
  regsub -all {\n{3,}} $text "\n\n" text
  file mkdir $handoff_dir/sdc
  write_text $handoff_dir/sdc/$mode.sdc "[string trimright $text \n]\n"
  exit
}

# =============================================================================
# Final database
# =============================================================================

set final $::env(LAYOUT_INPUT)
set macros [netlist_macros [file rootname $final].def]

# =============================================================================
# Abstract and netlists
# =============================================================================

if {$view eq "abstract"} {
  read_db $final

  # Each layer that the chip uses is blocked over the die, and the pins stay
  # on their bond pads
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

  # Bond pads, pad and core fillers carry no logic
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {COVER COVER_BUMP PAD_SPACER CORE_SPACER}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $handoff_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $handoff_dir/${design}_pg.v
  exit
}

# =============================================================================
# Corner views: parasitics and timing model
# =============================================================================

# Cell, pad and SRAM views of each corner, and the kit's extraction rule set
# whose spread from nominal it takes. The SRAM views of the fast corner are
# characterized at -55 C, the cells at -40 C.
set handoff_corners {
  slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C rules max}
  typ_1p20V_25C   {stdcell typ_1p20V_25C   io typ_1p2V_3p3V_25C    sram typ_1p20V_25C   rules nom}
  fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C rules min}
}
set corner_name $::env(HANDOFF_CORNER)
set views [dict get $handoff_corners $corner_name]

set io_lib $platform_dir/lib/sg13g2_io_[dict get $views io].lib
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $views stdcell].lib
read_liberty $io_lib
foreach master $macros {
  read_liberty [macro_view $master lib [dict get $views sram]]
}
read_db $final

# Extraction rules
# The kit's min, nom and max rule sets give this chip's wires about twice the
# capacitance of the platform's correlated rules (1,109 against 507 pF in all
# at nom). Each resistance and capacitance of the platform's rules therefore
# takes only the kit's ratio of corner to nominal, value by value over the
# same tables. The typical corner extracts with the platform's rules as they
# are, as the final stage does.
set flow_rules $platform_dir/rcx_patterns.rules
set kit_corner [dict get $views rules]
if {$kit_corner eq "nom"} {
  set rules $flow_rules
} else {
  set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2
  set flow_lines    [split [read_text $flow_rules] \n]
  set nominal_lines [split [read_text $kit_rules.nom.magic.rules] \n]
  set corner_lines  [split [read_text $kit_rules.$kit_corner.magic.rules] \n]
  if {[llength $flow_lines] != [llength $nominal_lines] || [llength $corner_lines] != [llength $nominal_lines]} {
    error "the flow's and the kit's extraction rules differ in length"
  }
  set scaled {}
  foreach line $flow_lines nominal $nominal_lines corner $corner_lines {
    if {![string is list $line] || [llength $line] == 0
        || [llength $line] != [llength $nominal] || [llength $line] != [llength $corner]
        || ![string is double -strict [lindex $line 0]]} {
      if {$line ne $nominal} {
        error "the flow's and the kit's extraction rules differ at: $line"
      }
      lappend scaled $line
      continue
    }
    set words {}
    foreach value $line base $nominal target $corner {
      if {$base != 0 && $target != $base} {
        lappend words [format %.6g [expr {$value * $target / $base}]]
      } else {
        lappend words $value
      }
    }
    lappend scaled [join $words " "]
  }
  file mkdir $handoff_dir/rules
  set rules $handoff_dir/rules/$kit_corner.rules
  write_text $rules "[join $scaled \n]"
}

define_process_corner -ext_model_index 0 $corner_name
extract_parasitics -ext_model_file $rules
set spef $handoff_dir/${design}_$corner_name.spef
write_spef $spef
read_spef $spef

# The model's mode without the board's driving cell, which the timing model
# would otherwise count into every arc from an input
set ::clock_tree_built 1
set model_sdc $report_dir/model_$corner_name.sdc
set kept {}
foreach line [split [read_text $::env(HANDOFF_MODEL_SDC)] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept $line
  }
}
write_text $model_sdc "[join $kept \n]\n"
read_sdc $model_sdc

report_to timing_$corner_name.txt {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

set library $handoff_dir/${design}_$corner_name.lib
write_timing_model -library_name ${design}_$corner_name $library

# The model writer puts every supply at the core voltage. IOVDD takes the pad
# library's own.
if {![regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read_text $io_lib] -> io_voltage]} {
  error "no iovdd voltage in $io_lib"
}
set text [read_text $library]
if {![regsub {voltage_map\("IOVDD", [0-9.]+\);} $text "voltage_map(\"IOVDD\", [format %.2f $io_voltage]);" text]} {
  error "no IOVDD voltage map in $library"
}
write_text $library $text
