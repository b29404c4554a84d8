# ============================================================================
# clock_sinks.tcl: clk arrivals along the flat tree, both levels
# ============================================================================

set corner $::env(FLAT_CORNER)
set output $::env(FLAT_OUTPUT)

source flow/trg_top/settings.tcl

# ----------------------------------------------------------------------------
# Views, netlists and parasitics
# ----------------------------------------------------------------------------

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_lef $::env(FLAT_SRAM_LEF)
read_liberty $::env(KIT_LIB_$corner)
read_liberty $::env(FLAT_SRAM_LIB)
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier trg_top

set engines [get_cells -filter "ref_name =~ ${engine_master}*" *]
read_spef $::env(FLAT_TOP_SPEF)
foreach engine $engines {
    read_spef -path [get_full_name $engine] $::env(FLAT_ENGINE_SPEF)
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Each clk rise sink is traced back to the root. Every pin on the way is
# written once with its mid arrival, and each sink with its driver chain.

proc mid_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 5 $pin }
    foreach transition {r f} {
        if {[regexp "\\(clk \\^\\) \[^\n\]*$transition (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return "none"
}

set seen [dict create]
set sinks [open $output/sinks.txt w]
set pins  [open $output/pins.txt w]
set registers [all_registers -clock_pins -rise_clock clk]
set macros [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "lib_pin_name == clk0"]
foreach pin [concat $macros $registers] {
    set name [get_full_name $pin]
    set chain {}
    set current $pin
    while {1} {
        set net [get_nets -quiet -of_objects $current]
        if {![llength $net]} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set driver [lindex $driver 0]
        set cell [get_cells -of_objects $driver]
        set reference [get_property $cell ref_name]
        lappend chain [list [get_full_name $current] [get_full_name $driver] $reference]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[regexp {clkbuf|clkinv|buf_|inv_} $reference]} {
            set current [lindex $inputs 0]
        } elseif {[regexp {dlclkp} $reference]} {
            set current [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        } else {
            break
        }
    }
    set gates {}
    foreach link $chain {
        lassign $link load driver reference
        foreach item [list $load $driver] {
            if {![dict exists $seen $item]} {
                dict set seen $item 1
                puts $pins "$item [mid_arrival [get_pins $item]]"
            }
        }
        if {[regexp {dlclkp} $reference]} {
            lappend gates [get_full_name [get_cells -of_objects [get_pins $driver]]]
        }
    }
    puts $sinks "$name [mid_arrival $pin] [llength $chain] [join $gates ,] [lindex $chain end 1]"
}
close $sinks
close $pins
