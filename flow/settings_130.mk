# Layout settings of the 130 MHz speed grade, over flow/settings.mk

# Floorplan
# The level has one pin position, the ECO revision's, so the ACE port registers are
# fenced beside the ACE pins and not midway.
export PIN_ORDER = constraints/l1d_eco_pins.txt
export ACE_SHIFT = 0

# Read-bank strip
# Each data macro's read-bank registers stand in READ_STRIP_ROWS rows along the macro's
# pin edge, just outside its halo, in a region closed to every other cell. Through the
# channel mouth the rows are put back for the strip alone. Macros and register buses
# pair up in order.
export READ_STRIP_ROWS = 2
export READ_STRIP_MACROS = u_data_way0_even.u_macro u_data_way1_even.u_macro u_data_way0_odd.u_macro u_data_way1_odd.u_macro
export READ_STRIP_REGISTERS = u_read_bank_even.way0_held u_read_bank_even.way1_held u_read_bank_odd.way0_held u_read_bank_odd.way1_held
export READ_STRIP_REACH = 20

# Clock tree
# Every SRAM's clock leads the registers that capture its read data by MACRO_CLOCK_LEAD
# ns at the slow corner on global routes; the data macros must stay within
# CLOCK_LEAD_MIN and CLOCK_LEAD_MAX of their read-bank registers once extracted.
# The clock lead stage tunes again a macro more than LEAD_TOLERANCE off the target.
# The later stages' routes moved the leads by up to 0.05 ns, so the lead ECO on the
# routed layout (flow/lead_eco.tcl) sizes the data macros' clock buffers, adds one
# in series or delays a read bank's clock until every lead is within LEAD_GUARD of
# the target on the extraction, in at most LEAD_ECO_ROUNDS rounds.
export MACRO_CLOCK_LEAD = 0.20
export LEAD_TOLERANCE = 0.015
export LEAD_GUARD = 0.02
export LEAD_ECO_ROUNDS = 3
export LEAD_ECO_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_LEAD_MIN = 0.15
export CLOCK_LEAD_MAX = 0.25
