# Tile, 1.0 GHz grade: core_clk at 1.0 ns: modes, with the grade's values (flow/grades/1ghz.sdc)
# read ahead of each mode's constraints, and the budgets of the issue link and scan ports, which
# follow the top's period; they equal those in flow/grades/1ghz.sdc

[[mode]]
name = "func"
sdc = ["flow/grades/1ghz.sdc", "flow/viq_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/grades/1ghz.sdc", "flow/viq_tile/shift.sdc"]

# Issue link through port buffers in the outer channel: the top's 50% of the period outside
# the cluster, its port buffer, and 50 ps of margin
[[timing.port]]
name = "iss_credit"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "iss_*"
modes = ["func"]
output_ns = [0.0, 0.6]
load_ff = 5

# Scan ports, carried along the spine from and to the west edge
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
