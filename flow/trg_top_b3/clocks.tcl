# clocks.tcl: release 1.0's top-level clocks
source flow/trg_top/clocks.tcl
