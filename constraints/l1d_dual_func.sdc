# Balmhorn-L1D functional mode, dual-core derivative

# Port budgets
# The core and the crossbar are those of the quad-core part, so the final budgets hold.
set core_budget 4.35
set system_budget 4.75

source [file join [file dirname [info script]] l1d_func_common.sdc]
