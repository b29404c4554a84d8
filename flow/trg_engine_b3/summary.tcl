# summary.tcl: the stage summaries of release 1.0's partition
source flow/trg_engine/summary.tcl
