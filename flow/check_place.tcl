# Baguio-PC checks after global placement

source $::env(FLOW_DIR)/common.tcl

set odb $::env(BUILD_DIR)/4_global_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
}
puts "check_place: $odb"
read_libraries
read_db $odb
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "check_place: FAIL $message"
}

# Read the constraints and catch every warning
# A name that matches nothing only warns in OpenSTA.
sta::redirect_string_begin
read_constraints
set messages [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {WARNING|ERROR}]
set_layers
if {[llength $messages] > 0} {
  puts [join $messages \n]
  fail "the constraints gave [llength $messages] warnings"
}

# Check for unconstrained endpoints, unclocked registers and loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set messages [string trim [sta::redirect_string_end]]

# Drop forwarded clock ports, which carry a generated clock and no data
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $clock is_generated] && [llength [get_ports -quiet [get_full_name $source]]]} {
      lappend forwarded [get_full_name $source]
    }
  }
}
# Drop the spare flops, which get their clock in the clock-tree stage
set kept {}
set spare_pins 0
foreach line [split $messages \n] {
  if {[string trim $line] in $forwarded} {
    puts "check_place: forwarded clock port [string trim $line] is not a data endpoint"
    continue
  }
  if {[regexp {^\s*spare_[0-9]+_[0-9]+_ff_[0-9]+/CLK$} $line]} {
    incr spare_pins
    continue
  }
  lappend kept $line
}
if {$spare_pins > 0} {
  puts "check_place: $spare_pins spare flop clock pins wait for the clock tree"
  set index [lsearch -regexp $kept "There are $spare_pins unclocked register/latch pins"]
  if {$index >= 0} {
    set kept [lreplace $kept $index $index]
  }
}
if {[llength $kept] == 1 && [string match "*unconstrained endpoint*" [lindex $kept 0]]} {
  set kept {}
}
set messages [string trim [join $kept \n]]
if {$messages ne ""} {
  set lines [split $messages \n]
  puts [join [lrange $lines 0 40] \n]
  if {[llength $lines] > 41} {
    puts "... [expr {[llength $lines] - 41}] more lines"
  }
  fail "check_setup reports unconstrained or unclocked timing"
}

# Check the macros
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [expr {round($manufacturing_grid * $dbu)}]
set site_x [expr {round($site_width * $dbu)}]
set row_y [expr {round($row_height * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_x || ([$box yMin] - [$core yMin]) % $row_y} {
    fail "macro $name is off the site and row grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check_place: [llength $boxes] macros checked"

# Check that every supply pin has a supply net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "check_place: [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
      }
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins are not on a supply net"
}

# Check the pinout
# Pin edges and supply pads are inherited from the previous board. A pad's
# edge is the die edge nearest to its centre.
set pin_edges {
  core_clk north
  core_rst_n north
  adc_clk west
  adc_data* west
  dsp_clk east
  dsp_valid east
  dsp_data* east
  ring_clk south
  ring_sdi south
  ring_sdo south
  ring_load south
  ring_rst_n south
  trig south
  test_mode south
  scan_en south
  scan_in* south
  scan_out* south
}
set supply_edges {
  sg13g2_IOPadVdd   {north 3 west 1 east 1 south 1}
  sg13g2_IOPadVss   {north 3 west 1 east 1 south 1}
  sg13g2_IOPadIOVdd {north 2 west 1 east 0 south 1}
  sg13g2_IOPadIOVss {north 2 west 1 east 0 south 1}
}
set pad_count 71
set signal_count 51

# Find the die edge nearest to a pad
proc pad_edge {inst} {
  set box [$inst getBBox]
  set die [$::block getDieArea]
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

set pinout_failures [llength $failures]
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD}} {
    lappend pads $inst
  }
}
if {[llength $pads] != $pad_count} {
  fail "[llength $pads] pads, the specification has $pad_count"
}

# Find each signal port's pad by its net
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  set port [$bterm getName]
  set planned ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $port]} {
      set planned $edge
      break
    }
  }
  if {$planned eq ""} {
    fail "port $port has no edge in the specification"
    continue
  }
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[lsearch -exact $pads [$iterm getInst]] >= 0} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    fail "port $port reaches [llength $found] pads, expected one"
    continue
  }
  set pad [lindex $found 0]
  set pad_of($port) $pad
  set edge [pad_edge $pad]
  if {$edge ne $planned} {
    fail "port $port is on the $edge edge, the specification puts it on the $planned edge ([$pad getName])"
  }
}
if {$signals != $signal_count} {
  fail "$signals signal ports, the specification has $signal_count"
}

# Check that core_clk is the first pad from the north-west corner
set north {}
foreach pad $pads {
  if {[pad_edge $pad] eq "north"} {
    lappend north [list $pad [[$pad getBBox] xMin]]
  }
}
set first [lindex [lsort -integer -index 1 $north] 0 0]
if {![info exists pad_of(core_clk)] || $first ne $pad_of(core_clk)} {
  fail "the first pad from the north-west corner is [expr {$first eq "" ? "missing" : [$first getName]}], not core_clk"
}

# Count the supply pads on each edge
foreach {master planned} $supply_edges {
  set counts {north 0 west 0 east 0 south 0}
  foreach pad $pads {
    if {[[$pad getMaster] getName] eq $master} {
      dict incr counts [pad_edge $pad]
    }
  }
  foreach edge {north west east south} {
    if {[dict get $counts $edge] != [dict get $planned $edge]} {
      fail "[dict get $counts $edge] $master on the $edge edge, the specification has [dict get $planned $edge]"
    }
  }
}
if {[llength $failures] == $pinout_failures} {
  puts "check_place: ok   pinout of [llength $pads] pads, $signals signal ports on their edges, core_clk first on the north edge, supply pads per edge"
}

# Check the grid on a legalized copy
# Cells from global placement overlap and miss the rails, so they are
# legalized in this session only, and the database stays as it was.
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(BUILD_DIR)/reports/check_place_$net.rpt} message]} {
    fail "supply net $net is not connected: $message"
  }
}

if {[llength $failures] > 0} {
  puts "check_place: [llength $failures] checks failed"
  exit 1
}
puts "check_place: all checks passed"
