# Idle chip between bearings as the power workload
include = ["signoff/baguio.limits.toml", "signoff/baguio_eco2_chip.toml"]
name = "baguio_eco2"

# Window from the last display word of the workload run's bearing to just
# before the run ends, as for release 1.3 and 1.4
[power]
workload = "test=workload"
from_ns = "power_to_ns"
to_ns = 455000.0
