# Layout settings by stage

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE = CoreSite

# Floorplan
# The core is 4,498 sites by 357 rows. Its margins (21 sites, 3 rows) are whole numbers
# of tracks too, so rows and tracks stay in step from the die's corner.
export DIE_AREA = 0 0 2179.20 1372.14
export CORE_AREA = 10.08 11.34 2169.12 1360.80
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export MACRO_PLACE_HALO = 10 10
export MACRO_STACK_MARGIN = 64.80
export MACRO_CHANNEL = 110
export MOUTH_DEPTH = 200
export CHANNEL_DENSITY = 30
export PIN_ORDER = constraints/l1d_pins.txt
export PIN_LAYERS_SOUTH = Metal2 Metal4
export PIN_LAYERS_WEST = Metal3
export TIE_FANOUT = 8
export ACE_SHIFT = 600
export ACE_REGISTER_DEPTH = 80
export RING_REGISTER_DEPTH = 80
export RING_REGISTER_REACH = 40

# Scan
export SCAN_CHAINS = 8
export SCAN_FLOPS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_BAND = 50
export SCAN_BALANCE_PCT = 5
export SYNC_FIRST_STAGE = *.meta*
export LOCKUP_LATCH = sg13g2_dllrq_1
export TIE_HIGH = sg13g2_tiehi
export TIE_LOW = sg13g2_tielo

# Power grid
export PDN_RAIL_WIDTH = 0.44
export PDN_STRIPE_WIDTH_TM1 = 2.2
export PDN_STRIPE_WIDTH_TM2 = 5.0
export PDN_STRIPE_PITCH = 100.0
export PDN_STRIPE_OFFSET = 25.0
export PDN_MACRO_STRAP_WIDTH = 2.0
export PDN_MACRO_STRAP_PITCH = 40.0
export PDN_MACRO_STRAP_OFFSET = 10.0

# Buffer trees of scan_en and the synchronized resets
# Every cell's fanout limit of 8 sets the groups. The cells grow with the wire of
# each level, from clusters of neighbouring registers to the whole core.
export FANOUT_TREE_PINS = RESET_B SCE
export FANOUT_TREE_LOADS = 100
export FANOUT_TREE_FANOUT = 8
export FANOUT_TREE_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export FANOUT_TREE_ROOT = sg13g2_buf_16

# Placement
# Delay cells are kept for hold repair after the clock tree.
export PLACE_DONT_USE = sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp \
  sg13g2_ebufn* sg13g2_einvn* sg13g2_dl* sg13g2_fill* sg13g2_decap* sg13g2_sdfbbp_1
export PLACE_DENSITY = 0.60
export PLACE_SEED = 1
export PORT_BUFFER = sg13g2_buf_4

# Spare cells
# A group stands at each point of a square grid that has room for it, within
# SPARE_REACH of the point, fixed before the trees of scan_en and the resets, the
# scan chains and the clock tree are built (doc/plan.rst, "Spare cells").
export SPARE_PITCH = 200
export SPARE_REACH = 60
export SPARE_GROUP = inv:sg13g2_inv_1:2 buf:sg13g2_buf_1:1 nand2:sg13g2_nand2_1:1 nor2:sg13g2_nor2_1:1 \
  and2:sg13g2_and2_1:1 or2:sg13g2_or2_1:1 a21oi:sg13g2_a21oi_1:1 o21ai:sg13g2_o21ai_1:1 \
  mux2:sg13g2_mux2_1:1 xor2:sg13g2_xor2_1:1 flop:sg13g2_sdfrbp_1:1

# The top of each open spare output stays clear on Metal2, and on Metal3 with a
# margin along the row, until the routes around it are done, so that a metal-only
# change can reach it.
export SPARE_PIN_LAYERS = Metal2 Metal3
export SPARE_PIN_DEPTH = 0.6
export SPARE_PIN_MARGIN = 1.0

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_ADJUSTMENTS = Metal2 0.5 Metal3 0.2 Metal4 0.1 Metal5 0.05
