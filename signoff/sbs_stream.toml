# ============================================================================
# sbs_stream.toml  power of sbs_top in RUN with the loop open
# ============================================================================
include = ["signoff/sbs.toml"]

# Run with --only power, because the locked power goal is set for the workload.

# The stretch of the workload run in which samples stream with the loop open.
# The rest of that run is HOLD while the tables load over the ring. The times
# hold for the testbench at seed 1.
[power]
workload = "test=workload"
from_ns  = 493400
to_ns    = 504240
