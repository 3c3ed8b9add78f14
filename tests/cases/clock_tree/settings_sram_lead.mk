# Clock tree
export SRAM_LEAD_MAX = 0.2
