# Baguio-PC damaged pad ring for the placement check's own test

read_db $::env(DAMAGE_ODB)
set block [ord::get_db_block]

# Find the pads of dsp_valid and trig by their port nets
proc pad_of {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  error "damage_pads: no pad on port $port"
}
set moved [pad_of dsp_valid]
set south [pad_of trig]

# Move the dsp_valid pad from the east edge to the south edge
# It keeps its place along the edge and lands on top of a south pad, which
# the placement check does not judge.
set along [[$moved getBBox] yMin]
$moved setPlacementStatus PLACED
$moved setOrient [$south getOrient]
$moved setLocation $along [[$south getBBox] yMin]
$moved setPlacementStatus FIRM
set box [$moved getBBox]
set dbu [$block getDbUnitsPerMicron]
puts [format "damage_pads: %s moved to the south edge at (%.2f, %.2f) um, %s" \
  [$moved getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$moved getOrient]]

write_db $::env(DAMAGE_OUT)
puts "damage_pads: wrote $::env(DAMAGE_OUT)"
