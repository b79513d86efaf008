# Sign-off of the chip
# Power, drop and current density are taken over the last B pulse of the
# workload run, under full-scale sea clutter, between the two times that the
# testbench prints.
include = ["signoff/baguio_chip.toml"]
name = "baguio"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
