source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/2_1_floorplan.odb
read_flow_sdc
set_design_rc
set_design_routing_layers

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# The grid counts a strap's offset from the core edge to the strap's centre line. M5 straps sit on
# M5 tracks (0.012 + 0.048 k), VSS 22 tracks after VDD, and run over the RAMs to their M4 pins.
set m5_first [expr {0.012 + 0.048 * ceil(($core_x0 + 0.5 - 0.012) / 0.048)}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -offset [expr {$m5_first - $core_x0}] -spacing [expr {22 * 0.048 - $m5_width}]

# The M7 straps run to the die's edge. Cut at the top M8 strap, they enclosed its top row of V7
# cuts by 4 nm, against the deck's 11 nm (V7.M7.EN.1).
# M6 and M7 carry minimum-width straps on the tracks halfway between reserved tracks
# (track 2 of each group of four), VDD and VSS sixteen tracks apart. A wider strap would need
# 0.072 um to the chip's wires, which the 0.256 um between reserved tracks cannot give.
set track_pitch 0.064
set group_first [expr {$reserved_offset + $reserved_pitch * ceil(($core_y0 + 0.5) / $reserved_pitch)}]
add_pdn_stripe -grid core -layer M6 -width $reserved_width -pitch $thin_pitch \
  -offset [expr {$group_first + 2 * $track_pitch - $core_y0}] \
  -spacing [expr {$thin_pitch / 2.0 - $reserved_width}]
set group_first [expr {$reserved_offset + $reserved_pitch * ceil(($core_x0 + 0.5) / $reserved_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $reserved_width -pitch $thin_pitch \
  -offset [expr {$group_first + 2 * $track_pitch - $core_x0}] \
  -spacing [expr {$thin_pitch / 2.0 - $reserved_width}] -extend_to_boundary

# The M8 and M9 mesh carries the current from the bumps. At 1.6 um a strap needs 1.0 um to its
# neighbour over a long run, so VDD and VSS alternate 2.8 um apart.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 1.0 \
  -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 1.0 \
  -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

# Cut pitches keep the via arrays at the deck's spacing: V6 and V7 need 0.078 um, V8 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RAM GRID
# The core grid's M5 straps cross every RAM; this grid only drops the vias onto their M4 pins.
set ram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name rams -voltage_domains CORE -macro -cells [lsort -unique $ram_masters] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# M5 TO M6 VIAS
# The grid builder makes no V5 between a wide M5 strap and a minimum-width M6 strap, because the
# kit's via reaches past the M6 strap along M5. Two of the kit's vias are dropped at each
# crossing instead, 0.082 um apart, each inside both straps.
set via [[[ord::get_db] getTech] findVia VIA56]
set m5 [[[ord::get_db] getTech] findLayer M5]
set m6 [[[ord::get_db] getTech] findLayer M6]
set cut_offset [expr {round(0.041 * $dbu)}]
foreach net_name {VDD VSS} {
  set verticals {}
  set horizontals {}
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach wiring [[$block findNet $net_name] getSWires] {
    foreach box [$wiring getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m5} {
        lappend verticals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m6} {
        lappend horizontals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set count 0
  foreach vertical $verticals {
    lassign $vertical vx0 vy0 vx1 vy1
    set x [expr {($vx0 + $vx1) / 2}]
    foreach horizontal $horizontals {
      lassign $horizontal hx0 hy0 hx1 hy1
      if {$hx0 > $vx0 || $hx1 < $vx1 || $hy0 < $vy0 || $hy1 > $vy1} {
        continue
      }
      set y [expr {($hy0 + $hy1) / 2}]
      odb::dbSBox_create $swire $via [expr {$x - $cut_offset}] $y STRIPE
      odb::dbSBox_create $swire $via [expr {$x + $cut_offset}] $y STRIPE
      incr count 2
    }
  }
  puts "M5 to M6: $count vias on $net_name"
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# BUMPS
# The chip's bumps stand on a 40 um array over the block, VDD and VSS in a checkerboard. Each
# bump's pad is held by points on the M9 straps of its own net under the pad, four along each
# strap, so the drop analysis and sign-off feed the grid where the package does.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set m9 [[[ord::get_db] getTech] findLayer M9]
set points {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
    for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
      set bump_net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      if {$bump_net ne $net_name} {
        continue
      }
      set bump_x [expr {($column + 0.5) * $bump_pitch}]
      set bump_y [expr {($row + 0.5) * $bump_pitch}]
      foreach strap $straps {
        lassign $strap x low high
        if {abs($x - $bump_x) > $bump_pad / 2.0} {
          continue
        }
        foreach step {-6 -2 2 6} {
          set y [expr {$bump_y + $step}]
          if {$y > $low && $y < $high} {
            dict lappend points $net_name [list $x $y]
          }
        }
      }
    }
  }
}

foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set stream [open $results_dir/bumps_$net_name.csv w]
  foreach point [dict get $points $net_name] {
    puts $stream [format "%.3f, %.3f, %.3f, %.3f" {*}$point $mesh_width $volts]
  }
  close $stream
}

# The same points in the form of the sign-off configuration's [power] table.
set stream [open $results_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
  set entries [lmap point [dict get $points $net_name] {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $stream "sources.$net_name = \[[join $entries {, }]\]"
}
close $stream
puts "bumps: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS source points"

write_stage 2_floorplan
