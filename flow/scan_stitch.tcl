# Clock trees are traced through the netlist, since gated registers carry no clock for the
# timer before the tree is built. The root is the port that feeds the net through buffers,
# inverters and clock gates.
proc clock_root {net} {
  if {[dict exists $::clock_roots $net]} {
    return [dict get $::clock_roots $net]
  }
  set root ""
  set start $net
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] > 0} {
        set root [[lindex $ports 0] getName]
      }
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || ([is_register [$driver getMaster]] && [$driver findITerm GCLK] eq "NULL")} {
      break
    }
    set net [$input getNet]
  }
  dict set ::clock_roots $start $root
  return $root
}
set clock_roots {}

proc is_register {master} {
  set name [$master getName]
  if {![dict exists $::register_masters $name]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::register_masters $name [expr {$lib_cell ne "" && [get_property $lib_cell is_sequential]
      && ![get_property $lib_cell is_clock_gate]}]
  }
  dict get $::register_masters $name
}
set register_masters {}

proc clock_of {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  clock_root [$clock_pin getNet]
}

# Scan flops whose clock comes from one port.
proc scan_flops_of {clock_port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [clock_of $inst] eq $clock_port} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre_x {inst} {
  [$inst getBBox] xCenter
}

proc centre_y {inst} {
  [$inst getBBox] yCenter
}

# A flop whose D input is reached, through logic alone, from a register of another clock is the
# first stage of a crossing. A chain must not end there, or the shift path lands on a synchronizer.
proc receives_crossing {inst} {
  set own [clock_of $inst]
  set seen {}
  set pending [list [[$inst findITerm D] getNet]]
  while {[llength $pending] > 0 && [dict size $seen] < 5000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[is_register [$driver getMaster]]} {
        set other [clock_of $driver]
        if {$other ne "" && $other ne $own} {
          return 1
        }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

# Orders the flops of one strip from the strip's foot up its west half and down its east half,
# so that both ends of the chain lie near the ports on the south edge.
proc snake {flops} {
  set by_x [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -command {apply {{a b} {expr {[centre_y $b] - [centre_y $a]}}}} [lrange $by_x $half end]]
  concat $up $down
}

# Flops that share a clock net stay together in the chain, in the order of their mean place
# along the snake. Stitched by place alone, most shift paths joined two branches of the tree,
# and their skew took about 15,700 hold buffers on scan inputs.
proc snake_by_clock {flops} {
  set order [snake $flops]
  set members [dict create]
  set places [dict create]
  set position 0
  foreach flop $order {
    set net [[$flop findITerm CLK] getNet]
    dict lappend members $net $flop
    dict lappend places $net $position
    incr position
  }
  set keys {}
  dict for {net places_of_net} $places {
    set sum 0
    foreach place $places_of_net {
      incr sum $place
    }
    lappend keys [list $net [expr {double($sum) / [llength $places_of_net]}]]
  }
  set chain {}
  foreach key [lsort -real -index 1 $keys] {
    lappend chain {*}[dict get $members [lindex $key 0]]
  }
  return $chain
}

proc stitch_chains {clock_port first_chain chain_count} {
  set block [ord::get_db_block]
  set flops [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} [scan_flops_of $clock_port]]
  set total [llength $flops]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set order [snake_by_clock [lrange $flops $start [expr {$start + $length - 1}]]]
    incr start $length

    # Move a crossing receiver away from the end of the chain.
    set last [expr {[llength $order] - 1}]
    for {set pick $last} {$pick >= 0} {incr pick -1} {
      if {![receives_crossing [lindex $order $pick]]} {
        break
      }
    }
    if {$pick < 0} {
      error "chain [expr {$first_chain + $chain}] has only crossing receivers"
    }
    if {$pick != $last} {
      set moved [lindex $order $pick]
      set order [lreplace $order $pick $pick]
      lappend order $moved
    }

    set port [expr {$first_chain + $chain}]
    set scan_in [$block findNet "scan_in\[$port\]"]
    set previous $scan_in
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }

    # The scan output leaves through the buffer that drives its port, or a new one where the
    # netlist tied the port off.
    set scan_out [$block findNet "scan_out\[$port\]"]
    set driver_pin ""
    foreach iterm [$scan_out getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_pin $iterm
      }
    }
    if {$driver_pin ne "" && [[$driver_pin getInst] findITerm A] eq "NULL"} {
      $driver_pin disconnect
      set driver_pin ""
    }
    if {$driver_pin eq ""} {
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_master] scan_out_buffer_$port]
      [$driver findITerm Y] connect $scan_out
    } else {
      set driver [$driver_pin getInst]
      set old_input [[$driver findITerm A] getNet]
      if {$old_input ne "NULL"} {
        lappend ::scan_loose_nets $old_input
      }
    }
    [$driver findITerm A] connect $previous
    set bottom [lindex $order end]
    $driver setLocation [[$bottom getBBox] xMin] [[$bottom getBBox] yMin]
    $driver setPlacementStatus PLACED
    puts "scan chain $port on $clock_port: [llength $order] flops"
  }
}

# The tie that held the scan outputs low before stitching drives nothing now.
proc remove_loose_ties {} {
  foreach net [lsort -unique $::scan_loose_nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $net
    }
  }
}
set scan_loose_nets {}
