# ============================================================================
# settings.tcl: trg_engine_b2 layout settings, the second base's partition
# ============================================================================
# Every setting of release 1.0's partition holds, and the spare groups are
# added after the power grid (flow/spares/insert.tcl).

source flow/trg_engine/settings.tcl

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# The mix is the same at both levels. The planned centres are generated from
# the release 1.0 layout (scripts/spare_plan.py). A group keeps 15 um from
# the die edge, where the pins are, from every macro and from the channels
# between macros; it spans at most 70 um in each of its two rows, with one
# free site beside each cell.

set spare_mix              flow/spares/mix.txt
set spare_groups           flow/trg_engine_b2/spare_groups.txt
set spare_edge_keepout     15.0
set spare_macro_clearance  15.0
set spare_channel_max      70.0
set spare_max_span         70.0
set spare_gap_sites        1

# The scan stitch leaves the spares off the chains.
set scan_exclude           {spare_*}
