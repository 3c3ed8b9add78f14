# Layout settings of the dual-core derivative, over flow/settings.mk

# Floorplan
# The core is 3,792 sites by 423 rows, with the base's margins of 21 sites and 3 rows.
# One more row would take the die past its area limit.
export DIE_AREA = 0 0 1840.32 1621.62
export CORE_AREA = 10.08 11.34 1830.24 1610.28
export PIN_ORDER = constraints/l1d_dual_pins.txt
export PIN_LAYERS_SOUTH = Metal2 Metal4
export PIN_LAYERS_WEST = Metal3 Metal5

# Macro column
# Groups from south to north against the east edge. A group of one faces north into
# its own channel; the lower macro of a pair is mirrored so that both face the
# channel between them. The gaps between groups share what the core leaves over.
# The data channels' mouths are cut and the rest of each is capped in global placement.
export MACRO_COLUMN = ptag=u_ptag.u_macro \
  odd=u_data_way0_odd.u_macro,u_data_way1_odd.u_macro \
  tag=u_vtag0.u_macro,u_vtag1.u_macro \
  even=u_data_way0_even.u_macro,u_data_way1_even.u_macro
export DATA_CHANNELS = odd even
export CAPPED_CHANNELS = tag

# The ACE port registers stand by the ACE pins, which have one position.
export ACE_SHIFT = 0

# First registers behind the ports
# A fence holds a group of registers by its pins: NAME=REGISTERS@PORTS:ALONG:DEPTH,
# over the pins' extent and ALONG um either side, DEPTH um into the core. None is
# set. The store buffer and the skid entries stand by the west-edge pins unfenced,
# and fencing the fill entries by the R pins raised the global-route overflow from
# 1 to 18 gcell edges (runs/dual_floorplan_trial.rst).
export PORT_FENCES =

# Clock tree
export SRAM_LEAD_MAX = 0.2
