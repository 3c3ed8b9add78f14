# Balmhorn-L1D functional mode, base revision

# Port budgets
set core_budget 3.5
set system_budget 3.5

source [file join [file dirname [info script]] l1d_func_common.sdc]
