# Balmhorn-L1D ECO revision targets: the final port budgets

# core-side ports, final budgets
[[timing.port]]
name = ["ld0_*", "ld1_*", "st_*", "mmu_*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# AXI4 and ACE ports, final budgets
[[timing.port]]
name = ["axi_*", "ace_*"]
modes = ["func"]
input_ns = [0.0, 4.75]
output_ns = [0.0, 4.75]
