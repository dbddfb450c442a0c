source [file join [file dirname [info script]] setup.tcl]

set handoff_dir $results_dir/handoff
file mkdir $handoff_dir/work

read_db $results_dir/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# NETLISTS
# Fill, tap and decap cells have no function, so the logical netlist leaves them out. The
# physical one keeps them, with the supply connections.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v

# ABSTRACT SHAPES
# Outline, signal pins and the M8 and M9 supply straps, in database units, for the LEF writer.
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
  expr {round($value * $::dbu)}
}

# A wide obstruction must stay this far from a reserved centre line: half the chip's wire and
# the spacing to a shape wider than the minimum, as the reserved-track rule counts it.
set wide_spacing 0.072
set reserved_keep [expr {$reserved_width / 2 + $wide_spacing}]
set pin_clearance $wide_spacing
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

set shapes $handoff_dir/work/abstract_shapes.txt
set stream [open $shapes w]
set die [$block getDieArea]
puts $stream "design $design"
puts $stream "units $dbu"
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $stream "obstruct $obstructed_layers"
foreach layer_name $reserved_layers {
  set direction [string tolower [[$tech findLayer $layer_name] getDirection]]
  puts $stream "reserved $layer_name $direction [dbu $reserved_offset] [dbu $reserved_pitch] [dbu $reserved_keep]"
}
puts $stream "clearance [dbu $pin_clearance]"

foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream "pin [$bterm getName] [$bterm getIoType] $use [[$box getTechLayer] getName]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

foreach net [$block getNets] {
  set use [$net getSigType]
  if {![$net isSpecial] || $use ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] eq "NULL"} {
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name in $supply_layers} {
        puts $stream "supply [$net getName] $use $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $stream

# LEF ABSTRACT
exec python3 $flow_dir/handoff_lef.py $shapes $handoff_dir/$design.lef >@ stdout 2>@ stderr
