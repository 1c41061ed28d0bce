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
except = ["u_regs.window_*", "u_estimator.lower_q*", "u_estimator.upper_q*", "u_estimator.window_hit*",
          "u_estimator.window_low_part*", "u_estimator.window_high_part*",
          "u_regs._*", "u_estimator._*", "u_power._*", "u_fir._*", "u_fft._*", "place*",
          "clkbuf_leaf_2_clk_aon", "clkbuf_leaf_3_clk_aon", "clkbuf_leaf_5_clk_aon", "clkbuf_leaf_23_clk_aon",
          "clkbuf_leaf_34_clk_estimator_tap", "clkbuf_leaf_35_clk_estimator_tap", "clkbuf_leaf_40_clk_estimator_tap",
          "clkbuf_leaf_42_clk_estimator_tap", "clkbuf_leaf_48_clk_estimator_tap", "clkbuf_leaf_50_clk_estimator_tap"]
reason = "the window's 64 new registers are new clock sinks on existing leaves; the gates (and placement buffers) of the replaced cones in u_regs, u_estimator, u_power and u_fir, and of the five FFT twiddle registers whose cones are taken from the new netlist, are swept as dead; the ten leaf drivers named (clkbuf_leaf_*), whose sinks the new registers pushed over 0.215 ns of clock slew at slow, are resized in place from sg13g2_buf_2 to sg13g2_buf_4 by the timing round (flow/eco_timing.tcl, clock leaves), which keeps the clock slew within 150 ps at typical"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# From the patch (make eco-window, build/eco/patch.txt): 1,984 cone gates and
# 64 registers, of which 693 gates are the cones of the five FFT twiddle
# registers listed in eco/undecided_registers.txt. Cells: those 2,048, the
# 978 decoupling cells that the first patch displaced (each at most once), a
# tenth of the patch for repair buffers and a twentieth for diodes. Nets: one
# driven by each patch cell, as many again for their inputs and the replaced
# data inputs, and the same number once more for neighbours whose low wires
# cross the new cells.
[[goal]]
figure = "cells_added"
max    = 3500

[[goal]]
figure = "nets_rerouted"
max    = 8500

[[goal]]
figure = "cells_moved"
max    = 0
