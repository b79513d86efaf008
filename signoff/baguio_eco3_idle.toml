# Idle chip between bearings as the power workload
include = ["signoff/baguio.limits.toml", "signoff/baguio_eco3_chip.toml"]
name = "baguio_eco3"

# Window from the last display word of the workload run's bearing to just
# before the run ends, as for release 1.3, 1.4 and 1.5
[power]
workload = "test=workload"
from_ns = "power_to_ns"
to_ns = 455000.0
