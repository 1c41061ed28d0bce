# ============================================================================
# sbs_loop.toml  power of sbs_top in RUN with the loop closed
# ============================================================================
include = ["signoff/sbs.toml"]

# Run with --only power, because the locked power goal is set for the workload.

# One round of the closed loop on the model's loop vectors (INT_FRAMES 8),
# from the tracking enable rising for the second INTEGRATE to just before it
# rises for the third. The times hold for the testbench at seed 1 and must be
# taken again from the loop phases if the RTL, testbench or vectors change.
[power]
workload = "test=loop_vectors"
from_ns  = 544200                  # tracking enable rises at 544,202.5 ns
to_ns    = 597220                  # and again at 597,224.8 ns
