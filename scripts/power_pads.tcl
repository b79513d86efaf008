# Supply and output pads with their bond pads

set odb $::env(PADS_ODB)
set output $::env(PADS_FILE)

puts "power_pads: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the pad cell beside each bond pad
# The flow names a bond pad IO_BOND_ followed by the name of its pad cell.
set channel [open $output w]
puts $channel [join {net pad master x0 y0 x1 y1} \t]
set supply 0
set outputs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match bondpad* [[$inst getMaster] getName]]} {
    continue
  }
  set pad [$block findInst [string range $name [string length IO_BOND_] end]]
  if {![string match IO_BOND_* $name] || $pad eq "NULL"} {
    puts "power_pads: FAIL bond pad $name has no pad cell of its name"
    exit 1
  }
  set master [[$pad getMaster] getName]
  set iterm [lindex [$inst getITerms] 0]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    puts "power_pads: FAIL bond pad $name is not connected"
    exit 1
  }

  # Keep supply pads and output pads
  if {[$net getSigType] in {POWER GROUND}} {
    incr supply
  } elseif {[string match sg13g2_IOPad*Out* $master]} {
    incr outputs
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $channel [join [list [$net getName] [$pad getName] $master \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] \t]
}
close $channel
puts "power_pads: $supply supply pads and $outputs output pads in $output"
