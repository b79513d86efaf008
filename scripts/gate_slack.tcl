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

# Compare the SPEF names with the database
# read_spef only warns about a net, instance or pin that it cannot find and
# then times without it, so a SPEF of another netlist would pass. Every
# *D_NET, *I and *P name must be in the database, each *I pin on its own
# net there, and every routed net of the database must have a *D_NET.
# Names are compared without backslashes, because the writer escapes the
# dots of a flat name but keeps the backslashes that the database already
# holds in names such as table_mirror\[0\].
puts "gate_slack: $corner comparing the names of $spef with the database"
set block [ord::get_db_block]
proc plain {name} {
  return [string map {\\ ""} $name]
}
proc spef_name {token} {
  if {[info exists ::name_map($token)]} {
    set token $::name_map($token)
  }
  return [plain $token]
}
proc mismatch {kind text} {
  dict incr ::counts $kind
  lappend ::mismatches $text
}
proc check_port {port} {
  incr ::ports
  if {![dict exists $::database_ports $port]} {
    mismatch "*PORTS ports not in the database" "*PORTS $port not in the database"
  }
}

# Index the database names
set database_nets {}
foreach net [$block getNets] {
  dict set database_nets [plain [$net getName]] $net
}
set database_insts {}
foreach inst [$block getInsts] {
  dict set database_insts [plain [$inst getName]] $inst
}
set database_ports {}
foreach bterm [$block getBTerms] {
  dict set database_ports [plain [$bterm getName]] $bterm
}

# Read the SPEF names
# GATE_SPEF_ADDED names the nets, by a pattern, that a damaged copy added
# after extraction. A pin that has moved onto one of them is not counted.
set added [expr {[info exists ::env(GATE_SPEF_ADDED)] ? $::env(GATE_SPEF_ADDED) : ""}]
set moved {}
array set name_map {}
set mismatches {}
set counts {}
set spef_nets {}
set pins 0
set ports 0
set section ""
set net_name ""
set channel [open $spef]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] ne "*"} {
    if {$section eq "ports" && [string trim $line] ne ""} {
      check_port [spef_name [lindex [regexp -all -inline {\S+} $line] 0]]
    }
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  set keyword [lindex $fields 0]
  if {$section eq "map" && [regexp {^\*[0-9]+$} $keyword]} {
    if {[llength $fields] != 2} {
      give_up "$spef: cannot read the name map line '$line'"
    }
    set name_map($keyword) [lindex $fields 1]
    continue
  }
  switch -- $keyword {
    *NAME_MAP {
      set section map
    }
    *PORTS {
      set section ports
    }
    *D_NET {
      set section net
      set net_name [spef_name [lindex $fields 1]]
      dict set spef_nets $net_name 1
      if {![dict exists $database_nets $net_name]} {
        mismatch "*D_NET nets not in the database" "*D_NET $net_name not in the database"
      }
    }
    *I {
      incr pins
      if {![regexp {^(.+):([^:]+)$} [lindex $fields 1] match instance_token pin]} {
        give_up "$spef: cannot read the pin of '$line'"
      }
      set instance_name [spef_name $instance_token]
      if {![dict exists $database_insts $instance_name]} {
        mismatch "*I instances not in the database" "*I $instance_name/$pin of $net_name, no instance $instance_name in the database"
        continue
      }
      set inst [dict get $database_insts $instance_name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        mismatch "*I pins not on their master" "*I $instance_name/$pin of $net_name, no pin $pin on [[$inst getMaster] getName]"
      } elseif {[$iterm getNet] eq "NULL" || [plain [[$iterm getNet] getName]] ne $net_name} {
        set actual [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
        if {$added ne "" && [string match $added $actual]} {
          lappend moved "[$inst getName]/$pin"
          continue
        }
        mismatch "*I pins on another net in the database" "*I $instance_name/$pin of $net_name, on $actual in the database"
      }
    }
    *P {
      incr pins
      set port [spef_name [lindex $fields 1]]
      if {![dict exists $database_ports $port]} {
        mismatch "*P ports not in the database" "*P $port of $net_name not in the database"
      }
    }
    default {
      if {$section eq "ports" && [regexp {^\*[0-9]+$} $keyword]} {
        check_port [spef_name $keyword]
      } elseif {$section in {map ports}} {
        set section ""
      }
    }
  }
}
close $channel
if {[dict size $spef_nets] == 0} {
  give_up "$spef holds no *D_NET"
}

# Look for routed nets without parasitics
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $spef_nets [plain [$net getName]]]
      && !($added ne "" && [string match $added [$net getName]])} {
    mismatch "routed nets without a *D_NET" "routed net [$net getName] has no *D_NET"
  }
}
if {[llength $mismatches] > 0} {
  set summary [lmap {kind count} $counts {concat $count $kind}]
  give_up "SPEF $spef does not match the database, [llength $mismatches] mismatches\
    ([join $summary ", "]): [join [lrange $mismatches 0 4] "; "]"
}
if {[llength $moved] > 0} {
  puts "gate_slack: $corner note [llength $moved] pins of the SPEF now on nets $added added after extraction: [join [lrange $moved 0 3] ", "]"
}
puts "gate_slack: $corner SPEF names match the database: [dict size $spef_nets] nets, $pins pins, $ports ports"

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
