# Speed grade 1.0 GHz: values that both levels' constraints read (ps)

set ::grade_name 1GHz
set ::grade_core_period 1000

# Tile port budgets: delay outside the tile, derived from the top's paths as in the 0.8 GHz
# grade (doc/specification.rst, Speed grade at 1.0 GHz)
# Spine: the same registers and wires at the top, so the same delay in ps
set ::grade_tile_spine_in 300
set ::grade_tile_spine_out 300
# Issue link: 500 ps outside the cluster (50% of the period) plus the port buffer, and 50 ps
# of margin
set ::grade_tile_credit_in 625
set ::grade_tile_issue_out 600
# Scan ports: the top carries them up to 300 um along the spine from and to the west edge,
# about 380 ps at SS, with 40% of the period (400 ps) outside the cluster. With 20 ps of
# margin that leaves 160 ps inside the tile. At the spine's 300 ps, a chain that ended on a
# flop of the 19-load tag bus took 290 ps to scan_out, and hold cells on scan_in took as
# much; the top then missed both by 100 to 250 ps.
set ::grade_tile_scan_in 800
set ::grade_tile_scan_out 800
