# Clock gate enable slack

set odb $::env(GATE_ODB)
set corner $::env(GATE_CORNER)
set parasitics $::env(GATE_PARASITICS)
set table $::env(GATE_TABLE)
set sdc_files $::env(SDC_FUNC)
set failures 0

proc fail {message} {
  incr ::failures
  puts "gate_slack: $::corner FAIL $message"
}

proc give_up {message} {
  puts "gate_slack: $::corner FAIL $message"
  exit 1
}

# Check the inputs
set liberty_files {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $liberty_files $corner]} {
  give_up "unknown corner, expected one of [dict keys $liberty_files]"
}
lassign [dict get $liberty_files $corner] cells pads macros
set libraries [list $::env(PLATFORM_DIR)/lib/$cells.lib $::env(PLATFORM_DIR)/lib/$pads.lib \
  $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$macros.lib]
set spef [file join $parasitics $corner.spef]
foreach file [list {*}$libraries $odb {*}$sdc_files $spef] {
  if {![file exists $file]} {
    give_up "no file $file"
  }
}

# Read only this corner's Liberty
# With several corners in one session the latency of a generated clock mixes
# them, so each corner runs in a session of its own.
puts "gate_slack: $corner reading Liberty"
foreach library $libraries {
  read_liberty $library
}

# Load the database and the functional constraints
puts "gate_slack: $corner reading $odb"
read_db $odb
set ::clock_tree_built 1
foreach sdc $sdc_files {
  puts "gate_slack: $corner reading $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Annotate the extracted parasitics
# Take the hierarchy divider from the SPEF header, since a flat layout with
# slashes in its names is written with another divider.
set channel [open $spef]
set divider /
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line match divider]} {
    break
  }
}
close $channel
puts "gate_slack: $corner reading $spef"
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Sort the clock gates by what drives their enable
# Spare clock gates have GATE and SCE on a tie cell. They never switch, so
# they are listed and left untimed.
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp_*" *]
if {[llength $gates] == 0} {
  give_up "no sg13g2_slgcp_* clock gate in $odb"
}
set timed {}
set tied {}
set drivers {}
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "name == GATE"]
  set name [get_full_name $pin]
  set net [$pin net]
  set driver none
  if {$net ne "NULL"} {
    foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [get_property [$source instance] ref_name]
    }
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      set driver port
    }
  }
  dict set drivers $name $driver
  if {[string match sg13g2_tie* $driver]} {
    lappend tied $name
  } else {
    lappend timed $pin
  }
}
set spares [llength [lsearch -all -glob $tied spare_*]]
puts "gate_slack: $corner [llength $gates] clock gates, [llength $timed] timed,\
  skipped [llength $tied] with GATE on a tie cell ($spares of them spare_*)"
foreach name $tied {
  if {![string match spare_* $name]} {
    puts "gate_slack: $corner note $name is tied to [dict get $drivers $name] but is no spare cell"
  }
}
if {[llength $timed] == 0} {
  give_up "no clock gate with a driven GATE pin"
}

# Time each enable pin for setup and hold
set channel [open $table w]
puts $channel [join {corner pin driver setup_ns setup_from hold_ns hold_from status} \t]
foreach name $tied {
  puts $channel [join [list $corner $name [dict get $drivers $name] - - - - tied] \t]
}
set worst(max) ""
set worst(min) ""
foreach pin $timed {
  set name [get_full_name $pin]
  set row [list $corner $name [dict get $drivers $name]]
  set status ok
  foreach side {max min} check {setup hold} {
    set path [lindex [find_timing_paths -path_delay $side -to $pin -group_path_count 100 -sort_by_slack] 0]
    if {$path eq ""} {
      fail "no $check path to $name"
      lappend row none -
      set status untimed
      continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    lappend row [format %.3f $slack] $start
    if {$slack < 0} {
      fail [format "%s %s slack %.3f from %s" $check $name $slack $start]
      if {$status eq "ok"} {
        set status negative
      }
    }
    if {$worst($side) eq "" || $slack < [lindex $worst($side) 1]} {
      set worst($side) [list $name $slack]
    }
  }
  lappend row $status
  puts $channel [join $row \t]
}
close $channel
puts "gate_slack: $corner wrote $table"

# Report the worst enable of each check
foreach side {max min} check {setup hold} {
  if {$worst($side) ne ""} {
    lassign $worst($side) name slack
    puts [format "gate_slack: %s %s %s %.3f" $corner $check $name $slack]
  }
}
if {$failures > 0} {
  puts "gate_slack: $corner FAIL $failures of [expr {2 * [llength $timed]}] setup and hold checks"
  exit 1
}
puts "gate_slack: $corner PASS [llength $timed] enable pins met setup and hold"
