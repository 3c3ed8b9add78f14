# Read-bank strip
export READ_STRIP_MACROS = u_data_way0_even.u_macro u_data_way1_even.u_macro u_data_way0_odd.u_macro u_data_way1_odd.u_macro
export READ_STRIP_REGISTERS = u_read_bank_even.way0_held u_read_bank_even.way1_held u_read_bank_odd.way0_held u_read_bank_odd.way1_held

# Clock tree
export CLOCK_LEAD_MIN = 0.15
export CLOCK_LEAD_MAX = 0.25
