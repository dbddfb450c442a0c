source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/procs.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/pins.tcl

read_db $results_dir/2_floorplan.odb
read_flow_sdc
set_design_rc
set_design_routing_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# PADDING
puts "padding: [set_cell_padding] masters"

# GLOBAL PLACEMENT
# A first pass without the pins lets them move to their logic before the timed pass.
global_placement -skip_io -density $place_density
place_block_pins
global_placement -timing_driven -routability_driven -density $place_density

# The fence ends with global placement, so that repair and the tree may place buffers anywhere.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# SCAN CHAINS
stitch_chains clk_core 0 $scan_core_chains
stitch_chains clk_reg $scan_core_chains $scan_reg_chains
remove_loose_ties

# REPAIR AND LEGALIZATION
estimate_parasitics -placement

# Every port meets a buffer before any logic, and slews keep a margin for the routed wires,
# which sign-off found up to 0.57 ns against 0.32 ns on long repair nets.
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20

# Setup repair here, ahead of the clock tree, keeps the long paths from
# steering the tree and the router. The first netlists placed without it.
repair_timing -setup -max_passes 8
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $reports_dir/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_design_area
set stream [open $reports_dir/3_place_vt.rpt w]
puts $stream [report_vt_mix]
close $stream
report_worst_slack -max -digits 1
report_tns -digits 1

# EARLY GRID ANALYSIS
# Each RAM draws its budget and the logic shares its estimate by cell area, at the slow corner's
# supply, fed only at the bump points over the block.
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [expr {[dict get $macro_power_mw [$master getName]] * 1e-3}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } else {
    set power [expr {$logic_power_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $logic_area}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power -corner slow
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $results_dir/bumps_$net.csv \
    -voltage_file $reports_dir/3_place_ir_$net.csv
}

write_stage 3_place
