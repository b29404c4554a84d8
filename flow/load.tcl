# ============================================================================
# load.tcl: views, design and constraints for any stage
# ============================================================================
# CORNERS (default "ss ff") picks the timing corners of the session. Extra
# views come from STAGE_LEFS and STAGE_LIBS_<corner>, such as macro views.

set level $::env(LEVEL)

# The module of the level, when it differs from the level's name: the
# second-base levels keep the module names of release 1.0.
set design $level
if {[info exists ::env(STAGE_DESIGN)]} {
    set design $::env(STAGE_DESIGN)
}

# ----------------------------------------------------------------------------
# Corners and libraries
# ----------------------------------------------------------------------------

set corners {ss ff}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set libraries [list $::env(KIT_LIB_$corner)]
    if {[info exists ::env(STAGE_LIBS_$corner)]} {
        lappend libraries {*}$::env(STAGE_LIBS_$corner)
    }
    foreach liberty $libraries {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $liberty
        } else {
            read_liberty $liberty
        }
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $::env(KIT_TECH_LEF)
    read_lef $::env(KIT_CELL_LEF)
    if {[info exists ::env(STAGE_LEFS)]} {
        foreach lef $::env(STAGE_LEFS) {
            read_lef $lef
        }
    }
    read_verilog $::env(STAGE_INPUT)
    link_design $design
}

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------

set sdc constraints/$design.sdc
if {[info exists ::env(STAGE_SDC)]} {
    set sdc $::env(STAGE_SDC)
}
read_sdc $sdc

source $::env(KIT_RC)

# Both levels route signals on met1 to met4; met5 is the top's supply layer.
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    set_routing_layers -signal met1-met4
}

# Probe cells carry metal on every layer, and the lpflow cells belong to
# other power domains.
set_dont_use [get_lib_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}]
