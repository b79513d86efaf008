# Capture paths across the joined clock roots

set odb $::env(CAPTURE_ODB)
set corner $::env(CAPTURE_CORNER)
set parasitics $::env(CAPTURE_PARASITICS)
set sdc $::env(CAPTURE_SDC)
set check [expr {[string match slow* $corner] ? "max" : "min"}]

proc give_up {message} {
  puts "capture_paths: $::corner FAIL $message"
  exit 1
}

# Read the corner
set liberty_files {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $liberty_files $corner]} {
  give_up "unknown corner, expected one of [dict keys $liberty_files]"
}
lassign [dict get $liberty_files $corner] cells pads macros
read_liberty $::env(PLATFORM_DIR)/lib/$cells.lib
read_liberty $::env(PLATFORM_DIR)/lib/$pads.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$macros.lib
foreach file [list $odb $sdc [file join $parasitics $corner.spef]] {
  if {![file exists $file]} {
    give_up "no file $file"
  }
}
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set spef [file join $parasitics $corner.spef]
set channel [open $spef]
set divider /
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line match divider]} {
    break
  }
}
close $channel
puts "capture_paths: $corner reading $spef"
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Sort the registers by clock root
# The ADC and ring registers are those behind their clock muxes. Test mode
# puts both muxes on core_clk.
set block [ord::get_db_block]
proc registers_behind {net} {
  set found {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)_} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[$master isSequential]} {
          dict set found [string map {\\ {}} [$inst getName]] 1
        }
      }
    }
    set front $next
  }
  return $found
}
set roots {}
foreach {root mux} {adc u_core.u_adc_clk_mux.u_mux ring u_core.u_ring_clk_mux.u_mux} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    give_up "no clock mux $mux"
  }
  dict set roots $root [registers_behind [[$inst findITerm X] getNet]]
  puts "capture_paths: $corner [dict size [dict get $roots $root]] registers behind $mux"
}
set core {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    continue
  }
  if {![dict exists [dict get $roots adc] $name] && ![dict exists [dict get $roots ring] $name]} {
    dict set core $name 1
  }
}
dict set roots core $core
puts "capture_paths: $corner [dict size $core] registers on the core_clk tree"

# Follow scan_en to its loads
# Capture is timed by the shift mode only if scan_en reaches nothing but the
# scan enables of the flops.
set pad [$block findInst u_pad_scan_en]
if {$pad eq "NULL"} {
  give_up "no pad u_pad_scan_en"
}
set front [list [[$pad findITerm p2c] getNet]]
set enables 0
set others {}
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        lappend next [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCE"} {
        incr enables
      } elseif {![string match sg13g2_antenna* $master]} {
        lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set front $next
}
if {[llength $others] > 0} {
  give_up "scan_en also reaches [llength $others] other pins: [lrange $others 0 9]"
}
puts "capture_paths: $corner scan_en reaches $enables scan flop SCE pins and no other pin"

# Report the worst path into a D pin for each pair of roots
set failures 0
set reported 0
foreach {from to} {adc core core adc ring core core ring} {
  set from_pins {}
  foreach name [dict keys [dict get $roots $from]] {
    lappend from_pins [get_pins $name/CLK]
  }
  set to_pins {}
  foreach name [dict keys [dict get $roots $to]] {
    set pin [get_pins -quiet $name/D]
    if {[llength $pin] > 0} {
      lappend to_pins $pin
    }
  }
  set path [lindex [find_timing_paths -from $from_pins -to $to_pins -path_delay $check -sort_by_slack] 0]
  if {$path eq ""} {
    puts "capture_paths: $corner no $check path from $from to $to registers"
    continue
  }
  incr reported
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts [format "capture_paths: %s %s %s to %s slack %.3f ns, %s -> %s" $corner \
    [expr {$check eq "max" ? "setup" : "hold"}] $from $to $slack $start $end]
  report_checks -from [get_pins $start] -to [get_pins $end] -path_delay $check -digits 3
  if {$slack < 0} {
    incr failures
    puts "capture_paths: $corner FAIL negative slack from $from to $to"
  }
}
if {$reported == 0} {
  give_up "no path between the clock roots"
}
if {$failures > 0} {
  exit 1
}
