source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/procs.tcl
if {[info exists ::env(PNR_HOOKS)]} {
  foreach hook $::env(PNR_HOOKS) {
    source $hook
  }
}

read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_design_rc
set_design_routing_layers
set_dont_use $dont_use_cells
set_cell_padding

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

# GLOBAL ROUTE
# The reserved M6 and M7 tracks are obstructions from the floorplan, so they take no
# capacity here and no wire in detailed routing.
hold_clock_layers

# Pin access crowds the lower layers most. On M6 and M7 the reserved tracks are already taken
# out of the capacity as obstructions, so little more is held back there.
foreach {layer adjustment} {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file $reports_dir/5_1_grt_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file -verbose
estimate_parasitics -global_routing
report_slack 5_1_grt_before_repair

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -hold -hold_margin 10
detailed_placement
hold_clock_layers
file delete -force $congestion_file
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
check_placement
estimate_parasitics -global_routing
report_slack 5_1_grt
report_clock_latency -corner slow > $reports_dir/5_1_grt_latency.rpt
report_clock_latency -corner fast >> $reports_dir/5_1_grt_latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports_dir/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/5_1_grt_hold.rpt
write_stage 5_1_grt

# Overflow and slack here are judged by the flow gate against the open items. Detailed
# routing runs either way, because the router reports no gcell edge short of free tracks
# where the global router's adjusted capacity overflows.
set overflow [marker_count $congestion_file]
set setup_slack [sta::worst_slack -max]
puts [format "global route: overflow %d, setup slack %.1f ps" $overflow $setup_slack]

# Cells that repair added since the grid was built take their supplies here.
global_connect

# DETAILED ROUTE
set drc_file $reports_dir/5_2_route_drc.rpt
file delete -force $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# ASAP7 has no antenna rules, so this only confirms that none apply.
set antenna_violations [check_antennas -report_file $reports_dir/5_2_route_antenna.rpt]

write_stage 5_route
report_slack 5_route
puts "detailed route: [marker_count $drc_file] router markers, $antenna_violations antenna violations"

# ROUTED DESIGN CHECKS
# Counts for the flow gate: endpoints that no clock reaches, constraints that match nothing,
# nets with pins and no wire, supply pins left open, and macros off the core or overlapping.
set checks $reports_dir/5_route_checks.rpt
check_setup -unconstrained_endpoints > $reports_dir/5_route_check_setup.rpt
set stream [open $reports_dir/5_route_check_setup.rpt]
if {![regexp {(\d+) unconstrained endpoint} [read $stream] -> unconstrained]} {
  set unconstrained 0
}
close $stream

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
puts $stream "unrouted nets $unrouted"
puts $stream "open supply pins $open_supplies"
puts $stream "misplaced macros $bad_macros"
close $stream
puts [exec cat $checks]
