# Paths between the clocks

source $::env(FLOW_DIR)/common.tcl

set odb $::env(PAIRS_ODB)
if {![file exists $odb]} {
  puts "clock_pairs: FAIL no database $odb"
  exit 1
}
load_stage $odb

# Count the endpoints that each ordered pair of clocks reaches
# Every path between two clocks must carry the crossing bound of the SDC.
# The SDC sets none from ring_clk to adc_clk because no path runs that way,
# so a path there would be timed as if the two clocks were related, and it
# fails here.
set clocks {core_clk adc_clk ring_clk}
set unbounded {{ring_clk adc_clk}}
set failures 0
foreach from $clocks {
  if {[llength [get_clocks -quiet $from]] != 1} {
    puts "clock_pairs: FAIL the constraints define no clock $from"
    exit 1
  }
}
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} {
      continue
    }
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count [llength $paths]
    if {[lsearch -exact $unbounded [list $from $to]] >= 0} {
      if {$count > 0} {
        incr failures
        puts "clock_pairs: FAIL $from to $to, $count endpoints, with no crossing constraint"
        foreach path [lrange $paths 0 9] {
          puts "clock_pairs:   [get_full_name [get_property $path startpoint]] -> [get_full_name [$path pin]]"
        }
      } else {
        puts "clock_pairs: ok   $from to $to, no path"
      }
    } else {
      set unbound 0
      foreach path $paths {
        if {![$path is_path_delay]} {
          incr unbound
        }
      }
      if {$unbound > 0} {
        incr failures
        puts "clock_pairs: FAIL $from to $to, $unbound of $count endpoints without a crossing bound"
      } else {
        puts "clock_pairs: ok   $from to $to, $count endpoints, each bounded by set_max_delay"
      }
    }
  }
}
if {$failures > 0} {
  exit 1
}
puts "clock_pairs: every path between clocks is a bounded crossing"
