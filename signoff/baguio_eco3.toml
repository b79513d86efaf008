# Sign-off of release 1.6: ring writes refused and status reads whole at a core reset, mended in the metal of release 1.5
include = ["signoff/baguio.limits.toml", "signoff/baguio_eco3_chip.toml"]
name = "baguio_eco3"

# Power over the last B pulse of the workload run, as for release 1.3
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Metal-only change on the rebuilt release 1.5 database
# Only Metal1 to Metal3 with Via1 and Via2 may change. The change uses spare
# gates alone, so the clock tree keeps its cells, places and sinks.
[frozen]
start = "build/baguio_eco2/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Verification of the patched RTL (begin)
# Clock gate testbench, counted for coverage and mutants
[[extra_bench]]
top = "gating_tb"
files = ["tests/gating_tb.sv"]
plusargs = ["+test=gates_restart", "+test=gates_bist_drain", "+test=gates_config"]

# ADC format testbench, counted for coverage and mutants
[[extra_bench]]
top = "adc_format_tb"
files = ["eco/tests/adc_format_tb.sv"]
plusargs = ["+test=offset_binary", "+test=mid_bearing", "+test=readback", "+test=resets_core", "+test=resets_ring"]

# Reset crossing testbench, its cases that need no skewed copies, counted for
# coverage and mutants. The crossing cases need the skewed copies that make
# eco3-bench writes, and run there.
[[extra_bench]]
top = "reset_tb"
files = ["eco2/tests/reset_tb.sv"]
plusargs = ["+test=ring_sdo_reset", "+test=core_reset_first_write", "+test=core_reset_stopped_write"]

# Coverage exclusions
[[coverage.exclude]]
module = "mbist"
text = ["bist_state <= (bist_fail == '0) ? PASSED : FAILED;"]
reason = "FAILED needs a macro that returns a wrong word, and no input at the chip pins can make the fault-free macro models do that"
# Verification of the patched RTL (end)
