# pins.tcl: release 1.0's top-level pins, so that the grade drops into the same package
source flow/trg_top/pins.tcl
