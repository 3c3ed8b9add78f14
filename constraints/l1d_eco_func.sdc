# Balmhorn-L1D functional mode, ECO revision

# Port budgets
set core_budget 4.35
set system_budget 4.75

source [file join [file dirname [info script]] l1d_func_common.sdc]
