# Memory BIST as the power workload, for the current density of the macro
# supply connections
include = ["signoff/baguio.limits.toml", "signoff/baguio_eco3_chip.toml"]
name = "baguio_eco3"

# Window on the first BIST of the bist run, in which no trigger arrives,
# between the two times that the testbench prints
[power]
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
