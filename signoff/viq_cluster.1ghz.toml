# Cluster, 1.0 GHz grade: core_clk at 1.0 ns: modes, with the grade's values (flow/grades/1ghz.sdc)
# read ahead of each mode's constraints

[[mode]]
name = "func"
sdc = ["flow/grades/1ghz.sdc", "flow/viq_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/grades/1ghz.sdc", "flow/viq_cluster/shift.sdc"]
