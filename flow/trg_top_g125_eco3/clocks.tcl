# clocks.tcl: the clocks of the speed grade's top, which ECO 3 keeps
source flow/trg_top_g125/clocks.tcl
