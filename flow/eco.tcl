source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/procs.tcl

read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_design_rc
set_design_routing_layers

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

set markers [marker_count $drc_file]
puts "repair: $markers markers from detailed routing"
set rounds 4
for {set round 1} {$round <= $rounds && $markers > 0} {incr round} {
  set drc_file $reports_dir/5_3_eco_drc_$round.rpt
  file delete -force $drc_file
  detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -or_seed [expr {2 * $round + 1}]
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
}
puts "repair: [marker_count $kept_drc] markers left"
