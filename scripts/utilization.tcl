# Core utilization and outline

source $::env(FLOW_DIR)/common.tcl

set odb $::env(UTILIZATION_ODB)

# Outline frozen at RTL freeze
# Cells of 836,945 um2 and macros of 637,759 um2 at 52% give a core of
# 1,683.5 um and a die of 2,393.5 um. The floorplan rounds the core edges
# onto the site and row grids, so the core can come out up to two sites
# narrower and a track plus a row shorter, never larger.
set frozen_die 2393.5
set frozen_core 1683.5
set track_pitch 0.42
set width_slack [expr {2 * $site_width}]
set height_slack [expr {$track_pitch + $row_height}]

if {![file exists $odb]} {
  puts "utilization: FAIL no database $odb"
  exit 1
}
puts "utilization: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {good text} {
  if {$good} {
    puts "utilization: ok   $text"
  } else {
    puts "utilization: FAIL $text"
    incr ::failures
  }
}

# Check the die
set die [$block getDieArea]
set die_x [expr {[$die dx] / $dbu}]
set die_y [expr {[$die dy] / $dbu}]
judge [expr {abs($die_x - $frozen_die) < 0.001 && abs($die_y - $frozen_die) < 0.001}] \
  [format "die %.3f x %.3f um, frozen %.1f um square" $die_x $die_y $frozen_die]

# Check the core and its place in the die
set core [$block getCoreArea]
set core_x [expr {[$core dx] / $dbu}]
set core_y [expr {[$core dy] / $dbu}]
judge [expr {$core_x <= $frozen_core + 0.001 && $core_x >= $frozen_core - $width_slack - 0.001}] \
  [format "core width %.3f um, frozen %.1f um less at most %.2f um of site rounding" $core_x $frozen_core $width_slack]
judge [expr {$core_y <= $frozen_core + 0.001 && $core_y >= $frozen_core - $height_slack - 0.001}] \
  [format "core height %.3f um, frozen %.1f um less at most %.2f um of track and row rounding" $core_y $frozen_core $height_slack]
set inset [expr {($frozen_die - $frozen_core) / 2}]
set west [expr {([$core xMin] - [$die xMin]) / $dbu}]
set south [expr {([$core yMin] - [$die yMin]) / $dbu}]
judge [expr {$west >= $inset - 0.001 && $west < $inset + $site_width}] \
  [format "core %.3f um in from the west die edge, frozen %.1f um plus under one site" $west $inset]
judge [expr {$south >= $inset - 0.001 && $south < $inset + $track_pitch}] \
  [format "core %.3f um in from the south die edge, frozen %.1f um plus under one track" $south $inset]

# Report the final utilization
set cell_area [std_cell_area]
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
    incr macros
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_x * $core_y)}]
puts [format "utilization: final core utilization %.1f%%, cells %.0f um2 and %d macros %.0f um2 in a %.2f x %.2f um core" \
  [expr {100 * $utilization}] $cell_area $macros $macro_area $core_x $core_y]

if {$failures} {
  puts "utilization: $failures outline checks failed"
  exit 1
}
puts "utilization: the die and core hold the frozen outline"
