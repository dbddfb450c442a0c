# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design bowdene_dma
if {[info exists ::env(RESULTS_DIR)]} {
  set results_dir $::env(RESULTS_DIR)
} else {
  set results_dir $project_dir/build/$design
}
set handoff_dir $results_dir/handoff
file mkdir $handoff_dir/work $handoff_dir/reports

# Pinned so that runs on a shared machine repeat.
set_thread_count 4

# CORNERS
# Name, Liberty corner and flow SPEF of each view. ASAP7 has one set of extraction rules, so
# the three SPEF files hold the same parasitics.
set corners {ss {SS slow} tt {TT typical} ff {FF fast}}
set lib_vts {LVT RVT SLVT}
set lib_groups {AO INVBUF OA SEQ SIMPLE}
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_64x256}

# Reads one corner's libraries and parasitics. With a scene name they load into that scene of a
# session that has several.
proc read_corner {process spef {scene ""}} {
  set scene_args [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $::lib_vts {
    foreach group $::lib_groups {
      set matches [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
      if {[llength $matches] == 0} {
        error "no $group $vt library at $process"
      }
      read_liberty {*}$scene_args [lindex [lsort $matches] 0]
    }
  }
  # The SRAM views are typical only and serve every corner.
  foreach macro $::macro_masters {
    read_liberty {*}$scene_args $::platform_dir/lib/NLDM/$macro.lib
  }
  read_spef {*}$scene_args $::results_dir/6_final_$spef.spef
}
