# Baguio-PC timing views of one corner

source $::env(FLOW_DIR)/common.tcl

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set started [clock seconds]

# Pick the Liberty of this corner
# The pads take the kit's own views, as sign-off does. Only this corner is
# loaded, because with several corners in one session the fast model gets the
# slow corner's delays.
set pad_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
switch $corner {
  slow_1p08V_125C { set libraries [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C] }
  typ_1p20V_25C   { set libraries [list sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C] }
  fast_1p32V_m40C { set libraries [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C] }
  default { error "views: unknown corner $corner" }
}
lassign $libraries cells pads macros
read_liberty $platform_dir/lib/$cells.lib
read_liberty $pad_root/$pads.lib
read_liberty $sram_dir/lib/${macro_master}_$macros.lib
puts "views: $corner Liberty read"

read_db $::env(VIEWS_ODB)

# Extract the routed wires
# The kit's rules hold one model (index 0). As in sign-off, the slow corner
# takes 1.12 times its capacitance and the fast corner 0.88 times, with the
# resistance unchanged.
set spef $views/$::env(DESIGN)_$corner.spef
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
switch -glob $corner {
  slow_* { adjust_rc -cc_factor 1.12 -gndc_factor 1.12 }
  fast_* { adjust_rc -cc_factor 0.88 -gndc_factor 0.88 }
}
write_spef $spef
puts "views: wrote $spef ([expr {[clock seconds] - $started}] s)"

# Time the chip on its own parasitics
read_spef $spef
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# Write the timing model
set library $views/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $library
puts "views: wrote $library ([expr {[clock seconds] - $started}] s)"
