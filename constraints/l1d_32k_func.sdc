# Balmhorn-L1D functional mode, 32 KB derivative

# Port budgets
# The cores and the interconnect are those of the quad-core part, so the final budgets hold.
set core_budget 4.35
set system_budget 4.75

source [file join [file dirname [info script]] l1d_func_common.sdc]
