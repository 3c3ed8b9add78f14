# Macro column
export MACRO_CHANNEL = 110
export MACRO_COLUMN = pair=u_sram_lower,u_sram_upper
