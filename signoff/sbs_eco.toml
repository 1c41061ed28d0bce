# ============================================================================
# sbs_eco.toml  sign-off of release 1.2, the delay window ECO
# ============================================================================
# Run from the root of the patched copy (make eco-source), whose design.json,
# RTL, testbench and vectors are release 1.2's, with -D variant naming the
# ECO's final database. files.synth is then the copy's own synthesis.
include = ["signoff/sbs.toml"]

# ----------------------------------------------------------------------------
# Frozen against release 1.1
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/results/ihp-sg13g2/sbs_top/base_eco2/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.window_*", "u_regs.window_limit_q*", "u_estimator.lower_q*", "u_estimator.upper_q*",
          "u_estimator.window_hit*", "decap_*", "u_regs._*", "u_estimator._*", "_*"]
reason = "new registers of the window (clock sinks on existing leaves); decoupling cells removed beside the new cells; dead gates of the replaced cones swept"
