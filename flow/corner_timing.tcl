# Timing at one corner

set corner $::env(CORNER)
set mode $::env(MODE)
set odb $::env(ODB)
set spef $::env(SPEF)
set sdc_files $::env(SDC)
set report $::env(REPORT)

proc give_up {message} {
  puts "corner_timing: $::corner $::mode FAIL $message"
  exit 1
}

# Run one section of the report, and stop on any error in it
proc section {title body} {
  puts "corner_timing: $::corner $::mode $title"
  set channel [open $::report a]
  puts $channel "\n$title\n[string repeat - [string length $title]]"
  close $channel
  if {[catch {uplevel 1 $body} message]} {
    puts $::errorInfo
    give_up "$title: $message"
  }
}

proc write_line {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

# Read only this corner's Liberty
# With several corners in one session a generated clock's latency mixes
# them, which moves the display port by about 4 ns.
set liberty_files {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $liberty_files $corner]} {
  give_up "unknown corner, expected one of [dict keys $liberty_files]"
}
foreach file [list $odb $spef {*}$sdc_files] {
  if {![file exists $file]} {
    give_up "no file $file"
  }
}
lassign [dict get $liberty_files $corner] cells pads macros
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_io_$pads.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$macros.lib

puts "corner_timing: $corner $mode reading $odb"
read_db $odb

# Read the constraints with the clocks propagated
set ::clock_tree_built 1
foreach sdc $sdc_files {
  puts "corner_timing: $corner $mode reading $sdc"
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Annotate the corner's parasitics
# Take the hierarchy divider from the SPEF header, which need not use the
# timer's.
set channel [open $spef]
set divider /
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line match divider]} {
    break
  }
}
close $channel
puts "corner_timing: $corner $mode reading $spef"
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set channel [open $report w]
puts $channel "Timing of $mode mode at the $corner corner"
puts $channel "Database $odb"
puts $channel "Parasitics $spef"
puts $channel "Constraints $sdc_files"
close $channel

# Check that the SPEF annotates the routed nets
# The outside nets of the pads have no wires, and the tree's dummy loads
# drive no net, so neither counts.
section "Parasitic annotation" {
  set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text match unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text match partial]} {
    error "no counts in report_parasitic_annotation"
  }
  set missing {}
  foreach line [split $text \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name] || [llength [get_ports -quiet $name]] > 0} {
      continue
    }
    set pin [get_pins $name]
    if {[string match sg13g2_IOPad* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    lappend missing $name
  }
  write_line "$unannotated unannotated and $partial partially annotated drivers, [llength $missing] of them on loaded nets inside the pad ring"
  if {[llength $missing] > 0 || $partial > 0} {
    error "[llength $missing] drivers without and $partial with partial parasitics from $spef [lindex $missing 0]"
  }
}

# Report the worst slack of each path group
section "Worst slack per path group" {
  set worst(max) ""
  set worst(min) ""
  write_line [format "%-24s %12s %12s" Group "Setup (ns)" "Hold (ns)"]
  sta::worst_slack_cmd max
  set groups [sta::path_group_names]
  if {[llength $groups] == 0} {
    error "no path groups"
  }
  foreach group $groups {
    if {$group eq "unconstrained"} {
      continue
    }
    set row [format "%-24s" $group]
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1] 0]
      if {$path eq ""} {
        append row [format " %12s" none]
        continue
      }
      set slack [get_property $path slack]
      append row [format " %12.3f" $slack]
      if {$worst($side) eq "" || $slack < $worst($side)} {
        set worst($side) $slack
      }
    }
    write_line $row
  }
  if {$worst(max) eq "" || $worst(min) eq ""} {
    error "no setup or no hold path"
  }
}

# Report the display port at its pins
section "Display port" {
  set outputs [get_ports {dsp_data[*] dsp_valid}]
  write_line [format "%-14s %12s %12s" Port "Setup (ns)" "Hold (ns)"]
  set dsp(max) ""
  set dsp(min) ""
  set failing(max) 0
  set failing(min) 0
  foreach port $outputs {
    set row [format "%-14s" [get_full_name $port]]
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -to $port -group_path_count 1] 0]
      if {$path eq ""} {
        error "no [expr {$side eq "max" ? "setup" : "hold"}] path to [get_full_name $port]"
      }
      set slack [get_property $path slack]
      append row [format " %12.3f" $slack]
      if {$slack < 0} {
        incr failing($side)
      }
      if {$dsp($side) eq "" || $slack < $dsp($side)} {
        set dsp($side) $slack
      }
    }
    write_line $row
  }
  write_line [format "Worst setup %.3f ns with %d failing, worst hold %.3f ns with %d failing, of %d outputs" \
    $dsp(max) $failing(max) $dsp(min) $failing(min) [llength $outputs]]
}

# Report the ADC capture registers against the adc_clk tree
# Arrivals are the late ones at each register's active edge, counted from
# that edge at pad adc_clk.
section "ADC capture clock arrivals" {
  set clock [get_clocks -quiet adc_clk]
  if {[llength $clock] == 0} {
    write_line "No adc_clk in this mode"
  } else {
    set fall_time [expr {[get_property $clock period] / 2.0}]
    set falling {}
    foreach pin [all_registers -clock adc_clk -fall_clock adc_clk -clock_pins] {
      dict set falling [get_full_name $pin] 1
    }
    # The active edge arrives first at a rising-edge register, and at a
    # falling-edge one it is the later transition, since every latency is
    # under half a period.
    proc arrival {pin} {
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {[dict exists $::falling [get_full_name $pin]]} {
        return [expr {max($rise, $fall) - $::fall_time}]
      }
      return [expr {min($rise, $fall)}]
    }
    set all {}
    foreach pin [all_registers -clock adc_clk -clock_pins] {
      lappend all [arrival $pin]
    }
    if {[llength $all] == 0} {
      error "no register on adc_clk"
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    write_line [format "Mean over %d adc_clk registers: %.3f ns" [llength $all] $mean]
    write_line [format "%-34s %6s %9s %9s %9s %14s" Registers Count "Min (ns)" "Mean (ns)" "Max (ns)" "Max-mean (ns)"]
    foreach {group edge} {i_capture falling q_capture rising} {
      set times {}
      foreach pin [get_pins u_core.u_adc_capture.$group\[*\]/CLK] {
        set on_fall [dict exists $falling [get_full_name $pin]]
        if {$on_fall != ($edge eq "falling")} {
          error "[get_full_name $pin] is not clocked on the $edge edge"
        }
        lappend times [arrival $pin]
      }
      if {[llength $times] == 0} {
        error "no $group registers"
      }
      set max [tcl::mathfunc::max {*}$times]
      write_line [format "%-34s %6d %9.3f %9.3f %9.3f %14.3f" "$group, $edge edge" [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $max [expr {$max - $mean}]]
    }
  }
}

# Count slew, capacitance and fanout violations
# The outside pins of the output pads carry the 10 pF board load, which is
# over their Liberty limits, so they are counted here too.
section "Slew, capacitance and fanout" {
  foreach kind {slew capacitance fanout} {
    set text [sta::redirect_string_begin; report_check_types -max_$kind -violators -digits 3; sta::redirect_string_end]
    set violations($kind) [regexp -all {\(VIOLATED\)} $text]
    write_line "max $kind violations: $violations($kind)"
    write_line $text
  }
}

# Add the worst paths
section "Worst paths" {
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 >> $report
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3 >> $report
}

set summary [format "corner_timing: %s %s setup %.3f hold %.3f dsp_hold %.3f dsp_setup %.3f" \
  $corner $mode $worst(max) $worst(min) $dsp(min) $dsp(max)]
write_line "\n$summary"
puts "corner_timing: $corner $mode wrote $report"
puts $summary
