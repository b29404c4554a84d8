# ============================================================================
# pnr_hooks.tcl: laypnr commands behind the layout stages
# ============================================================================
# The stages under flow/ keep to OpenROAD's commands. Where laypnr has a
# command or option of its own for a step, the stage calls the proc of that
# step here, so that another router needs only a new copy of this file.

# ----------------------------------------------------------------------------
# Repair settings
# ----------------------------------------------------------------------------

# laypnr's repairs also buffer nets against crosstalk, which no limit of the
# design asks for, so that cure is turned off. It is kept in the database.
proc pnr_repair_settings {} {
    set_signoff_parts -noise_cures 0
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Without -max_skew the tree builder spends skew on timing.
proc pnr_clock_tree {root_buffer max_skew} {
    clock_tree_synthesis -root_buf $root_buffer -max_skew $max_skew
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

proc pnr_write_gds {technology cells gds} {
    write_gds -tech $technology -cells $cells $gds
}

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# Repairs setup, hold and limits on extracted parasitics, routing and
# extracting each round again; rounds that lose are taken back.
proc pnr_repair_routed {setup_margin hold_margin route_args extract_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args $route_args -extract_args $extract_args
}

# Markers of the router's checker on the routed design, written to a report.
proc pnr_router_violations {report} {
    detailed_route -check_only -output_drc $report
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $count
}
