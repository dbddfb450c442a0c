source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/procs.tcl

# Clock pins of registers and SRAMs reached from the given ports through buffers and gates.
proc clock_sink_iterms {port_names} {
  set block [ord::get_db_block]
  set sinks {}
  set nets {}
  foreach port_name $port_names {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $port_name"
    }
    lappend nets [$bterm getNet]
  }
  array set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[clock_cell_kind $iterm] eq "sink"} {
        lappend sinks $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_flow_sdc
set_design_rc
set_design_routing_layers
set_dont_use $dont_use_cells

# ROUNDS
# The router stops once its count no longer falls. Started again on its own wires with another
# seed, it moved 255 markers down to 165 on the first routed layout, so each round continues
# from the last with a new seed. The routed database stands as this stage's result until a
# round gains on it.
set drc_file $reports_dir/5_2_route_drc.rpt
set kept_drc $reports_dir/5_3_eco_drc.rpt
file delete -force $kept_drc
if {[file exists $drc_file]} {
  file copy $drc_file $kept_drc
}
write_stage 5_3_eco

set block [ord::get_db_block]
set markers [marker_count $drc_file]
set memory_kept 1
puts "repair: $markers markers from detailed routing"
set rounds 4
for {set round 1} {$round <= $rounds && $markers > 0} {incr round} {
  set drc_file $reports_dir/5_3_eco_drc_$round.rpt
  file delete -force $drc_file
  detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -or_seed [expr {2 * $round + 1}]
  set memory_kept 0
  set previous $markers
  set markers [marker_count $drc_file]
  puts "repair round $round: $previous markers before, $markers after"
  if {$markers >= $previous} {
    puts "repair: round $round kept no gain, the database of round [expr {$round - 1}] stands"
    break
  }
  file delete -force $kept_drc
  if {[file exists $drc_file]} {
    file copy $drc_file $kept_drc
  }
  write_stage 5_3_eco
  set memory_kept 1
}
puts "repair: [marker_count $kept_drc] markers left"

# THRESHOLD SWAPS
# The last setup misses are mended on the routed wires by threshold swaps alone. The three
# flavors of a cell share their footprint and pins, so the routes stand as they are. Slack
# changed by up to 30 ps from one netlist to the next at global route, where repair aims.
if {!$memory_kept} {
  puts "threshold swaps: skipped, since the database in memory is not the one kept"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $reports_dir/5_3_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $reports_dir/5_3_eco.spef
  }
  read_flow_sdc
  report_slack 5_3_eco_before_swaps

  # Scan flops are kept from repair elsewhere, but a late launching flop may take its SLVT twin.
  # Without that, swaps left the first netlist with stored masks 7 ps short on a RAM address.
  unset_dont_use [get_lib_cells {*/SDFHx*_ASAP7_75t_SL}]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp -skip_placing_again \
    -setup_margin 5

  # Hold misses that the routed wires leave are mended the other way: cells on the data path of
  # an end under the hold target take the slowest flavor, where their setup slack is ample.
  set hold_target 5.0                   ;# ps
  set setup_reserve 50.0                ;# ps
  set slowed 0
  for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $hold_target]
    set changed 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t)_(L|SL)$} $name -> stem]
            || [string match SDF* $name] || [string match ICG* $name]
            || [get_property $pin slack_max] < $setup_reserve} {
          continue
        }
        set slower [[ord::get_db] findMaster ${stem}_R]
        if {$slower eq "NULL"} {
          continue
        }
        $inst swapMaster $slower
        incr changed
      }
    }
    puts "hold swaps, round $round: [llength $ends] ends under $hold_target ps, $changed cells slowed"
    incr slowed $changed
    if {$changed == 0} {
      break
    }
  }
  puts "hold swaps: $slowed cells"

  # Pins near the slew limit at the slow corner get the fastest flavor of their driver, where its
  # hold slack is ample. The flow's extraction read 6 pins over on the netlist with stored masks.
  set slew_reserve 10.0                 ;# ps
  set hold_reserve 10.0                 ;# ps
  set slew_report $reports_dir/5_3_eco_slew.rpt
  report_check_types -max_slew -max_count 500 > $slew_report
  set stream [open $slew_report]
  set lines [split [read $stream] \n]
  close $stream
  set quickened 0
  set read_pins 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
      continue
    }
    incr read_pins
    if {$slack >= $slew_reserve} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $name]]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> stem] || [string match ICG* $master]
          || [get_property $driver slack_min] < $hold_reserve} {
        continue
      }
      set faster [[ord::get_db] findMaster ${stem}_SL]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr quickened
      }
    }
  }
  if {$read_pins == 0} {
    error "no pin read from $slew_report"
  }
  puts "slew swaps: $quickened drivers"
  if {[llength [$block getInsts]] != [dict size $masters_before]} {
    error "threshold swaps changed the cell count"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {![dict exists $masters_before [$inst getName]]} {
      error "threshold swaps added [$inst getName]"
    }
    set before [[ord::get_db] findMaster [dict get $masters_before [$inst getName]]]
    set after [$inst getMaster]
    if {$before ne $after} {
      if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
        error "threshold swaps changed the footprint of [$inst getName]"
      }
      incr swapped
    }
  }
  puts "threshold swaps: $swapped cells in all"

  # SLEW BUFFERS
  # A long net whose driver is already of the fastest flavor stays over the limit after the
  # swaps. Each such net gets one buffer at the middle of its loads near the limit, which then
  # drives them, and only the touched nets are routed again. On the layout of ff98028 the
  # sign-off read 0.3232 ns on four pins of one net from a BUFx8 67 um away.
  set slew_report $reports_dir/5_3_eco_slew_after_swaps.rpt
  report_check_types -max_slew -max_count 500 > $slew_report
  set stream [open $slew_report]
  set lines [split [read $stream] \n]
  close $stream
  set late_loads [dict create]
  set read_pins 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
      continue
    }
    incr read_pins
    if {$slack >= $slew_reserve} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    dict lappend late_loads [get_property $net full_name] $name
  }
  if {$read_pins == 0} {
    error "no pin read from $slew_report"
  }
  # CLOCK LATENCY
  # The requirements allow at most 380 ps of clock insertion. The tree builder sizes each gate's
  # subtree on estimated wires. On the layout of ff98028 the latest registers sat under the ROB
  # banks' output gates, each of whose 128 registers spread over most of the die: an ICGx1 drove
  # the subtree's BUFx24 at 55 ps of slew, its branches of 70 to 100 um reached their buffers at
  # 90 to 110 ps, and the latest register read 385.6 ps at SS with the late derate. Each clock
  # buffer and gate on the path from a sink later than the target up to its gate (the leaf
  # buffer alone where no gate stands above) takes the next larger size. There is one round:
  # on that layout and its wires one round took the latest sink from 385.6 to 375.8 ps, and a
  # second made another branch 9 ps later through the larger input loads.
  set insertion_target 370.0            ;# ps at the slow corner, late derate in
  set clock_upsizes {BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx12f BUFx8 BUFx12f
    BUFx10 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24 ICGx1 ICGx2 ICGx2 ICGx3}
  set clock_report [open $reports_dir/5_3_eco_clock.rpt w]
  set clock_resizes [dict create]
  set latest 0.0
  set late 0
  set timed 0
  foreach iterm [clock_sink_iterms {clk_core clk_reg}] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    # Database names keep their escapes, which the timer reads as they are.
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      continue
    }
    incr timed
    set latest [expr {max($latest, $arrival)}]
    if {$arrival <= $insertion_target} {
      continue
    }
    incr late
    # Up from the sink: buffers until the first gate, which is taken too.
    set path {}
    set gate_found 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [$driver isDoNotTouch]} {
        break
      }
      set input ""
      foreach other [$driver getITerms] {
        if {[$other getIoType] eq "INPUT" && [$other getNet] ne "NULL"
            && [[$other getNet] getSigType] eq "CLOCK"} {
          set input $other
        }
      }
      if {$input eq ""} {
        break
      }
      set kind [clock_cell_kind $input]
      if {$kind eq "sink"} {
        break
      }
      lappend path $driver
      if {$kind eq "gate"} {
        set gate_found 1
        break
      }
      set net [$input getNet]
    }
    if {!$gate_found} {
      set path [lrange $path 0 0]
    }
    puts $clock_report [format "late sink %.1f ps %s, %d cells above" $arrival $name [llength $path]]
    foreach inst $path {
      dict set clock_resizes [$inst getName] $inst
    }
  }
  if {$timed == 0} {
    error "no clock sink has an arrival"
  }
  puts $clock_report [format "latest sink %.1f ps, %d of %d sinks over %.1f ps" $latest $late $timed $insertion_target]
  set clock_swaps {}
  dict for {name inst} $clock_resizes {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_(?:L|R|SL))$} $master -> size suffix]
        || ![dict exists $clock_upsizes $size]} {
      continue
    }
    set larger [[ord::get_db] findMaster [dict get $clock_upsizes $size]_$suffix]
    if {$larger eq "NULL"} {
      error "no cell [dict get $clock_upsizes $size]_$suffix"
    }
    lappend clock_swaps [list $inst $larger]
    puts $clock_report "upsize $name $master -> [$larger getName]"
  }
  close $clock_report
  puts [format "clock latency: latest sink %.1f ps, %d sinks over %.1f ps, %d cells to upsize" \
    $latest $late $insertion_target [llength $clock_swaps]]

  set buffered 0
  if {[dict size $late_loads] > 0 || [llength $clock_swaps] > 0} {
    global_route -start_incremental
    foreach swap $clock_swaps {
      lassign $swap inst larger
      replace_cell [get_cells [$inst getName]] [get_lib_cells */[$larger getName]]
    }
    dict for {net_name pins} $late_loads {
      set x 0.0
      set y 0.0
      foreach name $pins {
        set db_pin [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]]
        set box [[$db_pin getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      set count [llength $pins]
      set location [list [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
      set load_pins [get_pins [lmap name $pins {string map {[ \\[ ] \\]} $name}]]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [get_nets [string map {[ \\[ ] \\]} $net_name]] \
        -load_pins $load_pins -location $location -buffer_name eco_slew -net_name eco_slew_net
      puts "slew buffer: $net_name, [llength $pins] loads, at $location um"
      incr buffered
    }
    detailed_placement
    check_placement
    global_route -end_incremental -allow_congestion
    set drc_file $reports_dir/5_3_eco_drc_buffers.rpt
    file delete -force $drc_file
    detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    file delete -force $kept_drc
    if {[file exists $drc_file]} {
      file copy $drc_file $kept_drc
    }
    puts "slew buffers and clock sizes: [marker_count $kept_drc] markers after routing them"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $reports_dir/5_3_eco.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $reports_dir/5_3_eco.spef
    }
    read_flow_sdc
    report_check_types -max_slew -max_count 500 > $reports_dir/5_3_eco_slew_after_buffers.rpt
    set latest 0.0
    foreach iterm [clock_sink_iterms {clk_core clk_reg}] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$arrival ne "" && [string is double $arrival] && abs($arrival) < 1e6} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
    puts [format "clock latency: latest sink %.1f ps after the upsizes" $latest]
  }
  puts "clock upsizes: [llength $clock_swaps]"
  puts "slew buffers: $buffered"
  report_slack 5_3_eco
  write_stage 5_3_eco
}
