# summary.tcl: the partition's stage summaries, as at release 1.0
source flow/trg_engine/summary.tcl
