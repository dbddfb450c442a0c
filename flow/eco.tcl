source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/procs.tcl

read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_design_rc
set_design_routing_layers

# NETS OF THE MARKERS
# Each round takes the signal nets that the router's markers name, removes their wires and
# routes them again, globally and then in detail. The router stops once its count no longer
# falls, and these nets then often find other tracks when routed alone.
proc marker_nets {file} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set stream [open $file]
  foreach {- names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $stream]] {
    foreach source $names {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  close $stream
  return [lsort -unique $nets]
}

# The routed database stands as this stage's result until a round improves on it.
set drc_file $reports_dir/5_2_route_drc.rpt
set kept_drc $reports_dir/5_3_eco_drc.rpt
file delete -force $kept_drc
if {[file exists $drc_file]} {
  file copy $drc_file $kept_drc
}
write_stage 5_3_eco

set markers [marker_count $drc_file]
puts "repair: $markers markers from detailed routing"
set rounds 3
for {set round 1} {$round <= $rounds && $markers > 0} {incr round} {
  set nets [marker_nets $drc_file]
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion

  set drc_file $reports_dir/5_3_eco_drc_$round.rpt
  file delete -force $drc_file
  detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set previous $markers
  set markers [marker_count $drc_file]
  puts "repair round $round: [llength $nets] nets routed again, $previous markers before, $markers after"
  if {$markers >= $previous} {
    puts "repair: round $round kept no gain, the database of round [expr {$round - 1}] stands"
    break
  }
  file delete -force $kept_drc
  if {[file exists $drc_file]} {
    file copy $drc_file $kept_drc
  }
  write_stage 5_3_eco
}
puts "repair: [marker_count $kept_drc] markers left"
