source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/procs.tcl

read_db $results_dir/5_3_eco.odb
set ::clock_tree_built 1
read_flow_sdc
set_design_rc

# FILL
# Plain filler only, in every Vt so that each gap takes its neighbours' implant. Decap cells
# added after routing can come too close to the wires.
set fillers {}
foreach vt $std_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
write_routed_checks $reports_dir/6_final_checks.rpt

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_stage 6_final
write_verilog -remove_cells [concat $fillers $tap_master] $results_dir/6_final.v
foreach mode {func shift} {
  file copy -force $project_dir/constraints/${design}_$mode.sdc $results_dir/6_final_$mode.sdc
}

# GDS
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $std_vts {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lefs $platform_dir/lef/$macro.lef
}
set cell_gds [lmap vt $std_vts {string cat $platform_dir/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}]

# The SRAMs have no drawn layout in the kit and stay empty cells, as in the stock flow.
exec klayout -zz -r $flow_dir/def_to_gds.py \
  -rd def_file=$results_dir/6_final.def \
  -rd gds_file=$results_dir/6_final.gds \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd top=$design \
  -rd lef_files=$lefs \
  -rd cell_gds=$cell_gds \
  -rd empty_cells=fakeram.* >@ stdout 2>@ stderr

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF under its own name.
# Extraction refuses a layout with shorts. The final slack then rests on the placement
# estimate, the SPEF files are not written, and the flow gate fails the extraction.
define_process_corner -ext_model_index 0 X
set extraction $reports_dir/6_final_extraction.rpt
foreach corner {slow fast typical} {
  file delete -force $results_dir/6_final_$corner.spef
}
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  set stream [open $extraction w]
  puts $stream "extraction refused: $message"
  close $stream
  puts "final views: extraction refused the layout ($message), slack from the placement estimate"
  estimate_parasitics -placement
} else {
  set stream [open $extraction w]
  puts $stream "extraction done"
  close $stream
  write_spef $results_dir/6_final_slow.spef
  file copy -force $results_dir/6_final_slow.spef $results_dir/6_final_fast.spef
  file copy -force $results_dir/6_final_slow.spef $results_dir/6_final_typical.spef

  # Each corner reads its own SPEF, or the fast corner keeps the slow one's wires.
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final_$corner.spef
  }
  read_flow_sdc
}

# FINAL TIMING
report_slack 6_final
