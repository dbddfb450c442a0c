# SETTINGS
set script [file normalize [info script]]
set project_dir [file dirname [file dirname $script]]
foreach name {LAYOUT MODEL SDC PROCESS} {
  if {![info exists ::env($name)]} {
    puts "timing model check: FAIL (no $name given)"
    exit 2
  }
}
set layout [file normalize $::env(LAYOUT)]
set model [file normalize $::env(MODEL)]
set process $::env(PROCESS)
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
if {[info exists ::env(ARCS)]} {
  set arcs_file [file normalize $::env(ARCS)]
} else {
  set arcs_file [file rootname $model]_block_arcs.txt
}
set port_load 4.0                      ;# fF on every output, as the SDC sets

# Pinned so that runs on a shared machine repeat.
set_thread_count 4

# LAYOUT AND LIBRARIES
set read_error [catch {
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_64x256} {
      read_lef $platform_dir/lef/$macro.lef
    }
    read_def $layout
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set matches [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
      read_liberty [lindex [lsort $matches] 0]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    puts "note: no SPEF given, so wires count only by their pins"
  }
} message]
if {$read_error} {
  puts "unreadable: $message"
  puts "timing model check: FAIL (the layout, its libraries or its parasitics could not be read)"
  exit 2
}

# CONSTRAINTS
# Every port delay is read as 0 and without its reference pin, so that each path's arrival is
# its delay from the port or from the clock edge. Clocks, modes, derates and exceptions stay.
proc zero_port_delay {args} {
  set kept {}
  set delay_seen 0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-reference_pin"} {
      incr index
      continue
    }
    if {$word in {-clock}} {
      lappend kept $word [lindex $args [incr index]]
      continue
    }
    if {[string match -* $word] || $delay_seen} {
      lappend kept $word
      continue
    }
    lappend kept 0
    set delay_seen 1
  }
  return $kept
}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} [format {uplevel 1 [list sdc_%s {*}[zero_port_delay {*}$args]]} $command]
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "unreadable: $message"
  puts "timing model check: FAIL (the SDC could not be read)"
  exit 2
}
set_load $port_load [all_outputs]

# PORT ARCS
# Each arc is the worst over the port's paths: for an input, arrival less the capture clock's
# latency plus the check's margin (setup), or latency plus margin less arrival (hold); for an
# output, the latest and earliest arrival after the launching clock edge.

# The launching clock of a path, as {clock time rising|falling}, from its tag.
proc launch_edge {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
    return {}
  }
  if {$mark eq "^"} {
    return [list $clock [[sta::find_clock $clock] time rise] rising]
  }
  return [list $clock [[sta::find_clock $clock] time fall] falling]
}

proc note_arc {key value} {
  if {![info exists ::arcs($key)] || $value > $::arcs($key)} {
    set ::arcs($key) $value
  }
}

proc input_arcs {port} {
  foreach rf {rise fall} {
    foreach min_max {max min} {
      set ends [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
      # Paths under set_max_delay -ignore_clock_latency are ranked without the capture clock's
      # latency, so every end is weighed.
      set bounded 0
      foreach end $ends {
        set bounded [expr {$bounded || [$end is_path_delay]}]
      }
      if {$bounded} {
        set ends [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 10000 -endpoint_path_count 1]
      }
      foreach end $ends {
        if {[$end is_output_delay]} {
          set ::through([get_full_name $port]) 1
          continue
        }
        if {![$end is_check] && ![$end is_path_delay] && ![$end is_gated_clock]} {
          continue
        }
        set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set clock_path [$end target_clk_path]
        if {[catch {expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}} latency]} {
          lappend ::unresolved "capture clock from [get_full_name $port] to [get_full_name [$end pin]]"
          continue
        }
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        if {$min_max eq "max"} {
          set value [expr {$delay - $latency + [$end margin]}]
          set kind setup_$edge
        } else {
          set value [expr {$latency + [$end margin] - $delay}]
          set kind hold_$edge
        }
        note_arc [list [get_full_name $port] [get_name [$end target_clk]] $kind $rf] $value
      }
    }
  }
}

proc output_arcs {port} {
  foreach rf {rise fall} {
    foreach {min_max kind} {max late min early} {
      foreach end [find_timing_paths -${rf}_to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_output_delay] && ![$end is_path_delay]} {
          continue
        }
        set launch [launch_edge [[$end path] start_path]]
        if {[llength $launch] == 0} {
          lappend ::unresolved "launching clock of [get_full_name $port]"
          continue
        }
        lassign $launch clock time edge
        note_arc [list [get_full_name $port] $clock ${kind}_$edge $rf] [expr {[$end data_arrival_time] - $time}]
      }
    }
  }
}

set unresolved {}
set started [clock seconds]
foreach port [all_inputs -no_clocks] {
  input_arcs $port
}
# Clock-to-output arcs carry no derate, since the chip's own derate applies to them.
unset_timing_derate
foreach port [all_outputs] {
  output_arcs $port
}
puts "block arcs timed in [expr {[clock seconds] - $started}] s"

set stream [open $arcs_file w]
puts $stream "load $port_load"
foreach name [array names through] {
  puts $stream "through $name"
}
foreach item $unresolved {
  puts $stream "unresolved $item"
}
foreach key [lsort [array names arcs]] {
  puts $stream "arc [join $key] [format %.4f [expr {$arcs($key) * 1e12}]]"
}
close $stream

# COMPARISON
if {[catch {exec python3 $project_dir/scripts/timing_model_arcs.py $model $arcs_file >@ stdout 2>@ stderr} message options]} {
  set code [dict get $options -errorcode]
  exit [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 2}]
}
exit 0
