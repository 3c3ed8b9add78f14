# Floorplan of the macro column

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
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CORE_AREA) core_west core_south core_east core_north
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set channel $::env(MACRO_CHANNEL)

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Find the column's groups
# Each name must match exactly one macro, and every macro must be in the column.
set groups {}
set column_height 0.0
foreach entry $::env(MACRO_COLUMN) {
  lassign [split $entry =] group names
  set macros {}
  foreach name [split $names ,] {
    set cell [get_cells -quiet -filter "is_hierarchical == false" $name]
    if {[llength $cell] != 1} {
      error "floorplan: $name of group $group matches [llength $cell] cells, not one"
    }
    set inst [$block findInst [get_full_name $cell]]
    if {![[$inst getMaster] isBlock]} {
      error "floorplan: $name is no macro"
    }
    lappend macros $inst
    set column_height [expr {$column_height + [um [[$inst getMaster] getHeight]]}]
  }
  if {[llength $macros] ni {1 2}} {
    error "floorplan: group $group has [llength $macros] macros"
  }
  set column_height [expr {$column_height + $channel}]
  lappend groups $group $macros
}
set placed [llength [concat {*}[dict values $groups]]]
set macro_count [llength [lmap inst [$block getInsts] {if {![[$inst getMaster] isBlock]} continue; set inst}]]
if {$placed != $macro_count} {
  error "floorplan: the column holds $placed of $macro_count macros"
}
set gaps [llength [lmap macros [lrange [dict values $groups] 0 end-1] {if {[llength $macros] == 1} continue; set macros}]]
set gap [expr {($core_north - $core_south - $column_height) / $gaps}]
if {$gap < $halo_y} {
  error [format "floorplan: the column is %.2f um, so the groups stand %.2f um apart, less than a halo" \
    $column_height $gap]
}
stage_note [format "floorplan: column %.2f um high in a core of %.2f um, groups %.2f um apart" \
  $column_height [expr {$core_north - $core_south}] $gap]

# Stack the groups against the east edge
# Pins are on each macro's south edge, so the lower macro of a group is mirrored and
# faces north. Every channel opens west into the logic. A group of one has its
# channel up to the next group's back; each pair has a gap above it.
set y $core_south
set channels {}
stage_note "floorplan: placing macros, south to north"
foreach {group macros} $groups {
  set lower [lindex $macros 0]
  set x [expr {$core_east - [um [[$lower getMaster] getWidth]]}]
  place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX -exact
  set channel_south [expr {$y + [um [[$lower getMaster] getHeight]]}]
  set channel_north [expr {$channel_south + $channel}]
  set channel_west $x
  stage_note [format "  %-28s MX  at %8.2f %8.2f" [$lower getName] $x $y]
  if {[llength $macros] == 2} {
    set upper [lindex $macros 1]
    set x [expr {$core_east - [um [[$upper getMaster] getWidth]]}]
    place_macro -macro_name [$upper getName] -location [list $x $channel_north] -orientation R0 -exact
    set channel_west [expr {max($channel_west, $x)}]
    set y [expr {$channel_north + [um [[$upper getMaster] getHeight]] + $gap}]
    stage_note [format "  %-28s R0  at %8.2f %8.2f" [$upper getName] $x $channel_north]
  } else {
    set y $channel_north
  }
  dict set channels $group [list $channel_west $channel_south $core_east $channel_north]
  stage_note [format "floorplan: %s channel %.2f to %.2f um, centre y = %.2f um, opening west at x = %.2f um" \
    $group $channel_south $channel_north [expr {($channel_south + $channel_north) / 2}] $channel_west]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut the rows around the macros
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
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
# The buses of a data channel all leave through its west end on Metal3 and Metal5.
# Cells there would add wires of their own, and the rail vias under each TopMetal1
# stripe would take tracks, so the mouth has no rows and a blockage over it.
foreach group $::env(DATA_CHANNELS) {
  lassign [dict get $channels $group] west south east north
  set mouth_west [expr {$west - $halo_x}]
  set mouth_east [expr {$west + $::env(MOUTH_DEPTH)}]
  set rows [cut_rows_in $mouth_west $south $mouth_east $north]
  create_blockage -region [list $mouth_west $south $mouth_east $north]
  stage_note [format "floorplan: %s mouth %.2f to %.2f um by %.2f to %.2f um: %d rows cut, cells blocked" \
    $group $mouth_west $mouth_east $south $north $rows]

  # Cap the rest of the channel in global placement
  # The read bank and the macros' input drivers belong there, not logic spread from
  # the west. The caps are taken away after global placement.
  create_blockage -region [list $mouth_east $south $east $north] -max_density $::env(CHANNEL_DENSITY)
  stage_note [format "floorplan: %s channel %.2f to %.2f um, cells up to %s%% in global placement" \
    $group $mouth_east $east $::env(CHANNEL_DENSITY)]
}

# Cap the tag channel in global placement
# The load pipes' tag logic belongs beside the tag macros' pins, but logic drawn in
# from the west can fill the channel's mouth at twice the density of the rest, and
# then the wires that enter the channel find no horizontal tracks there. The cap is
# taken away after global placement, as the data channels' caps are.
foreach group $::env(CAPPED_CHANNELS) {
  lassign [dict get $channels $group] west south east north
  set cap_west [expr {$west - $halo_x}]
  create_blockage -region [list $cap_west $south $east $north] -max_density $::env(CHANNEL_DENSITY)
  stage_note [format "floorplan: %s channel %.2f to %.2f um, cells up to %s%% in global placement" \
    $group $cap_west $east $::env(CHANNEL_DENSITY)]
}

# Share tie cells among the SRAMs' held inputs
# Up to TIE_FANOUT neighbouring tied pins along an SRAM's edge share one tie, which
# placement puts beside them. The shared nets are kept from repair, which would give
# each pin its own tie again.
set ties_before [llength [get_cells -filter "ref_name =~ sg13g2_tie*"]]
foreach macro [concat {*}[dict values $groups]] {
  set macro [get_cells [$macro getName]]
  set held {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] != 2} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || ![string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    dict lappend held [get_property [get_cells -of_objects $driver] ref_name] \
      [list $x $iterm [$block findInst [get_full_name [get_cells -of_objects $driver]]]]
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
  stage_note [format "  %-5s %7.1f to %7.1f um: %3d pins, %.2f um apart" $edge $from $to [llength $names] $step]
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

# Fence the first registers behind a port group by its pins
# The fence runs along the edge over the pins' extent and ALONG um either side, and
# DEPTH um into the core.
foreach entry $::env(PORT_FENCES) {
  lassign [split $entry =] name spec
  lassign [split $spec @:] pattern ports along depth
  set cells [get_cells -quiet -filter "is_sequential == true" $pattern]
  set pins [get_ports -quiet $ports]
  if {![llength $cells] || ![llength $pins]} {
    error "floorplan: fence $name finds [llength $cells] registers and [llength $pins] ports"
  }
  set xs {}
  set ys {}
  foreach port $pins {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    lappend xs [um [$box xCenter]]
    lappend ys [um [$box yCenter]]
  }
  if {[tcl::mathfunc::max {*}$ys] < $core_south} {
    set box [list [expr {[tcl::mathfunc::min {*}$xs] - $along}] $core_south \
      [expr {[tcl::mathfunc::max {*}$xs] + $along}] [expr {$core_south + $depth}]]
  } elseif {[tcl::mathfunc::max {*}$xs] < $core_west} {
    set box [list $core_west [expr {[tcl::mathfunc::min {*}$ys] - $along}] \
      [expr {$core_west + $depth}] [expr {[tcl::mathfunc::max {*}$ys] + $along}]]
  } else {
    error "floorplan: the ports of fence $name are neither on the south nor on the west edge"
  }
  fence $name $box $cells
  stage_note [format "floorplan: %d registers of %s fenced by %s, x = %.0f to %.0f um, y = %.0f to %.0f um" \
    [llength $cells] $name $ports {*}[lmap index {0 2 1 3} {lindex $box $index}]]
}

save_stage
