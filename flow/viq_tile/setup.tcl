# Stage setup of the flow library, plus the stage reports

source flow/lib/stage.tcl
source flow/lib/report.tcl
