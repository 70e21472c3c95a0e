set failures 0
proc verdict {passed message} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $message"
  if {!$passed} {
    incr ::failures
  }
}

# ABSTRACTS AND TIMING MODELS
# Each abstract is read beside the kit's technology LEF, and each timing model at its own corner. The
# model of the tile must carry exactly the pins of its abstract, supplies included.
if {$::env(HANDOFF_CHECK) eq "views"} {
  read_lef $::env(HANDOFF_TECH_LEF)
  foreach {lef name} $::env(HANDOFF_ABSTRACTS) {
    read_lef $lef
    set master [[ord::get_db] findMaster $name]
    verdict [expr {$master ne "NULL"}] "$lef holds the macro $name"
    if {$master eq "NULL"} {
      continue
    }
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      $mterm getName
    }]
    dict set pins $name [lmap mterm [$master getMTerms] {$mterm getName}]
    verdict [expr {[llength $signals] > 0}] [format "%s is %.3f by %.3f um with %d signal pins" $name \
      [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $signals]]
  }

  set corners [dict keys $::env(HANDOFF_MODELS)]
  define_corners {*}$corners
  dict for {corner lib} $::env(HANDOFF_MODELS) {
    read_liberty -corner $corner $lib
  }
  set libraries {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend libraries [$iterator next]
  }
  $iterator finish
  verdict [expr {[llength $libraries] == [llength $corners]}] "[llength $libraries] timing models read for the corners $corners"

  foreach library $libraries corner $corners {
    set cell [$library find_liberty_cell rtf_tile]
    verdict [expr {$cell ne "NULL"}] "the $corner model holds the cell rtf_tile"
    if {$cell eq "NULL" || ![dict exists $pins rtf_tile]} {
      continue
    }
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend ports [[$members next] name]
        }
        $members finish
      } else {
        lappend ports [$port name]
      }
    }
    $iterator finish
    set abstract [dict get $pins rtf_tile]
    set model_only {}
    foreach port $ports {
      if {$port ni $abstract} {
        lappend model_only $port
      }
    }
    set abstract_only {}
    foreach port $abstract {
      if {$port ni $ports} {
        lappend abstract_only $port
      }
    }
    verdict [expr {![llength $model_only] && ![llength $abstract_only]}] \
      "the $corner model has the abstract's [llength $abstract] pins\
       ([llength $model_only] only in the model, [llength $abstract_only] only in the abstract)"
  }
}

# NETLISTS, PARASITICS AND CONSTRAINTS
if {$::env(HANDOFF_CHECK) eq "netlist"} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  set instances [get_cells *]
  verdict [expr {[llength $instances] > 0}] "$::env(HANDOFF_NETLIST) links as $::env(HANDOFF_TOP) with [llength $instances] instances"
  foreach {master count} $::env(HANDOFF_MACROS) {
    set found [llength [get_cells -quiet -filter "ref_name == $master" *]]
    verdict [expr {$found == $count}] "$found instances of $master, $count expected"
  }

  if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
    verdict 1 "$::env(HANDOFF_SPEF) read"
    report_parasitic_annotation
  }

  # Port delays count from the registers' mean clock arrival, which needs the layout's parasitics.
  if {$::env(HANDOFF_SDC) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    verdict [expr {[llength $clocks] > 0}] "$::env(HANDOFF_SDC) read with the clocks $clocks"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
}

exit [expr {$failures > 0}]
