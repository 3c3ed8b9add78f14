# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the cells and macros, without wires or supply straps
puts "layout picture: drawing $::env(DEF)"
save_image -width 800 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
puts "layout picture: wrote $::env(PICTURE)"
