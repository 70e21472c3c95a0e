# SCAN INPUTS OF THE TILE
# Proof for the top's functional-mode exception set_false_path -setup -to u_tile_*/e_scan_in*: in the
# tile's final netlist each scan input e_scan_in[k] reaches, through buffers and inverters only, nothing
# but SI pins of scan flops, and the SE pin of every one of those flops comes, through buffers only, from
# the scan_en port. With scan_en held at 0 in functional mode, every such flop takes D, so no path from a
# scan input ends anywhere in that mode.
#
#   SCAN_INPUTS_ODB=build/rtf_tile/results/asap7/rtf_tile/base/6_final.odb openroad -no_init -exit scripts/scan_inputs.tcl
#
# SCAN_INPUTS_SELF_TEST=1 first joins e_scan_in[0] to the D pin of one of its flops, in memory, and the
# script must then fail. With SCAN_INPUTS_LIST set, a passing run writes the proven pins there, one
# {port instance pin} a line, for scripts/flat_timing.
set odb [expr {[info exists ::env(SCAN_INPUTS_ODB)] ? $::env(SCAN_INPUTS_ODB) : "build/rtf_tile/results/asap7/rtf_tile/base/6_final.odb"}]
set self_test [expr {[info exists ::env(SCAN_INPUTS_SELF_TEST)] && $::env(SCAN_INPUTS_SELF_TEST)}]
set list_file [expr {[info exists ::env(SCAN_INPUTS_LIST)] ? $::env(SCAN_INPUTS_LIST) : ""}]
if {$list_file ne ""} {
  file delete $list_file
}
if {![file exists $odb]} {
  puts "FAIL no database at $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set failures 0

# A repeater has one input A and one output Y (buffers, inverters, delay cells).
proc repeater {inst} {
  return [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" && [$inst findITerm B] eq "NULL"}]
}

# Every input pin that the net reaches through repeaters.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[sinks $next]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The port that drives the net through repeaters, or "" if it is driven by anything else.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![repeater $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[string match {e_scan_in*} [$bterm getName]]} {
    lappend ports $bterm
  }
}
if {[llength $ports] == 0} {
  puts "FAIL no e_scan_in port in $odb"
  exit 1
}

if {$self_test} {
  set first [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ports] 0]
  set flop [[lindex [sinks [$first getNet]] 0] getInst]
  set d_pin [$flop findITerm D]
  $d_pin disconnect
  $d_pin connect [$first getNet]
  puts "SELF-TEST: [$first getName] now also drives [$flop getName]/D"
}

set proven {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ports] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    puts "FAIL $name is not connected"
    incr failures
    continue
  }
  set loads [sinks $net]
  if {[llength $loads] == 0} {
    puts "FAIL $name reaches no pin"
    incr failures
    continue
  }
  set bad 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin ne "SI"} {
      puts "FAIL $name reaches [$inst getName]/$pin, which is not a scan input"
      incr bad
      continue
    }
    set se [$inst findITerm SE]
    set se_port [expr {$se eq "NULL" ? "" : [source_port [$se getNet]]}]
    if {$se_port ne "scan_en"} {
      puts "FAIL $name reaches [$inst getName]/SI, whose SE is not driven from scan_en"
      incr bad
    }
  }
  if {$bad} {
    incr failures
  } else {
    foreach iterm $loads {
      lappend proven [list $name [[$iterm getInst] getName] SI]
    }
    puts "PASS $name reaches only [llength $loads] SI pin(s) of flops whose SE comes from scan_en ([join [lmap i $loads {[$i getInst] getName}] {, }])"
  }
}

if {$failures} {
  puts "SCAN INPUTS FAIL: $failures of [llength $ports] scan inputs"
  exit 1
}
if {$list_file ne ""} {
  set channel [open $list_file w]
  puts $channel [join $proven \n]
  close $channel
}
puts "SCAN INPUTS PASS: [llength $ports] scan inputs"
