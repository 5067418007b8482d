# Functional peak: four lanes resampling while refill and readout run.
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
