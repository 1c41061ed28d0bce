# ============================================================================
# sbs_overlap.toml  the overlap run of sbs_loop_tb, a listed miss
# ============================================================================
include = ["signoff/sbs.toml"]

# The run fails while the loop phases run strictly in turn (signoff/pending),
# so it stays out of sbs.toml, where coverage and mutants would stop at it.
# Coverage shows its failure:
#   signoff run signoff/sbs_overlap.toml --only coverage
[[extra_bench]]
top      = "sbs_loop_tb"
files    = ["tb/sbs_loop_tb.sv"]
plusargs = ["+test=overlap"]
