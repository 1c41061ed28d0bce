# ============================================================================
# sbs.toml  sign-off configuration of the sbs level
# ============================================================================
# The locked limits, and the IR-drop feed points at the chip's TopMetal2
# crossings (written by flow/power_sources.py, make power-sources)
include = ["signoff/sbs.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 8

# The variant names the database: base is the routed base, and make signoff
# passes the ECO round's variant (base_eco), which is the release
[vars]
variant = "base"

[files]
synth = "build/synth/sbs_top.v"
odb   = "build/flow/results/ihp-sg13g2/sbs_top/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/sbs_top/$variant/6_final.gds"

# The committed feed points of the IR-drop analysis must be those of the final
# database (make signoff writes them again before the run)
[[rebuilt]]
committed = "signoff/power_sources.toml"
built     = "build/signoff/power_sources.toml"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sbs_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sbs_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sbs_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sbs_sram_models.sv"]

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# Directed runs of the loop schedule, BAD_FRAMES, the drain sequence and the
# edge bins of the fit
[[extra_bench]]
top      = "sbs_loop_tb"
files    = ["tb/sbs_loop_tb.sv"]
plusargs = ["+test=loop_start", "+test=loop_stop", "+test=int_frames", "+test=standby", "+test=overlap",
            "+test=drain", "+test=edge_bins"]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chain ends are live clk_smp paths in func once the chains are stitched, so
# they get half a cycle outside. Every port of the shift mode gets a quarter of
# the 40 ns clk_scan period outside, in and out.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the physical flow; the RTL declares the ports and ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latch where scan chain 7 passes from the clk_smp tree to the clk_ring tree"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req_q", "u_regs.ack_q", "u_regs.ready_q"]
reason = "request, acknowledge and ready levels of the register handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.req_write", "u_ring.req_wdata", "u_ring.req_address"]
reason = "held ring payload, stable while the request is high; u_regs loads it only on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rsp_rdata", "u_regs.rsp_status"]
reason = "held result, stable while the acknowledge is high; u_ring loads it only on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_smp_n", "rst_ring_n"]
reason = "each reset pin reaches only its two-flop reset synchroniser"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["u_ring.rdata_q"]
to     = ["scan_out"]
reason = "scan_out[7] carries the last flop of chain 7, a bit of u_ring.rdata_q that placement picks, which only the tester samples, and only in shift"
