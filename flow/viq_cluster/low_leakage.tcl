# Leakage recovery by threshold swap on the released layout

source flow/lib/low_leakage.tcl
