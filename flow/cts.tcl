source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/procs.tcl
if {[info exists ::env(PNR_HOOKS)]} {
  foreach hook $::env(PNR_HOOKS) {
    source $hook
  }
}

read_db $results_dir/3_place.odb
read_flow_sdc
set_design_rc
set_design_routing_layers
set_dont_use $dont_use_cells
set_cell_padding

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK CELLS
# The tree is built of SLVT buffers. With LVT ones the first full netlist reached 391 ps of
# insertion at the slow corner before routing, and SLVT took 55 ps off that. The tree is about
# 3% of the instances, so the SLVT share stays well inside its limit.
set root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# The builder counts skew among its own sinks. A limit of 40 ps left 56 ps between the earliest
# SRAM clock pin and the latest flop once the first full netlist was routed, against 60 allowed.
set max_skew 25                         ;# ps
set max_sink_slew 60                    ;# ps, sign-off's limit at the clock pins

# Leaves aim at 50 ps of slew in place of the libraries' 33 ps (see the clock gates below).
set leaf_slew 50                        ;# ps

# ROOT BUFFER
# The first buffer of the core clock stands in the channel where clk_core enters, in the
# first row above the pin. It is kept out of the tree builder's hands so that the trunk
# starts there and not at the middle of the sinks.
set port_box [[$block findBTerm clk_core] getBBox]
set core [$block getCoreArea]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set root_width [expr {[[[ord::get_db] findMaster $root_buffer] getWidth] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu - $root_width / 2.0}]
set root_x [expr {$core_x0 + round(($root_x - $core_x0) / $site_width) * $site_width}]
set root_y [expr {[$core yMin] / double($dbu)}]
insert_buffer -net clk_core -buffer_cell $root_buffer -location [list $root_x $root_y] \
  -buffer_name clk_core_root -net_name clk_core_trunk
set port_net [[$block findBTerm clk_core] getNet]
set root [[lindex [$port_net getITerms] 0] getInst]
set_dont_touch [$root getName]
set_dont_touch [$port_net getName]
puts [format "root buffer %s at (%.3f, %.3f)" [$root getName] $root_x $root_y]

# CLOCK GATES
# The RTL's clock gates are LVT. Their SLVT twins, with the slower leaf slew above, took the
# builder's latest sink on the first full netlist from 375 to 349 ps, for about 1% of the
# instances.
set swapped_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9p]+_ASAP7_75t)_[LR]$} [[$inst getMaster] getName] -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}_SL]
    incr swapped_gates
  }
}
puts "clock gates: $swapped_gates moved to SLVT"

# SRAM CLOCK PINS
# The tree builder gives SRAM clock pins a macro tree of their own, clocked well before the
# flops. A pin that shares its net with registers is taken off before the tree and hung on
# the nearest leaf buffer of that net afterwards. An SRAM behind a gate of its own stays.
set detached {}
set own_gate 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set port [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$port eq "" || ![get_property $port is_clock]} {
      continue
    }
    set registers 0
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other getIoType] eq "INPUT" && ![[[$other getInst] getMaster] isBlock]} {
        incr registers
      }
    }
    if {$registers == 0} {
      incr own_gate
      continue
    }
    lappend detached [list $iterm $net]
    $iterm disconnect
  }
}
puts "SRAM clock pins: [llength $detached] taken off shared nets, $own_gate behind a gate of their own"

# SRAM CLOCK GATES
# Each SRAM's clock pin lies at its row's outer edge, and its own gate was placed there. The
# tree then reached the gates from the band's middle down to the die's edge, apart from the
# registers in the band that write the SRAMs after the first level, and at SS the writes into
# far SRAM pins lost about 45 ps to the early capture (routed -9.6 ps on the RTL of 7aa2076).
# The gates now stand at the channel's mouth, held there through repair, so that their branch
# stays in the band and only the gated net runs down the channel: global route -2.5 ps and
# routed +13.3 ps on the same netlist.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set moved_gates 0
set band_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "GCLK"} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set ram_box [$inst getBBox]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set gate_width [[$gate getMaster] getWidth]
  if {$pin_x > ([$ram_box xMin] + [$ram_box xMax]) / 2} {
    set x [expr {$pin_x + round(1.0 * $dbu)}]
  } else {
    set x [expr {$pin_x - round(1.0 * $dbu) - $gate_width}]
  }
  if {[$ram_box yMin] > $core_middle} {
    set y [expr {[$ram_box yMin] - round(2.0 * $dbu)}]
  } else {
    set y [expr {[$ram_box yMax] + round(1.0 * $dbu)}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend band_gates $gate
  incr moved_gates
}
detailed_placement
foreach gate $band_gates {
  $gate setPlacementStatus FIRM
}
puts "SRAM clock gates: $moved_gates moved to the band"

# CLOCK TREE
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers -max_skew $max_skew \
  -max_sink_slew $max_sink_slew -max_slew $leaf_slew -no_gate_clones

# Hang each detached SRAM pin on the leaf buffer nearest to it, among those under its old net.
proc leaf_drivers {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_drivers [$output getNet]]
        }
      }
    } else {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

foreach entry $detached {
  lassign $entry iterm net
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_drivers $net] {
    foreach driver [$leaf getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts "  [[$iterm getInst] getName] on [$best getName]"
}

# TIMING WITH THE TREE
# Port budgets count from the mean arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
read_flow_sdc
set_design_rc
estimate_parasitics -placement
report_cts -out_file $reports_dir/4_cts_tree.rpt

# REPAIR
# Hold repair aims 10 ps past the limit. Most hold buffers go on SRAM inputs, whose pins all
# face the channels, so the count and the displacement of the legalizer are reported.
set hold_margin 10
set cells_before [llength [$block getInsts]]
repair_timing -setup -hold -hold_margin $hold_margin -verbose
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement
puts "repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# CLOCK LAYERS
# Nets above the last gate level keep to M5 to M7: the root nets by set_routing_layers, and the
# nets into gates and free flops by the layout tool's own range.
hold_clock_layers

# REPORTS
estimate_parasitics -placement
report_clock_latency -corner slow > $reports_dir/4_cts_latency.rpt
report_clock_latency -corner fast >> $reports_dir/4_cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/4_cts_hold.rpt
set stream [open $reports_dir/4_cts_vt.rpt w]
puts $stream [report_vt_mix]
close $stream
report_slack 4_cts
puts [exec cat $reports_dir/4_cts_vt.rpt]

write_stage 4_cts
