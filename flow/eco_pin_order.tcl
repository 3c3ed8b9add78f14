# ECO pin order on a placed layout

source [file join [file dirname [info script]] eco_common.tcl]

# Move the pins on a copy of the placement, for the pin order check
stage_note "eco pin order: reading $::env(IN_DB)"
read_db $::env(IN_DB)
move_pins $::env(ECO_PIN_ORDER)
write_def $::env(OUT_DEF)
stage_note "eco pin order: wrote $::env(OUT_DEF)"
