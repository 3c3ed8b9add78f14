# Macro rows
export MACRO_ORDER = tags_west
