# Read-bank strip
export READ_STRIP_ROWS = 2
export READ_STRIP_MACROS = u_data_way0_even.u_macro u_data_way1_even.u_macro u_data_way0_odd.u_macro u_data_way1_odd.u_macro
export READ_STRIP_REGISTERS = u_read_bank_even.way0_held u_read_bank_even.way1_held u_read_bank_odd.way0_held u_read_bank_odd.way1_held
export READ_STRIP_REACH = 60
