# Layout settings of the 32 KB derivative, over flow/settings.mk

# Floorplan
# The core is 5,545 sites by 440 rows, with the base's margins of 21 sites and 3 rows,
# sized from the trial synthesis for 52% as placed. The floorplan and its check place
# the macros from CORE_AREA, so a new outline is set on these two lines alone. The pin
# stretches are given in um from the die's corner, and the ACE stretch must stay under
# the east part of the spine.
export DIE_AREA = 0 0 2681.76 1685.88
export CORE_AREA = 10.08 11.34 2671.68 1674.54
export PIN_ORDER = constraints/l1d_32k_pins.txt
export PIN_LAYERS_SOUTH = Metal2 Metal4
export PIN_LAYERS_WEST = Metal3

# The ACE port registers stand by the ACE pins, which have one position.
export ACE_SHIFT = 0

# Macro rows
# Pairs west to east, lower macro first; each pair faces its own channel. MACRO_ORDER
# names the row that stands against the north edge: tags_north puts the three tag
# pairs there and the data pairs below the outer two, data_north puts the data pairs
# there and the tag row below them, nearer the pins.
export MACRO_ORDER = tags_north
export MACRO_TAG_PAIRS = vtag0=u_vtag0_bank0.u_macro,u_vtag0_bank1.u_macro \
  ptag=u_ptag_bank0.u_macro,u_ptag_bank1.u_macro \
  vtag1=u_vtag1_bank0.u_macro,u_vtag1_bank1.u_macro
export MACRO_DATA_PAIRS = even=u_data_way0_even.u_macro,u_data_way1_even.u_macro \
  odd=u_data_way0_odd.u_macro,u_data_way1_odd.u_macro

# Read-bank strip
# The 1024x64's clock-to-output leaves 0.43 ns for the wire to each read-bank register,
# so every register stands in front of its pin, as in the speed grade.
export READ_STRIP_ROWS = 2
export READ_STRIP_MACROS = u_data_way0_even.u_macro u_data_way1_even.u_macro u_data_way0_odd.u_macro u_data_way1_odd.u_macro
export READ_STRIP_REGISTERS = u_read_bank_even.way0_held u_read_bank_even.way1_held u_read_bank_odd.way0_held u_read_bank_odd.way1_held
export READ_STRIP_REACH = 20

# Clock tree
# Each data macro leads its read bank by CLOCK_LEAD_MIN to CLOCK_LEAD_MAX, set by the
# clock lead stage and the lead ECO on the routed layout as in the speed grade. Every
# tag macro stays within SRAM_LEAD_MAX of the registers' mean arrival.
export MACRO_CLOCK_LEAD = 0.20
export LEAD_TOLERANCE = 0.015
export LEAD_GUARD = 0.02
export LEAD_ECO_ROUNDS = 3
export LEAD_ECO_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_LEAD_MIN = 0.15
export CLOCK_LEAD_MAX = 0.25
export SRAM_LEAD_MAX = 0.2

# The tag banks aim at a lead of TAG_CLOCK_LEAD over the registers that capture their
# read data. At global route a lead of 0.20 there put the virtual-tag banks 0.242 to
# 0.257 ns ahead of the mean register, over SRAM_LEAD_MAX.
export TAG_CLOCK_LEAD = 0.10
