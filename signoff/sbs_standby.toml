# ============================================================================
# sbs_standby.toml  power of sbs_top in STANDBY
# ============================================================================
include = ["signoff/sbs.toml"]

# Run with --only power, because the locked power goal is set for the workload.

# The ring run never leaves STANDBY. The window opens after both resets are
# released and closes before the first timeout test stops clk_smp (78,979.8 ns).
[power]
workload = "test=ring"
from_ns  = 1000
to_ns    = 78900
