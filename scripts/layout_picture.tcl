# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Mark the cells that MARK_CELLS names
# A cell is a few microns wide, too small to see at this scale, so each gets a grey
# box MARK_MARGIN um wider on every side. The fences are left out of such a picture,
# so that the grey boxes are the marks alone. Nothing is written back.
if {[info exists ::env(MARK_CELLS)] && $::env(MARK_CELLS) ne ""} {
  set block [ord::get_db_block]
  set margin [expr {int($::env(MARK_MARGIN) * [$block getDbUnitsPerMicron])}]
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  set marked 0
  foreach inst [$block getInsts] {
    if {![string match $::env(MARK_CELLS) [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set region [odb::dbRegion_create $block mark_$marked]
    odb::dbBox_create $region [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    incr marked
  }
  if {$marked == 0} {
    error "layout picture: no cell matches $::env(MARK_CELLS)"
  }
  puts "layout picture: $marked cells marked"
}

# Draw the cells and macros, without wires or supply straps
puts "layout picture: drawing $::env(DEF)"
save_image -width 800 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
puts "layout picture: wrote $::env(PICTURE)"
