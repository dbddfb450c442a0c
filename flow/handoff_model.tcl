source [file join [file dirname [info script]] handoff_corners.tcl]

# One corner a session: with several loaded, every view would carry the slow corner's
# clock-to-output and hide hold misses at the chip.
set corner $::env(HANDOFF_CORNER)
read_db $results_dir/6_final.odb
read_corner {*}[dict get $corners $corner]
read_sdc $handoff_dir/work/model_func.sdc

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib

# CLOCK ARRIVALS
# Arrival at every register clock pin from the clock port, midway between early and late, and
# the spread over the registers on port paths, for the neighbours' port flops. Without the SDC's
# port driver the arrivals are those behind the block's own clock pin.
set port_registers {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs timing] {
  if {[get_property $pin is_register_clock]} {
    dict set port_registers [get_full_name $pin] 1
  }
}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs timing] {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      dict set port_registers [get_full_name $other] 1
    }
  }
}

set report [open $handoff_dir/reports/clock_$corner.txt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set all {}
  set ports {}
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    lappend all $arrival
    if {[dict exists $port_registers [get_full_name $pin]]} {
      lappend ports $arrival
    }
  }
  if {[llength $ports] == 0} {
    error "no port register is clocked by $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set low [tcl::mathfunc::min {*}$ports]
  set high [tcl::mathfunc::max {*}$ports]
  set line [format "%s %s func: %d registers, mean arrival %.1f ps; %d port registers from %.1f to %.1f ps, at most %.1f ps from the mean" \
    $name [string toupper $corner] [llength $all] $mean [llength $ports] $low $high [expr {max($high - $mean, $mean - $low)}]]
  puts $line
  puts $report $line
}
close $report
