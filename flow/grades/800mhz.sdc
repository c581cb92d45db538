# Speed grade 0.8 GHz: values that both levels' constraints read (ps)

set ::grade_name 0.8GHz
set ::grade_core_period 1250

# Tile port budgets: delay outside the tile, derived from the top's paths
# (doc/specification.rst, Timing budgets)
# Spine: column and capture registers at the inner edge
set ::grade_tile_spine_in 300
set ::grade_tile_spine_out 300
# Issue link: 625 ps outside the cluster plus the port buffer, and 50 ps of margin
set ::grade_tile_credit_in 750
set ::grade_tile_issue_out 725
# Scan ports: the same as the spine's
set ::grade_tile_scan_in 300
set ::grade_tile_scan_out 300
