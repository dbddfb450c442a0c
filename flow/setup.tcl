# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design bowdene_dma

foreach {name default} [list \
    RESULTS_DIR $project_dir/build/$design \
    REPORTS_DIR $project_dir/build/$design/reports \
    NETLIST $project_dir/build/$design/1_synth.v \
    SDC_FILE $project_dir/constraints/${design}_func.sdc] {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# Pinned so that runs on a shared machine repeat.
set threads 4
set_thread_count $threads

# LIBRARIES
set std_vts {L R SL}
set lib_vts {LVT RVT SLVT}
set lib_groups {AO INVBUF OA SEQ SIMPLE}
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_64x256}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $std_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $lib_vts {
    foreach group $lib_groups {
      set matches [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
      read_liberty -corner $corner [lindex [lsort $matches] 0]
    }
  }
  # The SRAM views are typical only and serve both corners.
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# CELLS
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set buffer_master BUFx4_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* SDF* ICG* DFFHQx4* DECAP* FILLER* TAPCELL*}

# LAYERS
set signal_layers M2-M7
set clock_layers M5-M7
set pin_layers_side {M4 M6}
set pin_layers_south {M5 M7}

# The chip owns every fourth M6 and M7 track, counted from the die origin.
set reserved_pitch 0.256
set reserved_offset 0.016
set reserved_layers {M6 M7}
set reserved_width 0.032

# FLOORPLAN
# The outline was frozen with the RTL at 58% of the freeze netlist, so it stays put as the netlist
# changes.
set die_width 355.840
set die_height 222.464
set die_grid 0.256
set core_margin 2.16
set channel_width 12.0
set macro_halo 1.08
set tap_distance 25

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set thin_pitch 2.048
set mesh_width 1.6
set mesh_pitch 5.6
set bump_pitch 40.0
set bump_pad 16.0
set supply_volts 0.63
set logic_power_mw 150.0
set macro_power_mw {fakeram_256x128 4.0 fakeram7_64x256 4.0 fakeram7_256x32 2.5 fakeram7_128x64 2.5}

# PLACEMENT
set place_density 0.70
set scan_core_chains 30
set scan_reg_chains 2

# RC
proc set_design_rc {} {
  source $::platform_dir/setRC.tcl

  # Clock nets are held to M5 to M7, so they are estimated on M5, not at the platform's mixed value.
  set_wire_rc -clock -layer M5

  # The platform leaves M8 and M9 without resistance, which stops the drop analysis.
  # At their width, 0.01 per um is the 0.4 ohm a square that the sign-off drop analysis counts.
  set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
  set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
}

# CONSTRAINTS
# Sign-off holds scan_en at 0 in func and at 1 in shift by case analysis, and still checks the
# slew of every pin of its tree: the layout of 23a8a4c had 210 scan-enable pins over 0.32 ns at
# SS. With the case analysis in, repair sees no slew on that tree, so the flow frees scan_en:
# repair then sizes the tree, and the scan inputs' paths are timed for setup and hold. scan_en
# has no input delay in either SDC, so no timed path starts at it.
proc read_flow_sdc {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
}

# Port delays count from the register clock pin nearest the mean arrival, which the SDC picks
# when it is read, from the parasitics loaded then. Picked on the placement estimate, it left the
# flow 9 ps more hold at FF on the input ports than sign-off, which picks it on the extracted
# layout. Each stage therefore reads the SDC again once its parasitics change.

# The checks that stand for sign-off's read the functional mode as sign-off does.
proc hold_func_mode {} {
  set_case_analysis 0 [get_ports scan_en]
}

proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc set_design_routing_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc write_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}
