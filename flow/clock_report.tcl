# =============================================================================
# clock_report.tcl : insertion delay and skew at the register clock pins
# =============================================================================

# Late arrivals at the slow corner and early arrivals at the fast corner,
# derates included. Skew is the spread of arrivals over all
# registers of a clock, which is more than any pair joined by a path sees.
proc report_clock_trees {file} {
  set arrivals [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK} || [string match *lgcp* [$master getName]]
        || (![$master isSequential] && [$master getType] eq "CORE")} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set kind [expr {[$master getType] eq "BLOCK" ? "macro" : "register"}]
      set early [dict create]
      foreach arrival [clock_arrivals $pin fast] {
        dict set early [lindex $arrival 0] [lindex $arrival 1]
      }
      foreach arrival [clock_arrivals $pin slow] {
        lassign $arrival clock - late
        if {[dict exists $early $clock]} {
          dict lappend arrivals [list $clock $kind] [list $late [dict get $early $clock]]
        }
      }
    }
  }

  set report [open $file w]
  puts $report [format "%-10s %-9s %6s %9s %9s %9s %9s %9s %9s" \
    clock pins count "slow min" "slow max" "slow skew" "fast min" "fast max" "fast skew"]
  foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock kind
    set late [lmap pair [dict get $arrivals $key] {lindex $pair 0}]
    set early [lmap pair [dict get $arrivals $key] {lindex $pair 1}]
    set late [lsearch -all -inline -not -regexp $late {^(INF|-INF|)$}]
    set early [lsearch -all -inline -not -regexp $early {^(INF|-INF|)$}]
    if {![llength $late] || ![llength $early]} {
      continue
    }
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    set early_min [tcl::mathfunc::min {*}$early]
    set early_max [tcl::mathfunc::max {*}$early]
    puts $report [format "%-10s %-9s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $kind [llength $late] \
      $late_min $late_max [expr {$late_max - $late_min}] \
      $early_min $early_max [expr {$early_max - $early_min}]]
  }
  close $report
}
