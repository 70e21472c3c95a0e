# LIBRARIES AND DATABASE
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set failures {}

# UNMATCHED NAMES
# A warning while the constraints are read is a name that matches nothing, so it is recorded as a failure.
rename ::sta::sta_warn ::sta::checks_sta_warn
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::checks_sta_warn $id $message
}
set sdc_warnings {}
read_sdc $::env(CHECK_SDC)
rename ::sta::sta_warn {}
rename ::sta::checks_sta_warn ::sta::sta_warn
foreach warning $sdc_warnings {
  lappend failures "constraints: $warning"
}

# UNCONSTRAINED ENDPOINTS
# Scan shift holds scan_en at 1, which disables every D check, and OpenSTA passes no clock through a clock
# gate whose SE is held at 1. Those constraints are only counted here, and the flow's own constraints, with
# scan_en free, hold the shift paths instead.
estimate_parasitics -placement
set report [file join $::env(REPORTS_DIR) "checks_[file rootname [file tail $::env(CHECK_SDC)]].txt"]
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set handle [open $report]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne "" && $::env(CHECK_ENDPOINTS)} {
  lappend failures "check_setup: see $report"
} elseif {$setup_text ne ""} {
  puts "CHECK NOTE $setup_text"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] checks failed for $::env(CHECK_SDC)"
}
puts "CHECK PASS $::env(CHECK_SDC)"
