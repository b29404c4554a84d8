# ============================================================================
# trg_top_g125.sdc: clocks, modes and port budgets of the top
# ============================================================================
# The 125 MHz speed grade: the constraints of release 1.3 with clk at
# 8.000 ns (axi_clk, divided by 2, at 16.000 ns). The port delays stay in ns,
# since board and neighbour delays do not scale with the clock.
#
# SIGNOFF_MODE selects func or scan. Without it (the layout flow) the clocks
# run at their functional periods with scan_en and test_mode left free, so
# that placement and repair also see the shift paths.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set period 8.000
if {$mode eq "scan"} {
    set period 50.0
}
create_clock -name clk -period $period [get_ports clk]

# The chip's clock controller delivers axi_clk as clk divided by 2, its rising
# edges on every second rising edge of clk at the boundary. In scan shift it
# is the shift clock itself. The port carries the divided clock, so the clock
# is defined there, with clk as its source.
set axi_divide 2
if {$mode eq "scan"} {
    set axi_divide 1
}
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by $axi_divide [get_ports axi_clk]

set_clock_uncertainty -setup 0.3  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only, which every corner uses.
set sram_cells [get_lib_cells -quiet */sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}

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
# Drivers, loads and slew
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM's own 0.04 ns limit on its address and mask pins is met by no
# cell, so the flow reads a view without it and this limit binds instead.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the top's registers.

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

set samples   [get_ports {samp_valid samp_data[*]}]
set reports   [get_ports {trig_strobe trig_engine[*] trig_timestamp[*]}]
set arm_in    [get_ports {arm_in[*]}]
set arm_out   [get_ports {arm_out[*]}]
set axi_in    [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
                          s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*]
                          s_axi_rready}]
set axi_out   [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                          s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set scan_in   [get_ports {scan_en scan_in[*]}]
set scan_out  [get_ports {scan_out[*]}]

if {$mode ne "scan"} {
    # Sample inputs from the deskew block
    set_input_delay {*}$outside -max 3.7 $samples
    set_input_delay {*}$outside -min 0.0 $samples

    # Trigger report to the memory controller
    set_output_delay {*}$outside -max 4.6 $reports
    set_output_delay {*}$outside -min 0.0 $reports

    # Arm pins on the board
    set_input_delay  {*}$outside -max 5.0 $arm_in
    set_input_delay  {*}$outside -min 0.0 $arm_in
    set_output_delay {*}$outside -max 5.0 $arm_out
    set_output_delay {*}$outside -min 0.0 $arm_out

    # Register port on axi_clk
    set_input_delay  {*}$axi_outside -max 8.3 $axi_in
    set_input_delay  {*}$axi_outside -min 0.0 $axi_in
    set_output_delay {*}$axi_outside -max 8.3 $axi_out
    set_output_delay {*}$axi_outside -min 0.0 $axi_out

    # Scan ports, a fifth of the period
    set scan_budget [expr {0.2 * $period}]
    set_input_delay  {*}$outside -max $scan_budget $scan_in
    set_input_delay  {*}$outside -min 0.0          $scan_in
    set_output_delay {*}$outside -max $scan_budget $scan_out
    set_output_delay {*}$outside -min 0.0          $scan_out
}

if {$mode eq "scan"} {
    # Every port has a fifth of the shift period.
    set shift_budget [expr {0.2 * $period}]
    set inputs  [concat $samples $arm_in $scan_in]
    set outputs [concat $reports $arm_out $scan_out]
    set_input_delay  {*}$outside     -max $shift_budget $inputs
    set_input_delay  {*}$outside     -min 0.0           $inputs
    set_output_delay {*}$outside     -max $shift_budget $outputs
    set_output_delay {*}$outside     -min 0.0           $outputs
    set_input_delay  {*}$axi_outside -max $shift_budget $axi_in
    set_input_delay  {*}$axi_outside -min 0.0           $axi_in
    set_output_delay {*}$axi_outside -max $shift_budget $axi_out
    set_output_delay {*}$axi_outside -min 0.0           $axi_out
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through a synchronizer in
# each domain. Its raw paths are bounded by one clk period, so that every
# synchronizer and every forced output sees it within a cycle, and have no
# hold check because the release is resynchronized.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asynchronous too, and also forces the AXI ready and valid
# outputs low without a clock. Its raw paths are bounded by one axi_clk
# period and have no hold check, for the same reason as rst_n.
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] [expr {$axi_divide * $period}]
set_false_path -hold -from [get_ports axi_rst_n]
