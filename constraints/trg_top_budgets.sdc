# ============================================================================
# trg_top_budgets.sdc: partition port budgets for the top's layout flow
# ============================================================================
# The top's layout reads this file after constraints/trg_top.sdc. Sign-off
# reads trg_top.sdc alone, and the flat timing check judges the budgets.

set partition_budget    5.5
set partition_insertion 1.2

set engine_inputs  [get_pins {u_engine*/evt_* u_engine*/reg_* u_engine*/xarm_* u_engine*/rst_n}]

# Into the partitions
# The engines are timed by views that state only their pin registers' setup,
# so the top's side of each input would be free to take most of the period.
# This bound holds it to the partition's 5.5 ns, counted from the engine's
# registers, which sit 1.3 to 1.6 ns behind its clock pin at ss, so the
# bound takes the least with some margin.
set_max_delay [expr {$partition_budget + $partition_insertion}] -to $engine_inputs
