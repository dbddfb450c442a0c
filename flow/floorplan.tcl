source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan_swap.tcl
source $flow_dir/pins.tcl

read_verilog $::env(NETLIST)
link_design $design
read_flow_sdc
set_design_rc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Bank and position of a RAM from its hierarchical name, such as
# u_rob.gen_bank[2].u_bank.gen_data[3].u_data_ram.u_ram (bank 2, RAM 3).
proc bank_of {inst} {
  if {![regexp {bank[^0-9./]*([0-9]+)} [$inst getName] -> bank]} {
    error "no bank number in [$inst getName]"
  }
  return $bank
}

proc index_in_bank {inst} {
  set name [$inst getName]
  regexp -indices {bank[^0-9./]*[0-9]+} $name bank_span
  set tail [string range $name [expr {[lindex $bank_span 1] + 1}] end]
  set numbers [regexp -all -inline {[0-9]+} $tail]
  if {$numbers eq ""} {
    error "no RAM number after the bank in $name"
  }
  return [lindex $numbers end]
}

# place_macro puts the pins on track, which can move a macro by up to half an M4 pitch. One that
# then crosses the core edge goes back a pitch.
proc place_ram {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  for {set try 0} {$try < 3} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - 0.048}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + 0.048}]
    } elseif {[$box xMin] < [$core xMin]} {
      set x [expr {$x + 0.048}]
    } else {
      return
    }
  }
  error "[$inst getName] does not fit inside the core"
}

# AREA
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set std_area [expr {$std_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# OUTLINE
# The die must sit on the chip's M6/M7 grid, and the core on whole sites and rows.
foreach size [list $die_width $die_height] {
  if {abs($size / $die_grid - round($size / $die_grid)) > 1e-6} {
    error "die size $size um is off the $die_grid um grid"
  }
}
set m $core_margin

set site_width 0.054
set row_height 0.27
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$core_x0 + [snap_down [expr {$die_width - 2 * $m}] $site_width]}]
set core_y1 [expr {$core_y0 + [snap_down [expr {$die_height - 2 * $m}] $row_height]}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_design_routing_layers

puts [format "floorplan: cells %.0f um2 after scan, macros %.0f um2, die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um, starting utilization %.1f%%" \
  $std_area $macro_area $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height \
  [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]]

# RESERVED TRACKS
# Each reserved track is a routing obstruction of minimum width on its centre line. The router
# then keeps a minimum-width wire one track away and a wide one 0.072 um from its edge.
set half [expr {$reserved_width / 2.0}]
set tech [$db getTech]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set span [expr {$horizontal ? $die_height : $die_width}]
  set length [expr {$horizontal ? $die_width : $die_height}]
  for {set centre $reserved_offset} {$centre < $span} {set centre [expr {$centre + $reserved_pitch}]} {
    set low [expr {round(($centre - $half) * $dbu)}]
    set high [expr {round(($centre + $half) * $dbu)}]
    set end [expr {round($length * $dbu)}]
    if {$horizontal} {
      odb::dbObstruction_create $block $layer 0 $low $end $high
    } else {
      odb::dbObstruction_create $block $layer $low 0 $high $end
    }
  }
}

# MACROS
set data_rams [instances_of fakeram_256x128]
set mask_rams [instances_of fakeram7_256x32]
set tag_rams [instances_of fakeram7_128x64]
set queue_rams [instances_of fakeram7_64x256]
if {[llength $data_rams] != 16 || [llength $mask_rams] != 4 || [llength $tag_rams] != 2 || [llength $queue_rams] != 1} {
  error "expected 16 data, 4 mask, 2 tag and 1 queue RAMs"
}

set data_width [um [[[lindex $data_rams 0] getMaster] getWidth]]
set data_height [um [[[lindex $data_rams 0] getMaster] getHeight]]
set mask_width [um [[[lindex $mask_rams 0] getMaster] getWidth]]
set mask_height [um [[[lindex $mask_rams 0] getMaster] getHeight]]
set tag_height [um [[[lindex $tag_rams 0] getMaster] getHeight]]

# Pairs face each other across a channel and abut the next pair at their back edges. The rows
# and their end mask RAMs leave 60% of the rest of the width to the west region, which holds the
# return path, the crossbar and the source walkers.
set pair_width [expr {2 * $data_width + $channel_width}]
set row_width [expr {4 * $pair_width}]
set west_width [snap [expr {0.6 * ($core_width - $row_width - 2 * $mask_width)}] $site_width]
set row_x0 [expr {$core_x0 + $west_width + $mask_width}]
set row_x1 [expr {$row_x0 + $row_width}]
set north_y [expr {$core_y1 - $data_height}]
set south_y $core_y0
set band_low [expr {$south_y + $data_height}]
set band_high $north_y
set band_middle [expr {($band_low + $band_high) / 2.0}]

set placed {}
foreach inst $data_rams {
  set bank [bank_of $inst]
  set index [index_in_bank $inst]
  if {$bank > 3 || $index > 3 || [dict exists $placed $bank,$index]} {
    error "unexpected data RAM [$inst getName]"
  }
  dict set placed $bank,$index 1
  set pair [expr {2 * ($bank % 2) + $index / 2}]
  set east [expr {$index % 2}]
  set x [expr {$row_x0 + $pair * $pair_width + $east * ($data_width + $channel_width)}]
  if {$bank < 2} {
    set y $north_y
    set orient [expr {$east ? "R0" : "MY"}]
  } else {
    set y $south_y
    set orient [expr {$east ? "MX" : "R180"}]
  }
  place_ram $inst $x $y $orient
}

foreach inst $mask_rams {
  set bank [bank_of $inst]
  switch $bank {
    0 { set spot [list [expr {$row_x0 - $mask_width}] [expr {$core_y1 - $mask_height}] R0] }
    1 { set spot [list $row_x1 [expr {$core_y1 - $mask_height}] MY] }
    2 { set spot [list [expr {$row_x0 - $mask_width}] $core_y0 MX] }
    3 { set spot [list $row_x1 $core_y0 R180] }
    default { error "unexpected mask RAM [$inst getName]" }
  }
  place_ram $inst {*}$spot
}

# The tag RAMs stand one above the other at the band's height, a capture column away from the
# west edge, with their pins toward the crossbar.
set tag_x [expr {$core_x0 + 20.0}]
set tag_gap 6.0
set tag_y(0) [expr {$band_middle + $tag_gap / 2.0}]
set tag_y(1) [expr {$band_middle - $tag_gap / 2.0 - $tag_height}]
set number 0
foreach inst $tag_rams {
  place_ram $inst $tag_x $tag_y($number) MY
  incr number
}

place_ram [lindex $queue_rams 0] $core_x0 $core_y0 MY

# CHANNEL BLOCKAGES
# Soft blockages keep the placer's cells out of the channels between the RAMs of each pair, so
# that the RAM pins there keep their tracks. With cells in the channels, the router's last
# markers gathered on M6 over the pins of the middle pairs. Repair and legalization may still
# put buffers there.
foreach y0 [list $core_y0 $north_y] {
  for {set pair 0} {$pair < 4} {incr pair} {
    set channel_x0 [expr {$row_x0 + $pair * $pair_width + $data_width}]
    set blockage [odb::dbBlockage_create $block [expr {round($channel_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round(($channel_x0 + $channel_width) * $dbu)}] [expr {round(($y0 + $data_height) * $dbu)}]]
    $blockage setSoft
  }
}

# PINS
place_block_pins

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN
swap_scan_flops

# WRITE-SIDE FENCE
# The write master and the AXI write port are fenced into the east region, beside their pins,
# where the plan puts the retire mux and the AW, W and B flops. Left free, the placer put them
# in the band, where the ready inputs crossed 100 um of wire in their 344 ps and the band's
# routes overflowed most. The fence binds global placement alone, and is drawn after the scan
# swap, which replaces every flop.
set region [odb::dbRegion_create $block write_side]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round(($row_x1 + $mask_width) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
set group [odb::dbGroup_create $region write_side]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(wr_master|axi_wr_port)\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "fence write_side: $members cells east of x = [format %.2f [expr {$row_x1 + $mask_width}]] um"

write_stage 2_1_floorplan
