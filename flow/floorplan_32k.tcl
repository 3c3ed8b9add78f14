# Floorplan of the tag row and the data pairs

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
stage_note "floorplan: reading $::env(NETLIST)"
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints
repair_tie_fanout

# Make the die, rows and tracks
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1
make_tracks TopMetal2

set block [ord::get_db_block]
lassign $::env(CORE_AREA) core_west core_south core_east core_north
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc width_of {inst} {
  um [[$inst getMaster] getWidth]
}

proc height_of {inst} {
  um [[$inst getMaster] getHeight]
}

# Find the pairs of a setting, west to east
# Each name must match exactly one macro, and each pair holds two.
proc find_pairs {setting} {
  set block [ord::get_db_block]
  set pairs {}
  foreach entry $::env($setting) {
    lassign [split $entry =] pair names
    set macros {}
    foreach name [split $names ,] {
      set cell [get_cells -quiet -filter "is_hierarchical == false" $name]
      if {[llength $cell] != 1} {
        error "floorplan: $name of pair $pair matches [llength $cell] cells, not one"
      }
      set inst [$block findInst [get_full_name $cell]]
      if {![[$inst getMaster] isBlock]} {
        error "floorplan: $name is no macro"
      }
      lappend macros $inst
    }
    if {[llength $macros] != 2} {
      error "floorplan: pair $pair of $setting has [llength $macros] macros, not two"
    }
    lappend pairs $pair $macros
  }
  return $pairs
}

set tag_pairs [find_pairs MACRO_TAG_PAIRS]
set data_pairs [find_pairs MACRO_DATA_PAIRS]
if {[dict size $tag_pairs] != 3 || [dict size $data_pairs] != 2} {
  error "floorplan: [dict size $tag_pairs] tag pairs and [dict size $data_pairs] data pairs, not three and two"
}
set placed [llength [concat {*}[dict values $tag_pairs] {*}[dict values $data_pairs]]]
set macro_count [llength [lmap inst [$block getInsts] {if {![[$inst getMaster] isBlock]} continue; set inst}]]
if {$placed != $macro_count} {
  error "floorplan: the pairs hold $placed of $macro_count macros"
}

proc pair_height {macros} {
  lassign $macros lower upper
  expr {[height_of $lower] + $::env(MACRO_CHANNEL) + [height_of $upper]}
}

proc row_height {pairs} {
  tcl::mathfunc::max {*}[lmap macros [dict values $pairs] {pair_height $macros}]
}

# Stack the two rows down from the north edge
# The stacks stand MACRO_STACK_MARGIN inside the core's west and east edges. The row
# under the north one stands one halo below it, back to back.
set tag_row [row_height $tag_pairs]
set data_row [row_height $data_pairs]
set stack_height [expr {$tag_row + $halo_y + $data_row}]
switch -- $::env(MACRO_ORDER) {
  tags_north {
    set tag_top $core_north
    set data_top [expr {$core_north - $tag_row - $halo_y}]
  }
  data_north {
    set data_top $core_north
    set tag_top [expr {$core_north - $data_row - $halo_y}]
  }
  default {
    error "floorplan: MACRO_ORDER is $::env(MACRO_ORDER), not tags_north or data_north"
  }
}
set stack_south [expr {$core_north - $stack_height}]
if {$stack_south < $core_south} {
  error [format "floorplan: the stacks are %.2f um high, more than the core's %.2f um" \
    $stack_height [expr {$core_north - $core_south}]]
}

# Place a pair with its top at top and its west edge at x
# Every macro has its pins on its south edge, so the lower one is mirrored and both face
# the channel between them. Returns the channel's box.
proc put_pair {macros x top} {
  lassign $macros lower upper
  set upper_y [expr {$top - [height_of $upper]}]
  set lower_y [expr {$upper_y - $::env(MACRO_CHANNEL) - [height_of $lower]}]
  foreach inst [list $lower $upper] y [list $lower_y $upper_y] orientation {MX R0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    stage_note [format "  %-28s %-2s at %8.2f %8.2f" [$inst getName] $orientation $x $y]
  }
  set east [expr {$x + max([width_of $lower], [width_of $upper])}]
  list $x [expr {$lower_y + [height_of $lower]}] $east $upper_y
}

proc pair_width {macros} {
  tcl::mathfunc::max {*}[lmap inst $macros {width_of $inst}]
}

stage_note "floorplan: placing macros, $::env(MACRO_ORDER)"
set west_x [expr {$core_west + $::env(MACRO_STACK_MARGIN)}]
set east_edge [expr {$core_east - $::env(MACRO_STACK_MARGIN)}]
set channels {}
lassign [dict keys $data_pairs] west_data east_data
dict set channels $west_data [put_pair [dict get $data_pairs $west_data] $west_x $data_top]
set east_x [expr {$east_edge - [pair_width [dict get $data_pairs $east_data]]}]
dict set channels $east_data [put_pair [dict get $data_pairs $east_data] $east_x $data_top]

# Stand the outer tag pairs in line with the data pairs
lassign [dict keys $tag_pairs] west_tag middle_tag east_tag
dict set channels $west_tag [put_pair [dict get $tag_pairs $west_tag] $west_x $tag_top]
set east_tag_x [expr {$east_edge - [pair_width [dict get $tag_pairs $east_tag]]}]
dict set channels $east_tag [put_pair [dict get $tag_pairs $east_tag] $east_tag_x $tag_top]

# Centre the middle tag pair on the spine, on an upright track
set spine_west [expr {$west_x + max([pair_width [dict get $data_pairs $west_data]], \
  [pair_width [dict get $tag_pairs $west_tag]])}]
set spine_east [expr {min($east_x, $east_tag_x)}]
set middle_width [pair_width [dict get $tag_pairs $middle_tag]]
set track $::env(TRACK_PITCH_X)
set middle_x [expr {round(($spine_west + $spine_east - $middle_width) / 2 / $track) * $track}]
dict set channels $middle_tag [put_pair [dict get $tag_pairs $middle_tag] $middle_x $tag_top]

# Report the figures of the floorplan
stage_note [format "floorplan: stacks %.2f um high (tag row %.2f, data row %.2f), south band %.2f um" \
  $stack_height $tag_row $data_row [expr {$stack_south - $core_south}]]
stage_note [format "floorplan: spine %.2f um, from x = %.2f to %.2f um; strips beside %s %.2f and %.2f um" \
  [expr {$spine_east - $spine_west}] $spine_west $spine_east $middle_tag \
  [expr {$middle_x - $spine_west}] [expr {$spine_east - $middle_x - $middle_width}]]
dict for {pair box} $channels {
  lassign $box west south east north
  stage_note [format "floorplan: %-5s channel x = %.2f to %.2f um, y = %.2f to %.2f um, centre y = %.2f um" \
    $pair $west $east $south $north [expr {($south + $north) / 2}]]
}

# Cut the rows around the macros
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
stage_note "floorplan: [llength [$block getRows]] row pieces after the halos are cut"
check_macros

# Remove the rows that lie inside a box, keeping the parts of each row outside it
proc cut_rows_in {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * $spacing}]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $row_x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orientation HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$row_x + (($x2 - $row_x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($row_end - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orientation HORIZONTAL $east_sites $spacing
    }
    incr cut
  }
  return $cut
}

# Keep each data channel's mouth for the wires that leave it
# Every wire of a data channel leaves by its spine end on Metal3 and Metal5. Cells there
# would add wires of their own, and the rail vias under each TopMetal1 stripe would take
# tracks, so the mouth has no rows and a blockage over it. The read-bank strips put
# their own rows back later.
foreach pair [dict keys $data_pairs] {
  lassign [dict get $channels $pair] west south east north
  if {$pair eq $west_data} {
    set mouth [list [expr {$east - $::env(MOUTH_DEPTH)}] $south [expr {$east + $halo_x}] $north]
    set rest [list [expr {$west - $halo_x}] $south [lindex $mouth 0] $north]
  } else {
    set mouth [list [expr {$west - $halo_x}] $south [expr {$west + $::env(MOUTH_DEPTH)}] $north]
    set rest [list [lindex $mouth 2] $south [expr {$east + $halo_x}] $north]
  }
  set rows [cut_rows_in {*}$mouth]
  create_blockage -region $mouth
  stage_note [format "floorplan: %s mouth x = %.2f to %.2f um, y = %.2f to %.2f um: %d rows cut, cells blocked" \
    $pair {*}[lmap index {0 2 1 3} {lindex $mouth $index}] $rows]

  # Cap the rest of the channel in global placement
  # The read bank and the macros' input drivers belong there, not logic spread from
  # the spine. The caps are taken away after global placement.
  create_blockage -region $rest -max_density $::env(CHANNEL_DENSITY)
  stage_note [format "floorplan: %s channel x = %.2f to %.2f um, cells up to %s%% in global placement" \
    $pair [lindex $rest 0] [lindex $rest 2] $::env(CHANNEL_DENSITY)]
}

# Share tie cells among the SRAMs' held inputs
# Up to TIE_FANOUT neighbouring tied pins along an SRAM's edge share one tie, which
# placement puts beside them. The shared nets are kept from repair, which would give
# each pin its own tie again.
set ties_before [llength [get_cells -filter "ref_name =~ sg13g2_tie*"]]
foreach macro [concat {*}[dict values $tag_pairs] {*}[dict values $data_pairs]] {
  set held {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend held [[[$driver getInst] getMaster] getName] [list $x $iterm [$driver getInst]]
  }
  dict for {master pins} $held {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $::env(TIE_FANOUT)} {
      set group [lrange $pins $first [expr {$first + $::env(TIE_FANOUT) - 1}]]
      set shared [[lindex $group 0 1] getNet]
      foreach pin [lrange $group 1 end] {
        lassign $pin x iterm tie
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect $shared
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
      $shared setDoNotTouch 1
    }
  }
}
stage_note "floorplan: $ties_before tie cells, [llength [get_cells -filter "ref_name =~ sg13g2_tie*"]] after sharing at the SRAMs"

# Read the pin order
# Each stretch line names an edge and its first and last pin centre; the ports that
# follow are spread over it in order, each bus from bit 0 up.
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict lappend ports $name [list $bit [$bterm getName]]
}
set stretches {}
set order [open $::env(PIN_ORDER)]
while {[gets $order line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  if {[lindex $line 0] eq "stretch"} {
    lappend stretches [lrange $line 1 3] {}
    continue
  }
  if {![dict exists $ports $line]} {
    error "pins: $line in $::env(PIN_ORDER) is no port of $::env(TOP), or is listed twice"
  }
  set bits [lmap entry [lsort -integer -index 0 [dict get $ports $line]] {lindex $entry 1}]
  lset stretches end [concat [lindex $stretches end] $bits]
  dict unset ports $line
}
close $order
if {[dict size $ports]} {
  error "pins: $::env(PIN_ORDER) leaves out [join [dict keys $ports] {, }]"
}

# Place each stretch, taking its edge's layers in turn
# South pins sit on the upright tracks and west pins on the horizontal ones.
stage_note "floorplan: placing pins from $::env(PIN_ORDER)"
foreach {stretch names} $stretches {
  lassign $stretch edge from to
  set layers $::env(PIN_LAYERS_[string toupper $edge])
  set pitch [expr {$edge eq "south" ? $::env(TRACK_PITCH_X) : $::env(TRACK_PITCH_Y)}]
  set step [expr {[llength $names] > 1 ? ($to - $from) / ([llength $names] - 1.0) : 0}]
  set index 0
  foreach name $names {
    set along [expr {round(($from + $index * $step) / $pitch) * $pitch}]
    set location [expr {$edge eq "south" ? [list $along 0] : [list 0 $along]}]
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr index
  }
  stage_note [format "  %-5s %7.1f to %7.1f um: %3d pins, %.2f um apart, first %s" \
    $edge $from $to [llength $names] $step [lindex $names 0]]
}

# Fence registers into a box beside their pins
proc fence {name box cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [$block findInst [get_full_name $cell]]
  }
}

proc stretch_of {stretches port} {
  foreach {stretch names} $stretches {
    if {[lsearch -glob $names "$port*"] >= 0} {
      return $stretch
    }
  }
  error "floorplan: no stretch holds $port"
}

# Fence the ACE port registers above the ACE pins
# The registers behind each input are the nearest ones past its buffer and enable logic.
set ace_registers [get_cells -filter "is_sequential == true" -of_objects \
  [get_fanin -to [get_ports -filter "direction == output" ace_*] -startpoints_only -levels 1]]
foreach port [get_ports -filter "direction == input" ace_*] {
  for {set levels 1} {$levels <= 8} {incr levels} {
    set nearest [get_cells -quiet -filter "is_sequential == true" -of_objects \
      [get_fanout -from $port -endpoints_only -levels $levels]]
    if {[llength $nearest]} {
      break
    }
  }
  set ace_registers [concat $ace_registers $nearest]
}
set ace_registers [lsort -unique $ace_registers]
if {![llength $ace_registers]} {
  error "floorplan: no register found behind the ACE ports"
}
lassign [stretch_of $stretches ace_acvalid] edge ace_from ace_to
fence ace_port_registers [list $ace_from $core_south $ace_to [expr {$core_south + $::env(ACE_REGISTER_DEPTH)}]] \
  $ace_registers
stage_note [format "floorplan: %d ACE port registers fenced at x = %.0f to %.0f um" \
  [llength $ace_registers] $ace_from $ace_to]

# Fence the ring registers beside the ring pins
# Left free, placement pulls them towards the core logic, and the ring clock's tree
# then crosses the block from its pin.
set ring_registers [all_registers -cells -clock ring_clk]
if {![llength $ring_registers]} {
  error "floorplan: no register found on ring_clk"
}
lassign [stretch_of $stretches ring_clk] edge ring_from ring_to
set ring_box [list $core_west [expr {max($core_south, $ring_from - $::env(RING_REGISTER_REACH))}] \
  [expr {$core_west + $::env(RING_REGISTER_DEPTH)}] [expr {min($core_north, $ring_to + $::env(RING_REGISTER_REACH))}]]
fence ring_registers $ring_box $ring_registers
stage_note [format "floorplan: %d ring registers fenced at x = %.0f to %.0f um, y = %.0f to %.0f um" \
  [llength $ring_registers] {*}[lmap index {0 2 1 3} {lindex $ring_box $index}]]

save_stage
