# Baguio-PC reports after the clock tree

# Report insertion delay and arrival spread of core_clk at each corner
# The latency counts from the core_clk port, so the pad is included. The
# spread is the latest late arrival less the earliest early one, so it counts
# the derates and is wider than the skew that scripts/clock_latency.tcl
# measures under one derate.
proc report_clock_insertion {stage} {
  set report $::env(BUILD_DIR)/reports/${stage}_clock.rpt
  file delete $report
  foreach scene {slow typ fast} {
    set channel [open $report a]
    puts $channel "Corner $scene"
    close $channel
    report_clock_latency -scenes $scene -include_internal_latency -digits 3 >> $report
  }

  # Pick the rising-edge latency of core_clk out of each corner
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach section [lrange [split [string map {"Corner " \x01} $text] \x01] 1 end] {
    set scene [lindex $section 0]
    set start [string first "Clock core_clk" $section]
    if {$start < 0 || ![regexp {([-0-9.]+)\s+([-0-9.]+) latency\s+([-0-9.]+) skew} [string range $section $start end] match early late skew]} {
      error "flow: no core_clk latency at the $scene corner in $report"
    }
    puts [format "flow: %s core_clk %s: insertion %.3f ns (earliest %.3f ns), spread with derates %.3f ns" $stage $scene $late $early $skew]
  }
}

# Report timing and area with the given parasitics
# Mirrors report_stage, which estimates placement parasitics, for the stages
# that have routed wires.
proc report_routed_stage {stage parasitics} {
  global macro_master
  set report $::env(BUILD_DIR)/reports/$stage.rpt
  if {$parasitics ne "spef"} {
    estimate_parasitics $parasitics
  }
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]
  set read_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "direction == output"]
  set read_path [lindex [find_timing_paths -through $read_pins -path_delay max -sort_by_slack -scenes slow] 0]
  set read_wns [get_property $read_path slack]
  set summary [format "%s: setup slow WNS %.3f ns TNS %.3f ns, SRAM read WNS %.3f ns, hold fast WNS %.3f ns TNS %.3f ns, utilization %.1f%%, std-cell area %.0f um2" \
    $stage $setup_wns $setup_tns $read_wns $hold_wns $hold_tns [expr {100.0 * [core_utilization]}] [std_cell_area]]
  puts "flow: $summary"

  set channel [open $report w]
  puts $channel $summary
  close $channel
  report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
  report_checks -scenes fast -path_delay min -group_path_count 5 >> $report
  report_checks -scenes slow -path_delay max -through $read_pins -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint >> $report
  report_design_area >> $report
}

# Extract the routed wires and read them at each corner
# The kit's rules hold one model. Sign-off scales its capacitance by 1.12 at
# the slow corner and 0.88 at the fast one, and leaves resistance alone, so
# the flow does the same.
proc extract_corners {prefix} {
  global platform_dir
  define_process_corner -ext_model_index 0 typ
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${prefix}_fast.spef
  foreach corner {slow typ fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
