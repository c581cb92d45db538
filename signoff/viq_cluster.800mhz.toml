# Cluster, 0.8 GHz grade: core_clk at 1.25 ns: modes, with the grade's values (flow/grades/800mhz.sdc)
# read ahead of each mode's constraints

[[mode]]
name = "func"
sdc = ["flow/grades/800mhz.sdc", "flow/viq_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/grades/800mhz.sdc", "flow/viq_cluster/shift.sdc"]
