# Port budgets, scan and mutant settings of the tile that every speed grade shares, and the
# frozen design and its ECO. Each grade's modes and issue-link budgets are in
# signoff/viq_tile.GRADE.toml.

# Port budgets of the tile, derived from the cluster's: spine registers at the inner edge, at
# the same delay in every grade
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "free_count*"
modes = ["func"]
output_ns = [0.0, 0.3]
load_ff = 10

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "wr*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "tag_*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cfg_credits*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops after the floorplan and stitches the chains after global placement"

# Mutants
[[mutants.keep]]
module = "viq_clock_gate"
reason = "the wrapper holds the kit's clock-gate cell, whose latch must be simulated with the kit's model so that gated registers sample on the same edge as the rest"
