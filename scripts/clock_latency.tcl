# Core clock insertion delay and skew

set odb $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set parasitics $::env(CLOCK_PARASITICS)
set sdc_files $::env(SDC_FUNC)
set clock_name core_clk
set latency_limit 3.5
set skew_limit 0.6
set skew_goal 0.45
set failures 0

proc fail {message} {
  incr ::failures
  puts "clock_latency: $::corner FAIL $message"
}

proc pass {message} {
  puts "clock_latency: $::corner ok   $message"
}

proc give_up {message} {
  puts "clock_latency: $::corner FAIL $message"
  exit 1
}

# Read the corner's Liberty
set liberty_files {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $liberty_files $corner]} {
  give_up "unknown corner, expected one of [dict keys $liberty_files]"
}
lassign [dict get $liberty_files $corner] cells pads macros
puts "clock_latency: $corner reading Liberty"
read_liberty $::env(PLATFORM_DIR)/lib/$cells.lib
read_liberty $::env(PLATFORM_DIR)/lib/$pads.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$macros.lib

# Load the database and the functional constraints
if {![file exists $odb]} {
  give_up "no database $odb"
}
puts "clock_latency: $corner reading $odb"
read_db $odb

# Open the spare gates
# Their enables are tied low, and the timer carries the tie cell's constant
# through the gate, so the spare flops would have no clock. The GATE pins are
# taken off their tie nets in this session only.
set spare_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_gate [$inst getName]]} {
    set pin [$inst findITerm GATE]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      give_up "spare gate [$inst getName] has no net on GATE"
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $pin disconnect
    incr spare_gates
  }
}
puts "clock_latency: $corner $spare_gates spare gates opened for timing"
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Annotate the parasitics
# Placement estimates serve only while there is no extracted layout. The
# figures are then marked as estimates and the run still fails.
if {$parasitics eq "placement"} {
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
  estimate_parasitics -placement
  set basis "placement estimate"
} else {
  set spef [file join $parasitics $corner.spef]
  if {![file exists $spef]} {
    give_up "no extracted parasitics $spef"
  }

  # Take the hierarchy divider from the SPEF header, since a flat layout
  # with slashes in its names is written with another divider.
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line match divider]} {
      break
    }
  }
  close $channel
  puts "clock_latency: $corner reading $spef"
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set basis "extracted parasitics"
}

# Find the registers behind the clock gates
# Walk each gate's output net through the buffers and inverters of the tree.
# The database escapes the brackets of bus bits, which the timer does not.
set block [ord::get_db_block]
set gated {}
set spare {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set behind [expr {[string match spare_*_gate [$inst getName]] ? "spare" : "gated"}]
  set front [list [[$inst findITerm GCLK] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set sink [$iterm getInst]
        if {[string match sg13g2_slgcp_* [[$sink getMaster] getName]]} {
          continue
        }
        if {[regexp {^sg13g2_(buf|inv)_} [[$sink getMaster] getName]]} {
          set output [[$sink findITerm [expr {[string match *inv* [[$sink getMaster] getName]] ? "Y" : "X"}]] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          dict set $behind [string map {\\ {}} [$sink getName]]/[[$iterm getMTerm] getName] 1
        }
      }
    }
    set front $next
  }
}
puts "clock_latency: $corner $gates clock gates with [dict size $gated] pins behind them, [dict size $spare] behind spare gates"

# Collect the clock pins of the core clock
# Clock muxes hand some registers over to adc_clk or ring_clk in this mode,
# so only pins that the core clock alone reaches are kept. A_BIST_CLK shares
# the net of A_CLK, so each macro counts once.
set clock [get_clocks $clock_name]
if {[llength $clock] != 1} {
  give_up "the constraints define no clock $clock_name"
}
set fall_time [expr {[get_property $clock period] / 2.0}]
set falling {}
foreach pin [all_registers -clock $clock_name -fall_clock $clock_name -clock_pins] {
  dict set falling [get_full_name $pin] 1
}
set candidates {}
foreach pin [all_registers -clock_pins] {
  if {![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    lappend candidates $pin
  }
}
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
foreach macro $macros {
  lappend candidates [get_pins -of_objects $macro -filter "name == A_CLK"]
}
set kinds {ungated gated spare macro}
foreach kind $kinds {
  set sinks($kind) {}
}
foreach pin $candidates {
  if {[get_name [get_property $pin clocks]] ne $clock_name} {
    continue
  }
  set name [get_full_name $pin]
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    lappend sinks(macro) $pin
  } elseif {[dict exists $gated $name]} {
    lappend sinks(gated) $pin
  } elseif {[dict exists $spare $name]} {
    lappend sinks(spare) $pin
  } else {
    lappend sinks(ungated) $pin
  }
}
puts [format "clock_latency: %s clock pins on %s: %d ungated, %d gated, %d spare, %d SRAM, %s" $corner $clock_name \
  [llength $sinks(ungated)] [llength $sinks(gated)] [llength $sinks(spare)] [llength $sinks(macro)] $basis]
if {[llength $sinks(spare)] != [dict size $spare]} {
  fail "[llength $sinks(spare)] of [dict size $spare] spare flop clock pins are clocked by $clock_name"
}
if {[llength $sinks(gated)] == 0 && $gates > 0} {
  fail "no register behind the $gates clock gates is clocked by $clock_name"
}
if {[llength $sinks(macro)] != [llength $macros]} {
  fail "[llength $sinks(macro)] of [llength $macros] SRAM clock pins are clocked by $clock_name"
}
if {[llength $sinks(ungated)] == 0} {
  give_up "no register is clocked by $clock_name"
}

# Measure each sink at its active edge
# Arrivals count from the core_clk port, so the pad is included. The active
# edge arrives first at a rising-edge sink. At a falling-edge sink it is the
# later transition, measured from the falling edge, since every latency is
# under half a period.
proc edge_arrival {pin side} {
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  if {[dict exists $::falling [get_full_name $pin]]} {
    return [expr {max($rise, $fall) - $::fall_time}]
  }
  return [expr {min($rise, $fall)}]
}

set missing 0
set late_max -1.0
set late_min 1e9
set early_max -1.0
set early_min 1e9
foreach kind $kinds {
  set kind_late_max -1.0
  set kind_late_min 1e9
  foreach pin $sinks($kind) {
    set name [get_full_name $pin]
    set late [edge_arrival $pin max]
    set early [edge_arrival $pin min]
    if {$late eq "" || $early eq ""} {
      incr missing
      continue
    }
    if {$late > $late_max} {
      set late_max $late
      set latest $name
    }
    if {$late < $late_min} {
      set late_min $late
      set first $name
    }
    set early_min [expr {min($early_min, $early)}]
    set early_max [expr {max($early_max, $early)}]
    set kind_late_max [expr {max($kind_late_max, $late)}]
    set kind_late_min [expr {min($kind_late_min, $late)}]
  }
  if {[llength $sinks($kind)] > 0} {
    puts [format "clock_latency: %s %-7s %4d pins, late arrivals %.3f to %.3f ns" $corner $kind \
      [llength $sinks($kind)] $kind_late_min $kind_late_max]
  }
}
if {$missing > 0} {
  fail "$missing clock pins have no arrival of $clock_name"
}

# Judge insertion delay and skew
# Skew is the spread of arrivals under one derate, the late or the early one,
# whichever is wider. Taking a late arrival less an early one would count the
# 5% derates as skew, which the timing checks already carry.
set text [format "insertion delay %.3f ns at %s, limit %.1f ns" $late_max $latest $latency_limit]
if {$late_max > $latency_limit} {
  fail $text
} else {
  pass $text
}
set skew [expr {max($late_max - $late_min, $early_max - $early_min)}]
set text [format "skew %.3f ns, late arrivals %.3f to %.3f ns, early %.3f to %.3f ns, first at %s, limit %.1f ns" \
  $skew $late_min $late_max $early_min $early_max $first $skew_limit]
if {$skew > $skew_limit} {
  fail $text
} else {
  pass $text
}
puts [format "clock_latency: %s skew goal of release 1.3 %.2f ns %s" $corner $skew_goal \
  [expr {$skew <= $skew_goal ? "met" : "missed"}]]

# Check clock-path slew where the constraints limit it
set slew_limit ""
foreach sdc $sdc_files {
  set channel [open $sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      regexp {\s([0-9.]+)(\s|$)} $line match slew_limit
    }
  }
  close $channel
}
if {$slew_limit eq ""} {
  puts "clock_latency: $corner the constraints set no clock-path slew limit"
} else {
  # Leave out the outside pins of the clock pads, which carry the board's
  # slew and not the tree's.
  set tree_pins {}
  foreach pin [get_pins -of_objects [get_cells *]] {
    if {[get_name $pin] eq "pad" && [string match sg13g2_IOPad* [get_property [$pin instance] ref_name]]} {
      continue
    }
    if {[llength [get_property $pin clocks]] > 0} {
      lappend tree_pins $pin
    }
  }
  set worst 0.0
  set worst_pin none
  set over 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    if {$slew > $slew_limit} {
      incr over
      if {$over <= 10} {
        puts [format "clock_latency: %s slew %.3f ns at %s" $corner $slew [get_full_name $pin]]
      }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set text [format "clock slew at most %.3f ns at %s over %d clock pins, limit %s ns" $worst $worst_pin [llength $tree_pins] $slew_limit]
  if {$over > 0} {
    fail "$over pins over the limit, $text"
  } else {
    pass $text
  }
}

if {$parasitics eq "placement"} {
  fail "figures are placement estimates, not extracted"
}
if {$failures > 0} {
  puts "clock_latency: $corner $failures checks failed"
  exit 1
}
puts "clock_latency: $corner all checks passed"
