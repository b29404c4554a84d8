# ============================================================================
# pnr_top_hooks.tcl: laypnr commands behind the trg_top layout stages
# ============================================================================
# The top's stages under flow/ keep to OpenROAD's commands and call these
# procs where laypnr has a command or option of its own.

# ----------------------------------------------------------------------------
# Repair settings
# ----------------------------------------------------------------------------

# Repair would also buffer nets against crosstalk, which no limit of the
# design asks for, and those buffers crowd the channels. The cures are
# turned off, and the setting is kept in the database.
proc pnr_top_repair_settings {} {
    set_signoff_parts -noise_cures 0
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Without -max_skew the tree builder spends skew on timing. -max_slew bounds
# the slew at the register clock pins, and the clustering options the span
# and count of the sinks on each leaf. A level that sets cts_timing_driven
# to 0 has the tree built without looking at the data paths (-no_timing).
proc pnr_top_clock_tree {root_buffer buffers max_skew max_slew leaf_diameter leaf_size} {
    set extra {}
    if {[info exists ::cts_timing_driven] && !$::cts_timing_driven} {
        lappend extra -no_timing
    }
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers \
        -max_skew $max_skew -max_slew $max_slew \
        -sink_clustering_max_diameter $leaf_diameter \
        -sink_clustering_size $leaf_size {*}$extra
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The design with the layouts of its cells and macros, in one GDS file.
proc pnr_top_write_gds {technology cells gds} {
    write_gds -tech $technology -cells $cells $gds
}

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# Evens out the routed clock trees, routing and extracting each round again.
# Rounds are judged by skew and by the slew at the register clock pins.
proc pnr_top_even_clock_tree {max_skew max_slew route_args extract_args} {
    repair_clock_tree -max_skew $max_skew -max_slew $max_slew \
        -route_args $route_args -extract_args $extract_args
}

# The same, with each round judged by skew alone and rounds that some clock
# loses made again.
proc pnr_top_even_clock_tree_by_skew {max_skew max_slew rounds route_args extract_args} {
    repair_clock_tree -max_skew $max_skew -max_slew $max_slew -judge_by skew \
        -rounds $rounds -more_rounds -route_args $route_args -extract_args $extract_args
}

# Repairs setup, hold and limits on extracted parasitics, routing and
# extracting each round again; rounds that lose are taken back.
proc pnr_top_repair_routed {setup_margin hold_margin route_args extract_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args $route_args -extract_args $extract_args
}

# Markers of the router's checker on the routed design, written to a report.
proc pnr_top_router_violations {report} {
    detailed_route -check_only -output_drc $report
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $count
}

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Detailed route of a change that may add no cell: antennas are cured by
# metal bridges to another layer alone, never by a diode or a repeater.
proc pnr_top_route_metal_only {report bottom top} {
    detailed_route -output_drc $report -verbose 1 -bridge_antennas \
        -bottom_routing_layer $bottom -top_routing_layer $top
}
