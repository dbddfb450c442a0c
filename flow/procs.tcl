# PADDING
# One site of padding on each side of every flop, latch, clock gate and cell with five or more
# signal pins. The padding lives in the session only, so every stage that legalizes calls this.
proc set_cell_padding {} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set signal_pins 0
      set clocked 0
      foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          continue
        }
        incr signal_pins
        if {$type eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked || $signal_pins >= 5} {
        lappend padded [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded -left 1 -right 1
  return [llength $padded]
}

# CLOCK LAYERS
# Clock nets that the clock layer rule holds to M5 to M7: every net from a clock port down to
# the clock pins of the last gate level, and every net with no gate above it. A gate is a cell
# whose clock pin is no register clock pin in its Liberty view, such as an ICG.
proc clock_cell_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] ne "CORE"} {
    return sink
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    error "no Liberty view of [$master getName] on a clock net"
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  }
  set port [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
  if {$port ne "" && [get_property $port is_clock] && ![get_property $port is_register_clock]} {
    return gate
  }
  return sink
}

proc walk_clock_net {net gated_above} {
  global clock_net_gated clock_net_feeds_gate
  if {[info exists clock_net_gated($net)]} {
    return $clock_net_feeds_gate($net)
  }
  set clock_net_gated($net) $gated_above
  set clock_net_feeds_gate($net) 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set kind [clock_cell_kind $iterm]
    if {$kind eq "sink"} {
      continue
    }
    if {$kind eq "gate"} {
      set clock_net_feeds_gate($net) 1
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[walk_clock_net [$output getNet] [expr {$gated_above || $kind eq "gate"}]]} {
        set clock_net_feeds_gate($net) 1
      }
    }
  }
  return $clock_net_feeds_gate($net)
}

proc held_clock_nets {port_names} {
  global clock_net_gated clock_net_feeds_gate
  array unset clock_net_gated
  array unset clock_net_feeds_gate
  set block [ord::get_db_block]
  foreach port_name $port_names {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $port_name"
    }
    walk_clock_net [$bterm getNet] 0
  }
  set held {}
  foreach net [array names clock_net_gated] {
    if {!$clock_net_gated($net) || $clock_net_feeds_gate($net)} {
      lappend held $net
    }
  }
  return $held
}

# The layout tool's own per-net range holds the nets that set_routing_layers -clock leaves out,
# those that reach a register. Its proc comes from the tool hooks.
proc hold_clock_layers {} {
  if {[info procs hold_net_layers] eq ""} {
    error "no hold_net_layers proc to keep the clock nets that reach registers on $::clock_layers"
  }
  set count [hold_net_layers [held_clock_nets {clk_core clk_reg}] {*}[split $::clock_layers -]]
  puts "clock layers: $count nets held to $::clock_layers"
}

# REPORTS
proc report_slack {stage} {
  set file $::reports_dir/${stage}_slack.rpt
  report_worst_slack -max -digits 1 > $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
  puts [exec cat $file]
}

# Share of each threshold voltage among the standard cells, from the master names, as text.
proc report_vt_mix {} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      continue
    }
    dict incr counts $vt
    incr total
  }
  set lines {}
  foreach {vt count} $counts {
    lappend lines [format "%-3s %7d cells %5.1f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
  }
  return [join $lines \n]
}

# Markers in a router report: congested places after global routing, rule violations after
# detailed routing. The router writes the file only where there are some.
proc marker_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

# ROUTED DESIGN CHECKS
# Counts for the flow gate: endpoints that no clock reaches, nets with pins and no wire,
# supply pins left open, and macros off the core or overlapping.
proc write_routed_checks {checks} {
  # Endpoints are counted in the functional mode, with scan_en held as sign-off holds it.
  # An input port that drives nothing counts apart, since no path starts there.
  hold_func_mode
  check_setup -verbose -unconstrained_endpoints > [file rootname $checks]_setup.rpt
  free_scan_enable
  set stream [open [file rootname $checks]_setup.rpt]
  set text [read $stream]
  close $stream
  set unconstrained 0
  set unloaded 0
  foreach {- name} [regexp -all -inline -line {^  (\S+)$} $text] {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"
        && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
      incr unloaded
    } else {
      incr unconstrained
    }
  }
  if {[regexp {(\d+) unconstrained endpoint} $text -> listed] && $listed != $unconstrained + $unloaded} {
    error "check_setup lists $listed unconstrained endpoints, of which [expr {$unconstrained + $unloaded}] were read"
  }

  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }

  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }

  set core [$block getCoreArea]
  set bad_macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set bad [expr {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}]
    foreach other [$block getInsts] {
      if {$other ne $inst && [[$other getMaster] isBlock]} {
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
            && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
          set bad 1
        }
      }
    }
    incr bad_macros $bad
  }

  set stream [open $checks w]
  puts $stream "unconstrained endpoints $unconstrained"
  puts $stream "unloaded inputs $unloaded"
  puts $stream "unrouted nets $unrouted"
  puts $stream "open supply pins $open_supplies"
  puts $stream "misplaced macros $bad_macros"
  close $stream
  puts [exec cat $checks]
}
