# ============================================================================
# sbs_loop.toml  power of sbs_top in RUN with the loop closed
# ============================================================================
include = ["signoff/sbs.toml"]

# Run with --only power, because the locked power goal is set for the workload.

# One round of the closed loop on the model's loop vectors (INT_FRAMES 8),
# from the tracking enable rising for the second INTEGRATE to just before it
# rises for the third: INTEGRATE, FIT with the next integration beside it,
# LOAD and WAIT. The times hold for the testbench at seed 1 (checked again
# for run state-2.0b) and must be taken again from the loop phases if the
# RTL, testbench or vectors change.
[power]
workload = "test=loop_vectors"
from_ns  = 546500                  # tracking clock starts at 546,502.3 ns
to_ns    = 599520                  # and again at 599,524.5 ns
