source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/procs.tcl
if {[info exists ::env(PNR_HOOKS)]} {
  foreach hook $::env(PNR_HOOKS) {
    source $hook
  }
}

read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_design_rc
set_design_routing_layers
set_dont_use $dont_use_cells
set_cell_padding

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
read_flow_sdc
report_slack 5_1_grt_before_repair

# REPAIR ON GLOBAL ROUTES
# Hold repair aims 15 ps past the limit: on the layout of 23a8a4c, a margin of 10 here left
# +2.8 ps in the flow's own extraction and -1.1 ps at FF in sign-off's. Hold buffers that
# drive long wires broke the slew limit (42 pins at SS in the flow's own extraction), so
# design repair runs again after them, and hold repair once more for what that resized.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -hold_margin 15
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 15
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

# Slack of the routed wires, read back from their SPEF for each corner. Extraction refuses a
# layout with shorts, and the slack then keeps the global-route estimate, as the log says.
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "routed slack: extraction refused the layout ($message), global-route estimate kept"
} else {
  write_spef $reports_dir/5_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $reports_dir/5_route.spef
  }
  read_flow_sdc
}
report_slack 5_route
puts "detailed route: [marker_count $drc_file] router markers, $antenna_violations antenna violations"

write_routed_checks $reports_dir/5_route_checks.rpt
