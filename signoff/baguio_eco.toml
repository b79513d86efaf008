# Sign-off of release 1.4, the ADC format change made in the metal of release 1.3
include = ["signoff/baguio.limits.toml", "signoff/baguio_eco_chip.toml"]
name = "baguio_eco"

# Power over the last B pulse of the workload run, as for release 1.3
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Metal-only change on the rebuilt release 1.3 database
# Only Metal1 to Metal3 with Via1 and Via2 may change. Of the used spare
# cells only the three flops are named: the clock tree comparison lists them
# as new sinks, no kept item lists the other nine, and the check fails on a
# name that matches no change.
[frozen]
start = "build/baguio/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_1_2_ff_0", "spare_2_1_ff_0", "spare_2_2_ff_0"]
reason = "the holding (spare_2_1_ff_0), pending (spare_2_2_ff_0) and active (spare_1_2_ff_0) flops of adc_format, spare flops that the change clocks from functional leaf nets, so that the clock tree comparison lists them as new sinks"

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

# Coverage exclusions
[[coverage.exclude]]
module = "mbist"
text = ["bist_state <= (bist_fail == '0) ? PASSED : FAILED;"]
reason = "FAILED needs a macro that returns a wrong word, and no input at the chip pins can make the fault-free macro models do that"
# Verification of the patched RTL (end)
