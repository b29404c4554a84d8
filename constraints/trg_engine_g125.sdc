# ============================================================================
# trg_engine_g125.sdc: clock, modes and port budgets of the engine
# ============================================================================
# The 125 MHz speed grade: the constraints of release 1.3 with clk at
# 8.000 ns and the top's side of every port at 60% of it, 4.8 ns.
#
# SIGNOFF_MODE selects func or scan. Without it (the layout flow) the clock
# runs at the functional period with scan_en and test_mode left free, so that
# placement and repair also see the shift paths.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 8.000
if {$mode eq "scan"} {
    set period 50.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds the test controls low, as the chip's test
    # controller does outside test.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "scan"} {
    # Scan shift holds both test controls high for the whole shift.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top's side of every port has 60% of the period, counted from the mean
# clock arrival at the engine's registers: 4.8 ns in function and 30 ns in
# scan shift.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set top_side 4.8
if {$mode eq "scan"} {
    set top_side 30.0
}

# Events
set events [get_ports {evt_valid evt_events[*]}]
set_input_delay {*}$outside -max $top_side $events
set_input_delay {*}$outside -min 0.0       $events

# Register bus
set register_bus [get_ports {reg_write reg_read reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max $top_side $register_bus
set_input_delay {*}$outside -min 0.0       $register_bus

set read_back [get_ports {eng_rdata[*] eng_rvalid}]
set_output_delay {*}$outside -max $top_side $read_back
set_output_delay {*}$outside -min 0.0       $read_back

# Arming and trigger
set arm_requests [get_ports {xarm_arm xarm_disarm}]
set_input_delay {*}$outside -max $top_side $arm_requests
set_input_delay {*}$outside -min 0.0       $arm_requests

set engine_state [get_ports {eng_trigger eng_arm_out eng_armed}]
set_output_delay {*}$outside -max $top_side $engine_state
set_output_delay {*}$outside -min 0.0       $engine_state

# Reset
set_input_delay {*}$outside -max $top_side [get_ports rst_n]
set_input_delay {*}$outside -min 0.0       [get_ports rst_n]

# Test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $top_side $test_inputs
set_input_delay {*}$outside -min 0.0       $test_inputs

set_output_delay {*}$outside -max $top_side [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0       [get_ports {scan_out[*]}]
