# Damaged database copies for the own checks

set damage $::env(DAMAGE)
read_db $::env(DAMAGE_ODB)
set block [ord::get_db_block]

switch $damage {
  clock {
    # Swap the first trunk buffer for a delay cell
    set inst [$block findInst core_clk_trunk_buf_1]
    if {$inst eq "NULL"} {
      error "damage_copy: no trunk buffer core_clk_trunk_buf_1 in $::env(DAMAGE_ODB)"
    }
    # The flow marks the trunk dont_touch, which swapMaster refuses
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    puts "damage_copy: core_clk_trunk_buf_1 is now [[$inst getMaster] getName]"
  }
  macros {
    # Remove the eight SRAM macros
    set removed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "damage_copy: removed $removed macros"
  }
  pairs {
    # Feed an ADC register from a ring register
    set source [$block findInst {u_core.u_ring.frame\[0\]}]
    set sink [$block findInst u_core.u_adc_capture.armed]
    if {$source eq "NULL" || $sink eq "NULL"} {
      error "damage_copy: no u_core.u_ring.frame\[0\] or u_core.u_adc_capture.armed in $::env(DAMAGE_ODB)"
    }
    set data [$sink findITerm D]
    $data disconnect
    $data connect [[$source findITerm Q] getNet]
    puts "damage_copy: [$sink getName]/D now on [[[$source findITerm Q] getNet] getName]"
  }
  default {
    error "damage_copy: unknown damage $damage"
  }
}

write_db $::env(DAMAGE_OUT)
puts "damage_copy: wrote $::env(DAMAGE_OUT)"
