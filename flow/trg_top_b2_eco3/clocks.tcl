# clocks.tcl: the clocks of the ECO 2 top, which ECO 3 keeps
source flow/trg_top/clocks.tcl
