# Bank partition ECO, scan shift

# Release constraints
source [file join [file dirname [info script]] clb_bank_shift.sdc]

# Budgets of the shift mode
source [file join [file dirname [info script]] port_budgets.tcl]
set_port_budgets [file join [file dirname [info script]] clb_bank_budgets.toml] shift $outside
