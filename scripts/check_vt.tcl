# SETTINGS
set project_dir [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
} else {
  set layout $project_dir/build/bowdene_dma/6_final.def
}
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set slvt_limit 28.0                   ;# percent of instances
set vt_names {L LVT R RVT SL SLVT}

# Fill, decap and tap cells carry no logic and are left out of the count. The kit has them in
# every flavor, and the final layout holds several times more filler than logic, so counting
# them would dilute the share.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST \
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# LAYOUT
if {![file readable $layout]} {
  puts "vt: FAIL (no layout $layout)"
  exit 2
}
if {[catch {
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
} message]} {
  puts "vt: FAIL (the layout could not be read: $message)"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "vt: FAIL (no design in $layout)"
  exit 2
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# COUNT
set counts {L 0 R 0 SL 0}
set counted 0
set physical 0
set unknown {}
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[$master getType] in $physical_types} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] || ![dict exists $counts $vt]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $vt
  incr counted
  set cell_area [expr {$cell_area + $area}]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# REPORT
puts "vt: $counted standard-cell instances counted, tie cells included; $physical fill, decap and tap cells and $macros macros left out"
foreach {vt count} $counts {
  puts [format "vt: %-4s %7d %5.1f%%" [dict get $vt_names $vt] $count \
    [expr {$counted ? 100.0 * $count / $counted : 0.0}]]
}
if {$core_area > 0} {
  puts [format "utilization: %.1f%% (%.0f um2 of cells and %.0f um2 of macros in a core of %.0f um2), cells %.1f%% of the core outside the macros" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}

if {[llength $unknown] > 0} {
  puts "vt: FAIL ([llength $unknown] instances of no known flavor, such as [lindex $unknown 0])"
  exit 2
}
if {$counted == 0 || $core_area <= 0} {
  puts "vt: FAIL (no standard cells or no rows in $layout)"
  exit 2
}
set share [expr {100.0 * [dict get $counts SL] / $counted}]
if {$share > $slvt_limit} {
  puts [format "vt: FAIL (SLVT %.1f%% of instances, above %.0f%%)" $share $slvt_limit]
  exit 1
}
puts [format "vt: pass (SLVT %.1f%% of instances, at most %.0f%%)" $share $slvt_limit]
exit 0
