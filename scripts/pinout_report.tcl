# Baguio-PC pinout table

set odb $::env(PINOUT_ODB)
set output $::env(PINOUT_RST)
set run $::env(PINOUT_RUN)
puts "pinout: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Find the nearest die edge of a box
proc nearest_edge {box} {
  set die $::die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge ""
  foreach {name distance} [list north [expr {[$die yMax] - $y}] east [expr {[$die xMax] - $x}] \
                               south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}]] {
    if {$edge eq "" || $distance < $nearest} {
      set edge $name
      set nearest $distance
    }
  }
  return $edge
}

# Collect pad cells and bond pads
set pads {}
set bonds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "bondpad_70x70"} {
    lappend bonds $inst
  } elseif {[$master getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    lappend pads $inst
  }
}
puts "pinout: [llength $pads] pad cells, [llength $bonds] bond pads"
if {[llength $pads] == 0 || [llength $pads] != [llength $bonds]} {
  error "pinout: [llength $pads] pad cells against [llength $bonds] bond pads"
}

# Check that the bond pad's TopMetal2 shape is centred in the cell
# The cell centre is then the opening centre in every orientation.
set bond_master [[lindex $bonds 0] getMaster]
set centred 0
foreach mterm [$bond_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box xMin] + [$box xMax] == [$bond_master getWidth] && [$box yMin] + [$box yMax] == [$bond_master getHeight]} {
        set centred 1
      }
    }
  }
}
if {!$centred} {
  error "pinout: bondpad_70x70 has no TopMetal2 pin shape centred in the cell"
}

# Pair each pad cell with the bond pad on its outer side
proc bond_of {pad} {
  set box [$pad getBBox]
  set found {}
  foreach bond $::bonds {
    set other [$bond getBBox]
    set overlap_x [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
    set overlap_y [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
    if {($overlap_x == 0 && $overlap_y > 0) || ($overlap_y == 0 && $overlap_x > 0)} {
      lappend found $bond
    }
  }
  if {[llength $found] != 1} {
    error "pinout: [$pad getName] touches [llength $found] bond pads, expected one"
  }
  return [lindex $found 0]
}

# Describe each pad
set rows {}
foreach pad $pads {
  set box [$pad getBBox]
  set edge [nearest_edge $box]
  set bond [bond_of $pad]
  set bond_box [$bond getBBox]
  set net [[$bond findITerm pad] getNet]
  if {$net eq "NULL"} {
    error "pinout: bond pad of [$pad getName] is on no net"
  }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} {
    error "pinout: net [$net getName] at [$pad getName] has [llength $ports] ports"
  }
  set port [lindex $ports 0]
  if {[$port getSigType] in {POWER GROUND}} {
    set direction supply
  } else {
    set direction [string tolower [$port getIoType]]
  }
  set along [expr {$edge in {north south} ? [$box xMin] : [$box yMin]}]
  set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
  set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
  lappend rows [list $edge $along [$port getName] $direction [[$pad getMaster] getName] [microns $x] [microns $y]]
}

# Number the pads along each edge
set table {}
set supplies [dict create]
foreach edge {north west east south} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along signal direction cell x y
    incr order
    lappend table [list [string totitle $edge] $order "``$signal``" $direction "``$cell``" $x $y]
    if {$direction eq "supply"} {
      dict lappend supplies "$signal $cell" $edge
    }
  }
  puts "pinout: $order pads on the $edge edge"
}

# Write a simple reStructuredText table
proc table_text {header rows} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq {}} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format %-*s $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set supply_rows {}
dict for {key edges} $supplies {
  lassign $key rail cell
  set counts {}
  foreach edge {north west east south} {
    lappend counts [llength [lsearch -all $edges $edge]]
  }
  lappend supply_rows [list "``$rail``" "``$cell``" {*}$counts [llength $edges]]
}
set supply_rows [lsort -index 0 $supply_rows]

# Write the document
set channel [open $output w]
puts $channel "Baguio-PC pinout
================

.. This file is generated by \"make pinout\" (scripts/pinout_report.tcl).
   Edit the floorplan, not this file.

This table is generated by ``make pinout`` from the final database of run
$run, on a die of [microns [$die dx]] x [microns [$die dy]] um. It lists all [llength $rows] pads.
The order counts from the west end on the north and south edges and from the
south end on the east and west edges. X and Y give the centre of the pad's
``bondpad_70x70`` cell, which is also the centre of its TopMetal2 opening, in
um from the lower-left corner of the die.

[table_text {Edge Order Signal Direction {Pad cell} {X (um)} {Y (um)}} $table]

Supply pads
-----------

Each supply pad connects to one of the four rails below. The core rails VDD
and VSS (1.2 V) feed the core grid, and IOVDD and IOVSS (3.3 V) feed the pad
drivers.

[table_text {Rail {Pad cell} North West East South Total} $supply_rows]"
close $channel
puts "pinout: wrote $output"
