# Speed grade of release 1.2.1: core_clk at 1.25 ns. Its build folders and configurations keep
# the level's plain name, and its layouts are those of that release.
GRADE_SUFFIX :=
# Design files of the frozen RTL; the ECO's are in eco/ECO/
grade_design.viq_tile := designs/viq_tile.json
grade_design.viq_cluster := design.json
# Synthesis of the frozen RTL needs no patched copy.
GRADE_SOURCES :=
