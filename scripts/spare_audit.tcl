# Spare cell audit

# Run the audit inside a catch
# A Tcl error would otherwise end the run without a FAIL line.
if {![info exists audit_running]} {
  set audit_running 1
  if {[catch {source [info script]} message]} {
    puts "spare_audit: FAIL script error: $message"
    exit 1
  }
  exit 0
}

proc say {text} {
  puts "spare_audit: $text"
  flush stdout
}

proc stop {text} {
  say "FAIL $text"
  exit 1
}

foreach name {SPARE_ODB SPARE_PLAN SPARE_CHAINS FLOW_DIR PLATFORM_DIR SRAM_DIR DIE_SIDE NUM_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "no $name given"
  }
}
source $::env(FLOW_DIR)/common.tcl
set odb $::env(SPARE_ODB)
set plan_file $::env(SPARE_PLAN)
set chain_file $::env(SPARE_CHAINS)
foreach file [list $odb $plan_file $chain_file] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}

say "reading $odb with $::env(NUM_THREADS) threads"
read_db $odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Cluster contents
# The tie cells follow from the inputs below, at 8 loads a tie.
set tie_fanout 8
set cluster_cells {
  ff_0     sg13g2_dfrbp_1
  ff_1     sg13g2_dfrbp_1
  gate     sg13g2_slgcp_1
  nand2_0  sg13g2_nand2_1
  nand2_1  sg13g2_nand2_1
  nor2_0   sg13g2_nor2_1
  nor2_1   sg13g2_nor2_1
  inv_0    sg13g2_inv_1
  inv_1    sg13g2_inv_1
  and2     sg13g2_and2_1
  or2      sg13g2_or2_1
  xor2     sg13g2_xor2_1
  mux2     sg13g2_mux2_1
  a21oi    sg13g2_a21oi_1
  o21ai    sg13g2_o21ai_1
  buf      sg13g2_buf_8
  delay    sg13g2_dlygate4sd3_1
  diode_0  sg13g2_antennanp
  diode_1  sg13g2_antennanp
}

# Count the tied inputs of a cluster
set tied_inputs 0
foreach {cell master_name} $cluster_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    stop "the database has no master $master_name"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}
        && !([string match ff_* $cell] && [$mterm getName] eq "CLK")
        && !($cell eq "gate" && [$mterm getName] eq "CLK")} {
      incr tied_inputs
    }
  }
}
set tie_count [expr {($tied_inputs + $tie_fanout - 1) / $tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend cluster_cells tie_$index sg13g2_tielo
}
set cell_count [expr {[llength $cluster_cells] / 2}]
say "a cluster holds $cell_count cells, $tied_inputs tied inputs on $tie_count tie cells"

# Read the planned places
set plan {}
set plan_clusters {}
set channel [open $plan_file r]
set header [gets $channel]
if {$header ne "instance\tmaster\tx\ty\torient"} {
  stop "$plan_file: unexpected header '$header'"
}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 2]]
      || ![string is integer -strict [lindex $fields 3]]
      || ![regexp {^(spare_[0-9]+_[0-9]+)_(.+)$} [lindex $fields 0] match cluster cell]} {
    stop "$plan_file:$line_number: cannot read '$line'"
  }
  dict set plan [lindex $fields 0] [lrange $fields 1 4]
  dict set plan_clusters $cluster 1
}
close $channel
say "plan $plan_file: [dict size $plan] cells in [dict size $plan_clusters] clusters"

# Read the scan chains
set chain_members {}
set channel [open $chain_file r]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^([0-9]+)\s+(\S.*)$} [string trim $line] match chain name]} {
    stop "$chain_file:$line_number: cannot read '$line'"
  }
  dict set chain_members $name $chain
}
close $channel
if {[dict size $chain_members] == 0} {
  stop "$chain_file lists no scan cells"
}
say "scan chains $chain_file: [dict size $chain_members] cells"

# Read the used cells
# Each row names a signal pin of a spare cell that a metal-only change uses
# and the net that the pin must be on. A listed pin is judged by the table
# alone, and every other pin by the rules of the unused spares.
set used {}
set used_rows 0
set used_problems {}
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {$used_file ne ""} {
  if {![file exists $used_file]} {
    stop "no file $used_file"
  }
  set channel [open $used_file r]
  set header [gets $channel]
  while {[string match "#*" $header]} {
    set header [gets $channel]
  }
  if {$header ne "instance\tpin\tnet"} {
    stop "$used_file: unexpected header '$header'"
  }
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || "" in $fields} {
      stop "$used_file:$line_number: cannot read '$line'"
    }
    lassign $fields name pin net_name
    incr used_rows
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend used_problems "$name not in the database"
      continue
    }
    if {![regexp {^spare_[0-9]+_[0-9]+_.+$} $name]} {
      lappend used_problems "$name is not a cluster cell"
      continue
    }
    set mterm [[$inst getMaster] findMTerm $pin]
    if {$mterm eq "NULL"} {
      lappend used_problems "$name has no pin $pin ([[$inst getMaster] getName])"
      continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend used_problems "$name/$pin is a supply pin"
      continue
    }
    if {[dict exists $used $name $pin]} {
      lappend used_problems "$name/$pin listed twice"
      continue
    }
    dict set used $name $pin $net_name
  }
  close $channel
  if {$used_rows == 0} {
    stop "$used_file lists no pins"
  }
  say "used cells $used_file: $used_rows pins of [dict size $used] cells"
}
proc listed {iterm} {
  return [dict exists $::used [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# Find the pin that drives a net
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found $bterm
    }
  }
  return $found
}

proc pin_name {term} {
  if {[string match *dbBTerm* $term]} {
    return "port [$term getName]"
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

# Collect the scan nets
# They are the shift path and scan enable of every listed cell, the data
# input of each lockup latch, and the nets of the scan pads.
set scan_nets {}
set scan_pads 0
dict for {name chain} $chain_members {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "scan chain $chain names $name, which is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && ($pin in {SCD SCE} || [$iterm isOutputSignal]
        || ($pin eq "D" && [string match sg13g2_dl* [[$inst getMaster] getName]]))} {
      dict set scan_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_pad_(scan_in_[0-9]+|scan_out_[0-9]+|scan_en)$} [$inst getName]]} {
    incr scan_pads
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set scan_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
if {$scan_pads == 0} {
  stop "no scan pads u_pad_scan_in_*, u_pad_scan_out_* or u_pad_scan_en in $odb"
}
say "[dict size $scan_nets] scan nets on the chain cells and $scan_pads scan pads"

# Sort the database cells into clusters
# The gate and tie that hold the spare tree still belong to no cluster.
set feed_cells {spare_clock_gate spare_clock_tie}
set database_clusters {}
set stray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || $name in $feed_cells} {
    continue
  }
  if {[regexp {^(spare_[0-9]+_[0-9]+)_(.+)$} $name match cluster cell]} {
    dict lappend database_clusters $cluster $cell
  } else {
    lappend stray $name
  }
}

# Damage a copy for the failure test
# A cluster input, the enable of the spare clock gate or the first pin of
# the used table moves to the output net of the nearest functional register,
# or a cluster gate's clock moves to that register's clock net.
proc clear_touch {object} {
  set touch [$object isDoNotTouch]
  $object setDoNotTouch 0
  return $touch
}
if {[info exists ::env(SPARE_DAMAGE)] && $::env(SPARE_DAMAGE) ne ""} {
  set damage $::env(SPARE_DAMAGE)
  set cluster [lindex [lsort -dictionary [dict keys $database_clusters]] 0]
  if {$cluster eq ""} {
    stop "no cluster to damage"
  }
  switch $damage {
    input {
      set target [$block findInst ${cluster}_nand2_0]
      set pin A
    }
    leaf {
      set target [$block findInst ${cluster}_gate]
      set pin CLK
    }
    gate {
      set target [$block findInst spare_clock_gate]
      set pin GATE
    }
    used {
      if {[dict size $used] == 0 || [llength $used_problems] > 0} {
        stop "the used damage needs a SPARE_USED table without findings"
      }
      set target [$block findInst [lindex [dict keys $used] 0]]
      set pin [lindex [dict keys [dict get $used [$target getName]]] 0]
    }
    default {
      stop "unknown damage $damage"
    }
  }
  if {$target eq "NULL"} {
    stop "no cell to damage for the $damage damage"
  }
  lassign [$target getLocation] target_x target_y
  set current [[$target findITerm $pin] getNet]
  set best ""
  set best_distance -1
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master getType] ne "CORE" || ![$master isSequential]} {
      continue
    }
    set register_pin [$inst findITerm [expr {$damage eq "leaf" ? "CLK" : "Q"}]]
    if {$register_pin eq "NULL" || [$register_pin getNet] eq "NULL" || [$register_pin getNet] eq $current} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [$register_pin getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop "found no net for the $damage damage"
  }
  set iterm [$target findITerm $pin]
  set old_net [$iterm getNet]
  set touch [clear_touch $target]
  if {$old_net ne "NULL"} {
    set net_touch [clear_touch $old_net]
  }
  $iterm disconnect
  $iterm connect $best
  $target setDoNotTouch $touch
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch $net_touch
  }
  say "damage: [$target getName]/$pin moved from [net_name $old_net] to [$best getName]"
  write_db $::env(SPARE_DAMAGE_OUT)
  say "wrote $::env(SPARE_DAMAGE_OUT)"
  exit 0
}

if {![info exists ::env(SPARE_TABLE)] || $::env(SPARE_TABLE) eq ""} {
  stop "no SPARE_TABLE given"
}
set failures 0
proc judge {good text} {
  if {$good} {
    say "ok   $text"
  } else {
    say "FAIL $text"
    incr ::failures
  }
  return $good
}

# Report at most a few pins of each failure
proc examples {items} {
  set shown [lrange $items 0 3]
  if {[llength $items] > 4} {
    lappend shown "and [expr {[llength $items] - 4}] more"
  }
  return [join $shown "; "]
}

# Count the clusters
set clusters [lsort -dictionary [dict keys [dict merge $plan_clusters $database_clusters]]]
set database_count [dict size $database_clusters]
set plan_count [dict size $plan_clusters]
judge [expr {$database_count > 0 && $database_count == $plan_count}] \
  "$database_count clusters in the database, $plan_count in the plan"
judge [expr {[llength $stray] == 0}] \
  "[llength $stray] spare cells outside the cluster names[expr {[llength $stray] ? ": [examples $stray]" : ""}]"
if {$used_file ne ""} {
  judge [expr {[llength $used_problems] == 0}] [expr {[llength $used_problems]
    ? "used table, [llength $used_problems] of $used_rows rows name no signal pin of a cluster cell: [examples $used_problems]"
    : "used table, $used_rows rows name signal pins of [dict size $used] cluster cells"}]
}

# Sort the loads of a spare clock net
# Buffer inputs and spare gate clock pins are allowed. Register clock pins
# come first in the list of the others.
proc spare_gate_clock {iterm} {
  return [expr {[regexp {^spare_[0-9]+_[0-9]+_gate$} [[$iterm getInst] getName]]
    && [[$iterm getMTerm] getName] eq "CLK"}]
}
proc other_loads {net} {
  set registers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set text "[pin_name $iterm] ([$master getName])"
    if {[string match sg13g2_buf_* [$master getName]] || [spare_gate_clock $iterm]} {
      continue
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $text
    } else {
      lappend others $text
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend others "port [$bterm getName]"
    }
  }
  return [list $registers $others]
}

proc describe_drivers {sources} {
  set names {}
  foreach source $sources {
    if {[string match *dbBTerm* $source]} {
      lappend names [pin_name $source]
    } else {
      lappend names "[pin_name $source] ([[[$source getInst] getMaster] getName])"
    }
  }
  return [expr {[llength $names] ? [join $names ", "] : "nothing"}]
}

# Trace the spare tap back to the trunk
# Only the tap's own balancing buffers may stand between the trunk net and
# the tap, each driving the next one alone.
set tap_name core_clk_trunk_tap_spare
set tap [$block findInst $tap_name]
set tap_problem ""
set tap_delays 0
set tap_net NULL
set trunk ""
if {$tap eq "NULL"} {
  set tap_problem "no $tap_name in the database"
} elseif {[[$tap getMaster] getName] ne "sg13g2_buf_16"} {
  set tap_problem "$tap_name is [[$tap getMaster] getName], not sg13g2_buf_16"
} elseif {[set tap_net [[$tap findITerm X] getNet]] eq "NULL"} {
  set tap_problem "$tap_name/X open"
} else {
  set net [[$tap findITerm A] getNet]
  set sink $tap_name/A
  set seen {}
  while {$trunk eq ""} {
    if {$net eq "NULL"} {
      set tap_problem "$sink open"
      break
    }
    if {[regexp {^core_clk_trunk_[0-9]+$} [$net getName]]} {
      set trunk [$net getName]
      break
    }
    set sources [drivers $net]
    set driver [expr {[llength $sources] == 1 && ![string match *dbBTerm* [lindex $sources 0]]
      ? [[lindex $sources 0] getInst] : ""}]
    if {$driver eq "" || ![regexp "^${tap_name}_clock_delay_\[0-9\]+\$" [$driver getName]]
        || [[$driver getMaster] getName] ne "sg13g2_buf_4"} {
      set tap_problem "$sink on [$net getName], driven by [describe_drivers $sources], neither a trunk net nor a ${tap_name}_clock_delay sg13g2_buf_4"
      break
    }
    if {[dict exists $seen [$driver getName]]} {
      set tap_problem "[$driver getName] reached twice, the delay chain is a loop"
      break
    }
    dict set seen [$driver getName] 1
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads != 1 || [llength [$net getBTerms]] > 0} {
      set tap_problem "[$driver getName] drives $loads pins on [$net getName], not $sink alone"
      break
    }
    incr tap_delays
    set sink [$driver getName]/A
    set net [[$driver findITerm A] getNet]
  }
}
judge [expr {$tap_problem eq ""}] [expr {$tap_problem eq ""
  ? "clock tap, $tap_name drives [$tap_net getName] from $trunk through $tap_delays delay buffers"
  : "clock tap, $tap_problem"}]

# Check the gate that holds the spare tree still
# Its enables stay on a tie of their own, so only a metal change that opens
# the gate sets the spare tree running.
set root_name core_clk_spare_root
set problems {}
set feed_insts {}
foreach {name master_name} {spare_clock_gate sg13g2_slgcp_1 spare_clock_tie sg13g2_tielo} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "no $name in the database"
    continue
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    lappend problems "$name is [[$inst getMaster] getName], not $master_name"
  } else {
    dict set feed_insts $name $inst
  }
  if {![$inst isDoNotTouch]} {
    lappend problems "$name not marked do not touch"
  }
  if {![$inst isPlaced]} {
    lappend problems "$name [$inst getPlacementStatus]"
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend problems "[pin_name $iterm] on [net_name [$iterm getNet]]"
    }
  }
}
if {[dict size $feed_insts] == 2} {
  set clock_gate [dict get $feed_insts spare_clock_gate]
  set clock_tie [dict get $feed_insts spare_clock_tie]

  # Check the clock input against the tap
  set net [[$clock_gate findITerm CLK] getNet]
  if {$net eq "NULL"} {
    lappend problems "spare_clock_gate/CLK open"
  } elseif {$tap_net eq "NULL" || $net ne $tap_net} {
    lappend problems "spare_clock_gate/CLK on [$net getName], driven by [describe_drivers [drivers $net]], not $tap_name/X"
  } else {
    set others {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getInst] ne $clock_gate} {
        lappend others [pin_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others "port [$bterm getName]"
    }
    if {[llength $others] > 0} {
      lappend problems "[$net getName] also drives [llength $others] pins: [join [lrange $others 0 3] ", "]"
    }
  }

  # Check the gated output against the tree root
  set net [[$clock_gate findITerm GCLK] getNet]
  if {$net eq "NULL" || [$net getName] ne $root_name} {
    lappend problems "spare_clock_gate/GCLK on [net_name $net], not $root_name"
  } elseif {[llength [drivers $net]] != 1} {
    lappend problems "$root_name driven by [describe_drivers [drivers $net]]"
  }

  # Check the enables against the tie
  set low_name spare_clock_low
  foreach pin {GATE SCE} {
    set net [[$clock_gate findITerm $pin] getNet]
    if {$net eq "NULL"} {
      lappend problems "spare_clock_gate/$pin open"
    } elseif {[$net getName] ne $low_name} {
      lappend problems "spare_clock_gate/$pin on [$net getName], driven by [describe_drivers [drivers $net]], not $low_name"
    }
  }
  set low [$block findNet $low_name]
  if {$low eq "NULL"} {
    lappend problems "no net $low_name"
  } else {
    set sources [drivers $low]
    if {[llength $sources] != 1 || [lindex $sources 0] ne [$clock_tie findITerm L_LO]} {
      lappend problems "$low_name driven by [describe_drivers $sources], not spare_clock_tie/L_LO alone"
    }
    set loads {}
    foreach iterm [$low getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [pin_name $iterm]
      }
    }
    foreach bterm [$low getBTerms] {
      lappend loads "port [$bterm getName]"
    }
    if {[lsort $loads] ne {spare_clock_gate/GATE spare_clock_gate/SCE}} {
      lappend problems "$low_name loads [expr {[llength $loads] ? [join [lrange $loads 0 3] ", "] : "nothing"}],\
        not spare_clock_gate/GATE and SCE alone"
    }
  }
}
set feed_good [judge [expr {[llength $problems] == 0}] [expr {[llength $problems]
  ? "clock gate, [llength $problems] findings: [examples $problems]"
  : "clock gate, spare_clock_gate alone on [$tap_net getName] drives $root_name, GATE and SCE on spare_clock_low from spare_clock_tie, both marked do not touch"}]]

# Walk the spare clock tree below the gate
set spare_gates 0
set listed_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_gate$} [$inst getName]]} {
    incr spare_gates
    if {[dict exists $used [$inst getName] CLK]} {
      incr listed_gates
    }
  }
}
set problems {}
set tree_buffers 0
set tree_nets 0
set reached 0
set reached_unlisted 0
set root [$block findNet $root_name]
if {$root ne "NULL"} {
  set front [list $root]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        lappend problems "[$net getName] reached twice"
        continue
      }
      dict set seen [$net getName] 1
      incr tree_nets
      if {[llength [drivers $net]] != 1} {
        lappend problems "[$net getName] driven by [describe_drivers [drivers $net]]"
      }
      foreach load [concat {*}[other_loads $net]] {
        lappend problems "$load on [$net getName]"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[spare_gate_clock $iterm]} {
          incr reached
          if {![listed $iterm]} {
            incr reached_unlisted
          }
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          incr tree_buffers
          set output [[$inst findITerm X] getNet]
          if {$output eq "NULL"} {
            lappend problems "[$inst getName]/X open"
          } else {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
}
set tree_text "$tree_buffers buffers on $tree_nets nets below $root_name reach $reached of $spare_gates spare gates"
if {$root eq "NULL"} {
  judge 0 "clock tree, no net $root_name to walk from"
} elseif {[llength $problems] > 0} {
  judge 0 "clock tree, $tree_text, with other loads or drivers: [examples $problems]"
} else {
  judge [expr {$spare_gates > 0 && $reached_unlisted == $spare_gates - $listed_gates}] "clock tree, $tree_text, and no other load"
}
set depths {}

set table [open $::env(SPARE_TABLE) w]
puts $table [join {cluster column row centre_x_um centre_y_um cells clock_buffers tie_fanout area_um2 failed} "\t"]
set passed 0
set centres {}
foreach cluster $clusters {
  regexp {^spare_([0-9]+)_([0-9]+)$} $cluster match column grid_row
  set failed {}
  say "checking $cluster"

  # Check the cell set and masters
  set present {}
  set problems {}
  foreach {cell master_name} $cluster_cells {
    set inst [$block findInst ${cluster}_$cell]
    if {$inst eq "NULL"} {
      lappend problems "${cluster}_$cell missing"
    } elseif {[[$inst getMaster] getName] ne $master_name} {
      lappend problems "${cluster}_$cell is [[$inst getMaster] getName], not $master_name"
    } else {
      dict set present $cell $inst
    }
  }
  set database_cells [expr {[dict exists $database_clusters $cluster] ? [dict get $database_clusters $cluster] : {}}]
  foreach cell $database_cells {
    if {![dict exists $cluster_cells $cell]} {
      lappend problems "${cluster}_$cell is not a cluster cell"
    }
  }
  if {![judge [expr {[llength $problems] == 0}] [expr {[llength $problems]
      ? "$cluster cells, [dict size $present] of $cell_count with their masters: [examples $problems]"
      : "$cluster cells, $cell_count of $cell_count with their masters"}]]} {
    lappend failed cells
  }

  # Check status and place against the plan
  set problems {}
  dict for {cell inst} $present {
    set name [$inst getName]
    if {![dict exists $plan $name]} {
      lappend problems "$name not in the plan"
      continue
    }
    lassign [dict get $plan $name] master_name x y orient
    lassign [$inst getLocation] actual_x actual_y
    if {$master_name ne [[$inst getMaster] getName]} {
      lappend problems "$name planned as $master_name"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend problems "$name [$inst getPlacementStatus]"
    }
    if {$actual_x != $x || $actual_y != $y || [$inst getOrient] ne $orient} {
      lappend problems [format "%s at (%.3f, %.3f) %s, planned (%.3f, %.3f) %s" $name \
        [expr {$actual_x / $dbu}] [expr {$actual_y / $dbu}] [$inst getOrient] [expr {$x / $dbu}] [expr {$y / $dbu}] $orient]
    }
  }
  dict for {name entry} $plan {
    if {[string match ${cluster}_* $name] && [$block findInst $name] eq "NULL"} {
      lappend problems "$name planned but not placed"
    }
  }
  if {![judge [expr {[llength $problems] == 0}] [expr {[llength $problems]
      ? "$cluster places, [llength $problems] differ from the plan: [examples $problems]"
      : "$cluster places, [dict size $present] cells FIRM at their planned place and orientation"}]]} {
    lappend failed places
  }

  # Check the supply pins
  # A cell marked do not touch is skipped by global_connect, so one marked
  # before the connection keeps its supply pins open.
  set problems {}
  dict for {cell inst} $present {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "[pin_name $iterm] on [net_name $net]"
      }
    }
  }
  if {![judge [expr {[llength $problems] == 0}] [expr {[llength $problems]
      ? "$cluster supply, [llength $problems] power and ground pins off the supply nets: [examples $problems]"
      : "$cluster supply, every power and ground pin on a supply net"}]]} {
    lappend failed supply
  }

  # Check the used pins against the table
  set used_pins 0
  set used_cells 0
  set problems {}
  dict for {cell inst} $present {
    if {![dict exists $used [$inst getName]]} {
      continue
    }
    incr used_cells
    dict for {pin net_name} [dict get $used [$inst getName]] {
      incr used_pins
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        lappend problems "[$inst getName]/$pin on [net_name $net], not $net_name"
      }
    }
  }
  if {$used_cells > 0 && ![judge [expr {[llength $problems] == 0}] [expr {[llength $problems]
      ? "$cluster used, [llength $problems] of $used_pins listed pins off their table nets: [examples $problems]"
      : "$cluster used, $used_pins listed pins of $used_cells cells on their table nets"}]]} {
    lappend failed used
  }

  # Check that every input is tied or clocked in the cluster
  set ties {}
  dict for {cell inst} $present {
    if {[string match tie_* $cell]} {
      dict set ties [$inst getName] $inst
    }
  }
  set gate [expr {[dict exists $present gate] ? [dict get $present gate] : ""}]
  set problems {}
  set inputs 0
  dict for {cell inst} $present {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "OUTPUT"
          || ($cell eq "gate" && [$mterm getName] eq "CLK") || [listed $iterm]} {
        continue
      }
      incr inputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "[pin_name $iterm] open"
        continue
      }
      set sources [drivers $net]
      if {[string match ff_* $cell] && [$mterm getName] eq "CLK"} {
        if {$gate eq "" || [llength $sources] != 1 || [lindex $sources 0] ne [$gate findITerm GCLK]} {
          lappend problems "[pin_name $iterm] on [$net getName], driven by [join [lmap source $sources {pin_name $source}] ", "], not ${cluster}_gate/GCLK"
        }
        continue
      }
      if {[llength $sources] != 1 || [string match *dbBTerm* [lindex $sources 0]]
          || ![dict exists $ties [[[lindex $sources 0] getInst] getName]]} {
        set names [lmap source $sources {pin_name $source}]
        lappend problems "[pin_name $iterm] on a net driven by [expr {[llength $names] ? [join $names ", "] : "nothing"}], not a tie of $cluster ([$net getName])"
      }
    }
  }
  if {![judge [expr {[llength $problems] == 0}] [expr {[llength $problems]
      ? "$cluster inputs, [llength $problems] of $inputs off the cluster ties and gate: [examples $problems]"
      : "$cluster inputs, $inputs of $inputs on the cluster ties and gate"}]]} {
    lappend failed inputs
  }

  # Check the tie fanout
  set problems {}
  set largest 0
  dict for {name inst} $ties {
    set net [[$inst findITerm L_LO] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set largest [expr {max($largest, $loads)}]
    if {$loads > $tie_fanout} {
      lappend problems "$name drives $loads pins on [$net getName]"
    }
  }
  if {![judge [expr {[llength $problems] == 0}] [expr {[llength $problems]
      ? "$cluster ties, largest fanout $largest, above $tie_fanout: [examples $problems]"
      : "$cluster ties, largest fanout $largest of at most $tie_fanout"}]]} {
    lappend failed ties
  }

  # Check that every output is open
  set problems {}
  set outputs 0
  dict for {cell inst} $present {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}
          || [string match tie_* $cell] || ($cell eq "gate" && [$mterm getName] eq "GCLK") || [listed $iterm]} {
        continue
      }
      incr outputs
      if {[$iterm getNet] ne "NULL"} {
        lappend problems "[pin_name $iterm] drives [[$iterm getNet] getName]"
      }
    }
  }
  if {![judge [expr {[llength $problems] == 0}] [expr {[llength $problems]
      ? "$cluster outputs, [llength $problems] of $outputs connected: [examples $problems]"
      : "$cluster outputs, $outputs of $outputs open"}]]} {
    lappend failed outputs
  }

  # Keep the cluster out of the scan chains
  set problems {}
  foreach cell $database_cells {
    if {[dict exists $chain_members ${cluster}_$cell]} {
      lappend problems "${cluster}_$cell in chain [dict get $chain_members ${cluster}_$cell]"
    }
  }
  dict for {cell inst} $present {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $scan_nets [[$iterm getNet] getName]] && ![listed $iterm]} {
        lappend problems "[pin_name $iterm] on scan net [[$iterm getNet] getName]"
      }
    }
  }
  if {![judge [expr {[llength $problems] == 0}] [expr {[llength $problems]
      ? "$cluster scan, [llength $problems] findings on the scan path: [examples $problems]"
      : "$cluster scan, no cell in a chain and no [expr {$used_cells > 0 ? "unlisted " : ""}]pin on a scan net"}]]} {
    lappend failed scan
  }

  # Trace the gate clock back to the spare tree root
  # Every driver on the way must be a buffer, and every net must carry only
  # buffers and spare gates, so no register shares the spare branch.
  if {$gate ne "" && [listed [$gate findITerm CLK]]} {
    set feed used
    judge 1 "$cluster clock, ${cluster}_gate/CLK judged by the used table"
  } else {
    set problem ""
    set buffers 0
    set leaf_net ""
    if {$gate eq ""} {
      set problem "no cluster gate"
    } else {
      set net [[$gate findITerm CLK] getNet]
      set sink ${cluster}_gate/CLK
      set seen {}
      while {1} {
        if {$net eq "NULL"} {
          set problem "$sink open"
          break
        }
        if {$leaf_net eq ""} {
          set leaf_net [$net getName]
        }
        lassign [other_loads $net] registers others
        if {[llength $registers] + [llength $others] > 0} {
          set problem "$sink on [$net getName], which also drives [llength $registers] register clock pins\
            and [llength $others] other pins, not a spare clock net: [examples [concat $registers $others]]"
          break
        }
        if {[$net getName] eq $root_name} {
          break
        }
        set sources [drivers $net]
        set driver [expr {[llength $sources] == 1 && ![string match *dbBTerm* [lindex $sources 0]]
          ? [[lindex $sources 0] getInst] : ""}]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          set problem "$sink on [$net getName], driven by [describe_drivers $sources], not a buffer"
          break
        }
        if {[$driver getName] eq $tap_name} {
          set problem "$sink on [$net getName], which $tap_name drives without spare_clock_gate between"
          break
        }
        if {[dict exists $seen [$driver getName]] || $buffers >= 64} {
          set problem "no $root_name within $buffers buffers of ${cluster}_gate/CLK"
          break
        }
        dict set seen [$driver getName] 1
        incr buffers
        set sink [$driver getName]/A
        set net [[$driver findITerm A] getNet]
      }
    }
    if {$problem eq "" && ($tap_problem ne "" || !$feed_good)} {
      set problem "${cluster}_gate/CLK reaches $root_name through $buffers buffers, but the tap or spare_clock_gate fails its check"
    }
    if {$problem eq ""} {
      set feed $buffers
      dict incr depths $buffers
      judge 1 "$cluster clock, ${cluster}_gate/CLK on $leaf_net, $buffers buffers below $root_name"
    } else {
      set feed [expr {[string match "*_gate/CLK open" $problem] ? "open" : "wrong"}]
      judge 0 "$cluster clock, $problem"
      lappend failed clock
    }
  }

  # Keep other cells off the cluster nets
  set problems {}
  set cluster_insts [dict values $present]
  set nets {}
  dict for {cell inst} $present {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}
          || ($cell eq "gate" && [[$iterm getMTerm] getName] eq "CLK") || [listed $iterm]} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $cluster_insts [$iterm getInst]] < 0 && ![listed $iterm]} {
        lappend problems "[pin_name $iterm] on $name"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend problems "port [$bterm getName] on $name"
    }
  }
  if {![judge [expr {[llength $problems] == 0}] [expr {[llength $problems]
      ? "$cluster nets, [llength $problems] pins of other cells or ports on [dict size $nets] cluster nets: [examples $problems]"
      : "$cluster nets, [dict size $nets] nets with no other cell"}]]} {
    lappend failed nets
  }

  # Sum the area and find the centre
  set area 0.0
  set x0 ""
  dict for {cell inst} $present {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set centre_x ""
  set centre_y ""
  if {$x0 ne ""} {
    set centre_x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set centre_y [expr {($y0 + $y1) / 2.0 / $dbu}]
    lappend centres [list $cluster $centre_x $centre_y]
  }

  if {[llength $failed] == 0} {
    incr passed
  }
  puts $table [join [list $cluster $column $grid_row \
    [expr {$centre_x eq "" ? "-" : [format %.3f $centre_x]}] [expr {$centre_y eq "" ? "-" : [format %.3f $centre_y]}] \
    [dict size $present]/$cell_count $feed $largest [format %.2f $area] \
    [expr {[llength $failed] ? [join $failed ,] : "-"}]] "\t"]
}
close $table
say "wrote $::env(SPARE_TABLE)"
if {[dict size $depths] > 0} {
  set counts {}
  foreach depth [lsort -integer [dict keys $depths]] {
    lappend counts "$depth in [dict get $depths $depth]"
  }
  say "clock: buffers between $root_name and the gate, by clusters: [join $counts ", "]"
}

# Compare the spare area with the standard cells
# The denominator is the flow's std_cell_area, which sums the cells of LEF
# class CORE without fill. That leaves out the antenna diodes (class CORE
# ANTENNACELL), so the spare diodes are left out of the first share too. The
# gate and tie ahead of the spare tree count as clock cells, not spares.
set cell_area [std_cell_area]
set cells 0
set own_area 0.0
set antenna_area 0.0
set antennas 0
set spare_core_area 0.0
set spare_core_cells 0
set spare_antenna_area 0.0
set spare_antennas 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set spare [expr {[string match spare_* [$inst getName]] && [$inst getName] ni $feed_cells}]
  if {$type eq "CORE" && ![string match sg13g2_fill* [$master getName]]} {
    set own_area [expr {$own_area + $area}]
    incr cells
    if {$spare} {
      set spare_core_area [expr {$spare_core_area + $area}]
      incr spare_core_cells
    }
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set antenna_area [expr {$antenna_area + $area}]
    incr antennas
    if {$spare} {
      set spare_antenna_area [expr {$spare_antenna_area + $area}]
      incr spare_antennas
    }
  }
}
if {$cell_area <= 0} {
  stop "no standard cells in $odb"
}
if {abs($own_area - $cell_area) > 1e-6 * $cell_area} {
  stop [format "area: own sum %.1f um2 differs from std_cell_area %.1f um2" $own_area $cell_area]
}
say "area: std_cell_area counts LEF class CORE without fill (logic, flops, clock gates, buffers, delay and tie cells), not antenna diodes, fill, macros or pads"
say [format "area: %d spare cells of %.1f um2 without their %d antenna diodes, %.2f%% of std_cell_area %.1f um2 in %d cells" \
  $spare_core_cells $spare_core_area $spare_antennas [expr {100.0 * $spare_core_area / $cell_area}] $cell_area $cells]
set total_area [expr {$cell_area + $antenna_area}]
set spare_total [expr {$spare_core_area + $spare_antenna_area}]
say [format "area: %d spare cells of %.1f um2 with their antenna diodes, %.2f%% of %.1f um2 in %d cells with %d antenna diodes" \
  [expr {$spare_core_cells + $spare_antennas}] $spare_total [expr {100.0 * $spare_total / $total_area}] \
  $total_area [expr {$cells + $antennas}] $antennas]

# Find the row point farthest from a cluster
# Every row is sampled at 5 um steps from its west end, on its centre line,
# and points in a macro or its halo blockage are skipped. The second figure
# also leaves out each macro group grown by 40 um, because the group's
# channel is kept clear of spares by design.
if {[llength $centres] == 0} {
  stop "no cluster to measure distances to"
}
set step 5.0
set group_margin 40.0
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

# Bound each macro group
set group_boxes {}
foreach macro [find_macros] {
  lassign $macro inst group index
  set box [$inst getBBox]
  set corners [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  if {[dict exists $group_boxes $group]} {
    lassign [dict get $group_boxes $group] x0 y0 x1 y1
    lassign $corners bx0 by0 bx1 by1
    set corners [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
  }
  dict set group_boxes $group $corners
}
if {[dict size $group_boxes] == 0} {
  stop "no macro groups in $odb"
}
set group_keep_out {}
dict for {group corners} $group_boxes {
  lassign $corners x0 y0 x1 y1
  lappend group_keep_out [list [expr {$x0 - $group_margin}] [expr {$y0 - $group_margin}] [expr {$x1 + $group_margin}] [expr {$y1 + $group_margin}]]
  say [format "distance: macro group %s spans (%.1f, %.1f) to (%.1f, %.1f), grown by %.0f um" $group $x0 $y0 $x1 $y1 $group_margin]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set points {all 0 outside 0}
set skipped 0
set worst {}
foreach set_name {all outside} {
  dict set worst $set_name Euclidean {-1 0 0 ""}
  dict set worst $set_name Manhattan {-1 0 0 ""}
}
set rows [$block getRows]
say "sampling [llength $rows] rows against [llength $centres] cluster centres"
foreach row $rows {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set row_x0 [expr {[$box xMin] / $dbu}]
  set row_x1 [expr {[$box xMax] / $dbu}]
  for {set x $row_x0} {$x <= $row_x1 + 1e-6} {set x [expr {$x + $step}]} {
    if {[inside $x $y $keep_out]} {
      incr skipped
      continue
    }
    set near_euclid -1
    set near_manhattan -1
    foreach centre $centres {
      lassign $centre name cx cy
      set dx [expr {abs($x - $cx)}]
      set dy [expr {abs($y - $cy)}]
      set square [expr {$dx * $dx + $dy * $dy}]
      if {$near_euclid < 0 || $square < $near_euclid} {
        set near_euclid $square
        set euclid_name $name
      }
      if {$near_manhattan < 0 || $dx + $dy < $near_manhattan} {
        set near_manhattan [expr {$dx + $dy}]
        set manhattan_name $name
      }
    }
    set near_euclid [expr {sqrt($near_euclid)}]
    set sets {all}
    if {![inside $x $y $group_keep_out]} {
      lappend sets outside
    }
    foreach set_name $sets {
      dict incr points $set_name
      if {$near_euclid > [lindex [dict get $worst $set_name Euclidean] 0]} {
        dict set worst $set_name Euclidean [list $near_euclid $x $y $euclid_name]
      }
      if {$near_manhattan > [lindex [dict get $worst $set_name Manhattan] 0]} {
        dict set worst $set_name Manhattan [list $near_manhattan $x $y $manhattan_name]
      }
    }
  }
}
if {[dict get $points all] == 0 || [dict get $points outside] == 0} {
  stop "no row point outside the macro halos or outside the grown macro groups"
}
set labels [list all "every row point" outside [format "outside the macro groups grown by %.0f um" $group_margin]]
say "distance: [dict get $points all] row points on [llength $rows] rows, $skipped in macros and halos skipped,\
  [expr {[dict get $points all] - [dict get $points outside]}] of them inside the grown macro groups"
foreach set_name {all outside} {
  foreach kind {Euclidean Manhattan} {
    lassign [dict get $worst $set_name $kind] distance x y name
    say [format "distance: %s, %d points, largest %s %.1f um, from (%.1f, %.2f) to %s" \
      [dict get $labels $set_name] [dict get $points $set_name] $kind $distance $x $y $name]
  }
}

set failed_clusters [expr {[llength $clusters] - $passed}]
if {$failures > 0} {
  say "FAIL $failed_clusters of [llength $clusters] clusters failed, $failures failed items in all"
  exit 1
}
say "$passed clusters passed"
