# Database fingerprint

# Run inside a catch
# A Tcl error would otherwise end the run without a FAIL line.
if {![info exists fingerprint_running]} {
  set fingerprint_running 1
  if {[catch {source [info script]} message]} {
    puts "db_fingerprint: FAIL script error: $message"
    exit 1
  }
  exit 0
}

proc say {text} {
  puts "db_fingerprint: $text"
  flush stdout
}

proc stop {text} {
  say "FAIL $text"
  exit 1
}

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set odb [setting FINGERPRINT_ODB]
set output [setting FINGERPRINT_OUT]
set reference [setting FINGERPRINT_REFERENCE]
set detail [setting FINGERPRINT_DETAIL]
set damage_out [setting FINGERPRINT_DAMAGE_OUT]
if {$odb eq ""} {
  stop "no FINGERPRINT_ODB given"
}
if {$output eq "" && $damage_out eq ""} {
  stop "no FINGERPRINT_OUT given"
}
if {![file exists $odb]} {
  stop "no file $odb"
}
if {$reference ne "" && ![file exists $reference]} {
  stop "no file $reference"
}
if {[auto_execok sha256sum] eq ""} {
  stop "no sha256sum on the PATH"
}

set start [clock milliseconds]
say "reading $odb"
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb holds no block"
}
set tech [ord::get_db_tech]

# Name the wire opcodes
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

# Damage a copy for the failure test
# One placed standard cell moves east by one site, and one single-segment
# path of a routed net moves across its direction by one track pitch. The
# path is rewritten through the wire encoder, with every other path of the
# net copied as it was.
if {$damage_out ne ""} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved ""
  foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]
        && ![string match sg13g2_fill* [$master getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      set moved $inst
      break
    }
  }
  if {$moved eq ""} {
    stop "no placed standard cell to move"
  }
  lassign [$moved getLocation] x y
  $moved setLocation [expr {$x + $site_width}] $y
  say "damage: moved [$moved getName] ([[$moved getMaster] getName]) from ($x, $y) to ([expr {$x + $site_width}], $y)"

  # Read a wire as a list of operations
  # A net with junctions, shorts, virtual wires, rules or point extensions is
  # passed over.
  proc decode {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set operations {}
    while {1} {
      set name [dict get $::opcodes [$decoder next]]
      switch $name {
        END_DECODE {
          return $operations
        }
        PATH {
          lappend operations [list path [$decoder getLayer] [$decoder getWireType]]
        }
        POINT {
          lappend operations [list point {*}[$decoder getPoint]]
        }
        TECH_VIA {
          lappend operations [list tech_via [$decoder getTechVia]]
        }
        VIA {
          lappend operations [list via [$decoder getVia]]
        }
        RECT {
          set index [$decoder getJunctionId]
          lappend operations [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
        }
        ITERM {
          lappend operations [list iterm [$decoder getITerm]]
        }
        BTERM {
          lappend operations [list bterm [$decoder getBTerm]]
        }
        default {
          return ""
        }
      }
    }
  }

  # Find a single-segment path
  set shifted ""
  foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set operations [decode $wire]
    for {set index 0} {$index + 2 < [llength $operations]} {incr index} {
      lassign [lrange $operations $index [expr {$index + 3}]] path first second after
      if {[lindex $path 0] eq "path" && [lindex $first 0] eq "point" && [lindex $second 0] eq "point"
          && ($after eq "" || [lindex $after 0] eq "path")} {
        set shifted $net
        break
      }
    }
    if {$shifted ne ""} {
      break
    }
  }
  if {$shifted eq ""} {
    stop "no routed net with a single-segment path to shift"
  }

  # Move the segment by one pitch
  set layer [lindex $path 1]
  lassign $first first_op x0 y0
  lassign $second second_op x1 y1
  if {$y0 == $y1} {
    set dx 0
    set dy [$layer getPitchY]
  } else {
    set dx [$layer getPitchX]
    set dy 0
  }
  set first [list point [expr {$x0 + $dx}] [expr {$y0 + $dy}]]
  set second [list point [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
  set operations [lreplace $operations [expr {$index + 1}] [expr {$index + 2}] $first $second]

  # Write the wire again
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach operation $operations {
    set arguments [lrange $operation 1 end]
    switch [lindex $operation 0] {
      path {
        $encoder newPath {*}$arguments
      }
      point {
        $encoder addPoint {*}$arguments
      }
      tech_via {
        $encoder addTechVia {*}$arguments
      }
      via {
        $encoder addVia {*}$arguments
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        $encoder addITerm {*}$arguments
      }
      bterm {
        $encoder addBTerm {*}$arguments
      }
    }
  }
  $encoder end
  say "damage: shifted the [$layer getName] segment ($x0, $y0) to ($x1, $y1) of net [$shifted getName] by ($dx, $dy)"
  write_db $damage_out
  say "wrote $damage_out"
  exit 0
}

# Sort a list and hash it
proc digest {lines} {
  if {[llength $lines] == 0} {
    return [lindex [exec sha256sum << ""] 0]
  }
  return [lindex [exec sha256sum << "[join [lsort $lines] \n]\n"] 0]
}

# Keep the sorted lines of each item for a later diff
proc keep {item lines} {
  if {$::detail eq ""} {
    return
  }
  file mkdir $::detail
  set channel [open [file join $::detail [string map {" " _} $item].txt] w]
  foreach line [lsort $lines] {
    puts $channel $line
  }
  close $channel
}

set items {}
proc record {item counts lines} {
  dict set ::items $item [list $counts [digest $lines]]
  keep $item $lines
  say "$item: $counts"
}

# Outline
set die [$block getDieArea]
record outline "1 die" [list "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] dbu [$block getDbUnitsPerMicron]"]

# Instances with master, place, orientation and status
set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
record instances "[llength $lines] instances" $lines

# Connectivity
set lines {}
set pins 0
foreach net [$block getNets] {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms "port:[$bterm getName]"
  }
  incr pins [llength $terms]
  lappend lines "[$net getName] [$net getSigType] [lsort $terms]"
}
record connectivity "[llength $lines] nets, $pins pins" $lines

# Ports and their pin shapes
set lines {}
foreach bterm [$block getBTerms] {
  set pin_boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]"
    }
  }
  set net [$bterm getNet]
  lappend lines "[$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}] [lsort $pin_boxes]"
}
record ports "[llength $lines] ports" $lines

# Collect the shapes of every layer
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend layers [$layer getName]
    set shapes([$layer getName]) {}
    foreach kind {wire via special fill} {
      set count([$layer getName],$kind) 0
    }
  }
}
if {[llength $layers] == 0} {
  stop "no routing or cut layer in the technology"
}
proc add {layer kind text} {
  set name [$layer getName]
  if {![info exists ::shapes($name)]} {
    stop "shape on layer $name, which is neither a routing nor a cut layer: $text"
  }
  lappend ::shapes($name) $text
  incr ::count($name,$kind)
}

# Spread a via over its layers
proc add_via {net kind via x y} {
  foreach box [$via getBoxes] {
    add [$box getTechLayer] $kind "$net $kind [$via getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}]\
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
  }
}

# Decode the signal wires into shapes
# A path starts at its first point or at a junction, a via moves it to the
# via's other layer, and a rectangle is a patch around the last point. A
# segment reaches half its width past each end unless the point carries an
# extension of its own. A virtual wire has no shape.
proc add_wire {name wire} {
  set decoder $::decoder
  $decoder begin $wire
  set junctions {}
  set layer ""
  set last ""
  set virtual 0
  while {1} {
    set operation [dict get $::opcodes [$decoder next]]
    switch $operation {
      END_DECODE {
        return
      }
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set virtual [expr {$operation eq "VWIRE"}]
        set last ""
        if {$operation ne "PATH"} {
          set junction [$decoder getJunctionValue]
          if {![dict exists $junctions $junction]} {
            stop "$name: path from junction $junction, which the wire has not reached"
          }
          set last [lrange [dict get $junctions $junction] 0 1]
          lappend last $half
        }
      }
      RULE {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      }
      POINT - POINT_EXT {
        if {$operation eq "POINT"} {
          lassign [$decoder getPoint] x y
          set extension $half
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {$last ne "" && !$virtual && $last ne [list $x $y $extension]} {
          lassign $last x0 y0 extension0
          if {$x0 == $x} {
            set box [list [expr {$x - $half}] [expr {min($y0 - $extension0, $y - $extension)}] \
              [expr {$x + $half}] [expr {max($y0 + $extension0, $y + $extension)}]]
          } elseif {$y0 == $y} {
            set box [list [expr {min($x0 - $extension0, $x - $extension)}] [expr {$y - $half}] \
              [expr {max($x0 + $extension0, $x + $extension)}] [expr {$y + $half}]]
          } else {
            stop "$name: diagonal segment ($x0, $y0) to ($x, $y) on [$layer getName]"
          }
          add $layer wire "$name wire [join $box " "]"
        }
        set last [list $x $y $extension]
        dict set junctions [$decoder getJunctionId] [list $x $y]
      }
      VIA - TECH_VIA {
        set via [expr {$operation eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        if {$last eq ""} {
          stop "$name: via [$via getName] before any point"
        }
        lassign $last x y
        if {!$virtual} {
          add_via $name via $via $x $y
        }
        set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set half [expr {[$layer getWidth] / 2}]
        set last [list $x $y $half]
        dict set junctions [$decoder getJunctionId] [list $x $y]
      }
      RECT {
        if {$last eq ""} {
          stop "$name: patch before any point"
        }
        lassign $last x y

        # Read the patch from the wire data
        # The decoder returns the patch only through reference arguments,
        # which Tcl cannot pass, so the four offsets are read at the opcode.
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] left bottom right top
        if {$left >= $right || $bottom >= $top} {
          stop "$name: cannot read the patch at $index of the wire ($left $bottom $right $top)"
        }
        add $layer wire "$name wire [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]"
      }
    }
  }
}

say "decoding wires"
set decoder [odb::new_dbWireDecoder]
set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    add_wire [$net getName] $wire
    incr wired
  }
}
say "decoded the wires of $wired nets"

# Add the special wires
set special_nets 0
foreach net [$block getNets] {
  set swires [$net getSWires]
  if {[llength $swires] == 0} {
    continue
  }
  incr special_nets
  set name [$net getName]
  foreach swire $swires {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        add_via $name special $via {*}[$sbox getViaXY]
      } else {
        add [$sbox getTechLayer] special "$name special [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      }
    }
  }
}
say "collected the special wires of $special_nets nets"

# Add the fill
foreach fill [$block getFills] {
  set rect [$fill getRect]
  add [$fill getTechLayer] fill "fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}
foreach name $layers {
  record $name "$count($name,wire) wire, $count($name,via) via, $count($name,special) special, $count($name,fill) fill shapes" \
    $shapes($name)
  unset shapes($name)
}

# Write the fingerprint
if {$output ne ""} {
  file mkdir [file dirname $output]
  set channel [open $output w]
  puts $channel "# Generated by scripts/db_fingerprint.tcl with OpenROAD [ord::openroad_version] from [file tail $odb] (block [$block getName]), do not edit"
  puts $channel [join {item counts sha256} \t]
  dict for {item entry} $items {
    puts $channel [join [list $item {*}$entry] \t]
  }
  close $channel
  say "wrote $output with [dict size $items] items in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
}
if {$reference eq ""} {
  exit 0
}

# Read the reference
set expected {}
set channel [open $reference r]
set line_number 0
set header_seen 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {!$header_seen} {
    if {$line ne [join {item counts sha256} \t]} {
      close $channel
      stop "$reference:$line_number: unexpected header '$line'"
    }
    set header_seen 1
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 3 || ![regexp {^[0-9a-f]{64}$} [lindex $fields 2]] || [dict exists $expected [lindex $fields 0]]} {
    close $channel
    stop "$reference:$line_number: cannot read '$line'"
  }
  dict set expected [lindex $fields 0] [lrange $fields 1 2]
}
close $channel
if {[dict size $expected] == 0} {
  stop "$reference holds no items"
}

# Compare item by item
set differing {}
dict for {item entry} $expected {
  if {![dict exists $items $item]} {
    say "differs $item: reference [join $entry " "], missing from $odb"
    lappend differing $item
  } elseif {[dict get $items $item] ne $entry} {
    say "differs $item: reference [join $entry " "], database [join [dict get $items $item] " "]"
    lappend differing $item
  }
}
dict for {item entry} $items {
  if {![dict exists $expected $item]} {
    say "differs $item: missing from the reference, database [join $entry " "]"
    lappend differing $item
  }
}
if {[llength $differing] > 0} {
  stop "[llength $differing] of [dict size $expected] items differ from $reference: [join $differing ", "]"
}
say "PASS $odb matches $reference in all [dict size $expected] items"
