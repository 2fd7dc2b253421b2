# Bank partition ECO, functional mode

# Release constraints
source [file join [file dirname [info script]] clb_bank.sdc]

# Budgets by pin group in place of the single budgets
source [file join [file dirname [info script]] port_budgets.tcl]
set_port_budgets [file join [file dirname [info script]] clb_bank_budgets.toml] func $outside
