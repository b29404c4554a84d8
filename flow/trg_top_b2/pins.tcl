# pins.tcl: release 1.0's top-level pins
source flow/trg_top/pins.tcl
