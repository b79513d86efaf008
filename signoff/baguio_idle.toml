# Idle chip between bearings as the power workload
include = ["signoff/baguio_chip.toml"]
name = "baguio"

# Window from the last display word of the workload run's bearing to just
# before the run ends at 455,970 ns. The sweep is over, so only the ADC
# capture, the FIFO drain and one ring read of the status word are active.
[power]
workload = "test=workload"
from_ns = "power_to_ns"
to_ns = 455000.0
