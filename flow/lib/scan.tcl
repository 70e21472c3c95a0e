# The clock port behind a register clock pin, through clock gates, buffers and inverters.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found behind [[$iterm getInst] getName]"
}

proc scan_port_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_$name"]
    $bterm connect $net
  }
  return $net
}

# A register whose D comes straight from a register of another clock is a synchronizer's first stage.
proc scan_first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [$driver findITerm SI] ne "NULL"} {
      return [expr {[scan_clock_port [$driver findITerm CLK]] ne $clock}]
    }
  }
  return 0
}

# The chain may end on a register that is no synchronizer's first stage and drives no port yet. It must
# also have a synchronous active-low reset (Yosys names it $_SDFF_PN0_, $_SDFFE_PN1P_ and so on): a chain
# that ends on a register without reset leaves its scan output unknown after reset.
proc scan_can_end {inst clock} {
  if {![regexp {\$_SDFF(C?E)?_PN[01]} [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  return [expr {![scan_first_stage $inst $clock]}]
}

# Snake through strips across the chain's direction, from the scan input toward the scan output.
proc scan_order {flops from to strip} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set along [expr {abs($to_x - $from_x) >= abs($to_y - $from_y) ? 0 : 1}]
  set across [expr {1 - $along}]
  set sign [expr {[lindex $to $along] >= [lindex $from $along] ? 1 : -1}]
  set keyed {}
  foreach inst $flops {
    set location [$inst getLocation]
    set position [expr {$sign * [lindex $location $along]}]
    set band [expr {int(floor($position / $strip))}]
    set side [lindex $location $across]
    if {$band % 2} {
      set side [expr {-$side}]
    }
    lappend keyed [list $band $side $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The cell that drives each scan output port, as buffer_ports would have given it.
set ::scan_port_buffer BUFx2_ASAP7_75t_L

# Chains are {clock scan_in scan_out}. The registers of one clock are split into bands across the
# chains' direction, one band a chain, in the order of their scan inputs.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    dict lappend by_clock [scan_clock_port [$inst findITerm CLK]] $inst
  }

  foreach clock [dict keys $by_clock] {
    set own {}
    foreach chain $chains {
      if {[lindex $chain 0] eq $clock} {
        lappend own $chain
      }
    }
    if {![llength $own]} {
      error "no scan chain is given for the registers on $clock"
    }

    set first [lindex $own 0]
    set from [scan_port_location $block [lindex $first 1]]
    set to [scan_port_location $block [lindex $first 2]]
    set across [expr {abs([lindex $to 0] - [lindex $from 0]) >= abs([lindex $to 1] - [lindex $from 1]) ? 1 : 0}]
    set flops [dict get $by_clock $clock]
    set keyed {}
    foreach inst $flops {
      lappend keyed [list [lindex [$inst getLocation] $across] $inst]
    }
    set sorted {}
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
      lappend sorted [lindex $entry 1]
    }

    set count [llength $own]
    set total [llength $sorted]
    set bands {}
    for {set index 0} {$index < $count} {incr index} {
      lappend bands [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    }

    # A band with no register that may end its chain takes the nearest one to its scan output from a
    # band that has more than one.
    for {set index 0} {$index < $count} {incr index} {
      set band [lindex $bands $index]
      if {[lsearch -exact [lmap inst $band {scan_can_end $inst $clock}] 1] >= 0} {
        continue
      }
      lassign [scan_port_location $block [lindex $own $index 2]] out_x out_y
      set best ""
      for {set other 0} {$other < $count} {incr other} {
        if {$other == $index} {
          continue
        }
        set enders [lmap inst [lindex $bands $other] {expr {[scan_can_end $inst $clock] ? $inst : [continue]}}]
        if {[llength $enders] < 2} {
          continue
        }
        foreach inst $enders {
          lassign [$inst getLocation] x y
          set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other $inst]
          }
        }
      }
      if {$best eq ""} {
        error "no register can end the chain to [lindex $own $index 2]"
      }
      lassign $best distance other inst
      set donor [lindex $bands $other]
      lset bands $other [lreplace $donor [lsearch -exact $donor $inst] [lsearch -exact $donor $inst]]
      lset bands $index [concat $band [list $inst]]
      utl::info FLW 903 "Scan chain to [lindex $own $index 2]: [$inst getName] taken from chain [lindex $own $other 2] to end it."
    }

    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $own $index] clock_name scan_in scan_out
      set band [lindex $bands $index]
      set in_bterm [$block findBTerm $scan_in]
      set out_bterm [$block findBTerm $scan_out]
      set order [scan_order $band [scan_port_location $block $scan_in] [scan_port_location $block $scan_out] [expr {3 * $dbu}]]

      set last [expr {[llength $order] - 1}]
      set end $last
      while {$end >= 0 && ![scan_can_end [lindex $order $end] $clock]} {
        incr end -1
      }
      if {$end < 0} {
        error "no register can end the chain to $scan_out"
      }
      set ending [lindex $order $end]
      set order [lreplace $order $end $end [lindex $order $last]]
      set order [lreplace $order $last $last $ending]

      set previous [scan_port_net $block $scan_in]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
          [$inst findITerm QN] connect $previous
        }
      }

      # The scan output is tied low in the RTL: move it onto a buffer behind the last register and drop the
      # tie. Port buffering ran before global placement, so the buffer is added here, beside the port, and
      # detailed placement legalises it.
      set tie_net [$out_bterm getNet]
      $out_bterm disconnect
      set suffix [string map {[ _ ] {}} $scan_out]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] "scan_out_buffer_$suffix"]
      [$buffer findITerm A] connect $previous
      set port_net [odb::dbNet_create $block "scan_out_net_$suffix"]
      [$buffer findITerm Y] connect $port_net
      $out_bterm connect $port_net
      lassign [scan_port_location $block $scan_out] port_x port_y
      set core [$block getCoreArea]
      set buffer_x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
      set buffer_y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setLocation $buffer_x $buffer_y
      $buffer setPlacementStatus PLACED
      if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
          if {![$iterm isOutputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $tie_net
        }
      }
      utl::info FLW 902 "Scan chain $scan_in to $scan_out on $clock: [llength $order] registers."
    }
  }
}
