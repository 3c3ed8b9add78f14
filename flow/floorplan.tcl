# Floorplan, macros and pins

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
stage_note "floorplan: reading $::env(NETLIST)"
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints

# Give each tie load its own tie cell, so that placement never buffers a constant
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

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros of $master match $pattern, not one"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  stage_note [format "  %-28s %-3s at %8.2f %8.2f" [$inst getName] $orientation $x $y]
}

# Find the macros
set data_even0 [find_macro RM_IHPSG13_1P_512x64* *way0_even*]
set data_even1 [find_macro RM_IHPSG13_1P_512x64* *way1_even*]
set data_odd0 [find_macro RM_IHPSG13_1P_512x64* *way0_odd*]
set data_odd1 [find_macro RM_IHPSG13_1P_512x64* *way1_odd*]
set vtag0 [find_macro RM_IHPSG13_1P_256x64* *vtag0*]
set vtag1 [find_macro RM_IHPSG13_1P_256x64* *vtag1*]
set ptag [find_macro RM_IHPSG13_1P_256x48* *ptag*]
lassign [macro_size $data_even0] data_width data_height
lassign [macro_size $vtag0] tag_width tag_height

# Stack the west side down from the north edge
# Every macro has its pins on its south edge. The lower macro of a pair is mirrored so
# that both face the channel between them. Backs stand one halo apart, which the row
# cut leaves empty.
set channel $::env(MACRO_CHANNEL)
set gap [lindex $::env(MACRO_PLACE_HALO) 1]
set west_x [expr {$core_west + $::env(MACRO_STACK_MARGIN)}]
set vtag1_y [expr {$core_north - $tag_height}]
set vtag0_y [expr {$vtag1_y - $channel - $tag_height}]
set data1_y [expr {$vtag0_y - $gap - $data_height}]
set data0_y [expr {$data1_y - $channel - $data_height}]
stage_note "floorplan: placing macros"
put_macro $data_even0 $west_x $data0_y MX
put_macro $data_even1 $west_x $data1_y R0
put_macro $vtag0 $west_x $vtag0_y MX
put_macro $vtag1 $west_x $vtag1_y R0

# Stack the east side level with the west data pair
# The physical tags stand against the north edge at the spine side, so their channel
# runs from the odd pair's back up to them and opens into the spine.
set east_x [expr {$core_east - $::env(MACRO_STACK_MARGIN) - $data_width}]
put_macro $data_odd0 $east_x $data0_y MX
put_macro $data_odd1 $east_x $data1_y R0
put_macro $ptag $east_x [expr {$core_north - $tag_height}] R0
stage_note [format "floorplan: spine %.2f um, south band %.2f um, physical-tag channel %.2f um" \
  [expr {$east_x - $west_x - $data_width}] [expr {$data0_y - $core_south}] \
  [expr {$core_north - $tag_height - $data1_y - $data_height}]]

# Cut the rows around the macros
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
check_macros

# Keep the spine-side mouth of each data channel for the wires that leave it
# Every wire between a data channel and the rest of the block leaves by its mouth on
# Metal3 and Metal5, and the mouth's last stretch carries them all. Cells there would
# add wires of their own, and the rails' vias under each TopMetal1 stripe would take
# tracks, so the rows are cut over the last MOUTH_DEPTH um of each data channel and a
# placement blockage covers the same area.
proc cut_rows_in {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x1 [expr {round($x1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set y2 [expr {round($y2 * $dbu)}]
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
    set left [expr {($x1 - $row_x) / $spacing}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orientation HORIZONTAL $left $spacing
    }
    set right_x [expr {$row_x + (($x2 - $row_x + $spacing - 1) / $spacing) * $spacing}]
    set right [expr {($row_end - $right_x) / $spacing}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $row_y $orientation HORIZONTAL $right $spacing
    }
    incr cut
  }
  return $cut
}
set channel_south [expr {$data0_y + $data_height}]
set channel_north $data1_y
set mouth_depth $::env(MOUTH_DEPTH)
foreach {x1 x2} [list [expr {$west_x + $data_width - $mouth_depth}] [expr {$west_x + $data_width + $halo_x}] \
                      [expr {$east_x - $halo_x}] [expr {$east_x + $mouth_depth}]] {
  set rows [cut_rows_in $x1 $channel_south $x2 $channel_north]
  create_blockage -region [list $x1 $channel_south $x2 $channel_north]
  stage_note [format "floorplan: data channel mouth %.2f to %.2f um by %.2f to %.2f um: %d rows cut, cells blocked" \
    $x1 $x2 $channel_south $channel_north $rows]
}

# Cap the density of the rest of each data channel during global placement
# The read bank and the drivers of the macros' inputs belong in a data channel. Logic
# that global placement spreads there from the spine, such as the fill buffer's address
# registers and compares, adds wires of its own across the mouth. Global placement
# keeps each channel's cells under CHANNEL_DENSITY percent; the caps are taken away
# after it, since the detailed placer treats every blockage as closed.
foreach {x1 x2} [list [expr {$west_x - $halo_x}] [expr {$west_x + $data_width - $mouth_depth}] \
                      [expr {$east_x + $mouth_depth}] [expr {$east_x + $data_width + $halo_x}]] {
  create_blockage -region [list $x1 $channel_south $x2 $channel_north] -max_density $::env(CHANNEL_DENSITY)
  stage_note [format "floorplan: data channel %.2f to %.2f um, cells up to %s%% in global placement" \
    $x1 $x2 $::env(CHANNEL_DENSITY)]
}

# Share tie cells among the SRAMs' held inputs
# Every tied pin got a tie of its own above. Up to TIE_FANOUT neighbouring pins along an
# SRAM's edge now share one, and placement puts it beside them. The shared nets are kept
# from later repairs, which would give each pin its own tie again.
set ties_before [llength [get_cells -filter "ref_name =~ sg13g2_tie*"]]
foreach macro [list $data_even0 $data_even1 $data_odd0 $data_odd1 $vtag0 $vtag1 $ptag] {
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
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ports $base [list $bit $name]
  } else {
    dict lappend ports $name [list 0 $name]
  }
}
set stretches {}
set listed {}
set order [open $::env(PIN_ORDER)]
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "stretch"} {
    lappend stretches [lrange $line 1 3] {}
    continue
  }
  if {![dict exists $ports $line]} {
    error "pins: $line in $::env(PIN_ORDER) is no port of $::env(TOP)"
  }
  if {$line in $listed} {
    error "pins: $line is listed twice in $::env(PIN_ORDER)"
  }
  lappend listed $line
  set bits [lmap entry [lsort -integer -index 0 [dict get $ports $line]] {lindex $entry 1}]
  lset stretches end [concat [lindex $stretches end] $bits]
}
close $order
set unlisted {}
foreach name [dict keys $ports] {
  if {$name ni $listed} {
    lappend unlisted $name
  }
}
if {[llength $unlisted]} {
  error "pins: $::env(PIN_ORDER) leaves out [join $unlisted {, }]"
}

# Spread each stretch evenly, taking its edge's layers in turn
# South pins sit on the vertical tracks and west pins on the horizontal ones.
proc place_stretch {edge from to names} {
  set layers $::env(PIN_LAYERS_[string toupper $edge])
  set pitch [expr {$edge eq "south" ? $::env(TRACK_PITCH_X) : $::env(TRACK_PITCH_Y)}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0}]
  foreach name $names index [lsearch -all $names *] {
    set along [expr {round(($from + $index * $step) / $pitch) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set location [expr {$edge eq "south" ? [list $along 0] : [list 0 $along]}]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  stage_note [format "  %-5s %7.1f to %7.1f um: %3d pins, %.2f um apart" $edge $from $to $count $step]
}

stage_note "floorplan: placing pins from $::env(PIN_ORDER)"
foreach {stretch names} $stretches {
  place_stretch {*}$stretch $names
}

# Fence the ACE port registers
# The ACE pins move east by ACE_SHIFT in the ECO revision. Their port registers sit in
# an inclusive region midway between both pin positions, so either revision reaches
# them over the same length of wire and the ECO moves no register.
set ace_stretch {}
foreach {stretch names} $stretches {
  if {[string match ace_* [lindex $names 0]]} {
    set ace_stretch $stretch
  }
}
lassign $ace_stretch edge ace_from ace_to
set shift [expr {$::env(ACE_SHIFT) / 2.0}]
set ace_outputs [get_ports -filter "direction == output" ace_*]
set ace_registers [get_cells -filter "is_sequential == true" -of_objects \
  [get_fanin -to $ace_outputs -startpoints_only -levels 1]]

# Take the nearest registers behind each ACE input, past its buffer and enable logic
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
set region [odb::dbRegion_create $block ace_port_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($ace_from + $shift) * $dbu)}] [expr {round($core_south * $dbu)}] \
  [expr {round(($ace_to + $shift) * $dbu)}] [expr {round(($core_south + $::env(ACE_REGISTER_DEPTH)) * $dbu)}]
set group [odb::dbGroup_create $region ace_port_registers]
foreach cell $ace_registers {
  $group addInst [$block findInst [get_full_name $cell]]
}
stage_note [format "floorplan: %d ACE port registers fenced at x = %.0f to %.0f um" \
  [llength $ace_registers] [expr {$ace_from + $shift}] [expr {$ace_to + $shift}]]

# Fence the ring registers beside the ring pins
# Left free, placement pulls them towards the core logic, and the ring clock's tree then
# crosses the block from its west-edge pin.
set ring_stretch {}
foreach {stretch names} $stretches {
  if {"ring_clk" in $names} {
    set ring_stretch $stretch
  }
}
lassign $ring_stretch edge ring_from ring_to
set ring_registers [all_registers -cells -clock ring_clk]
if {![llength $ring_registers]} {
  error "floorplan: no register found on ring_clk"
}
set ring_south [expr {max($core_south, $ring_from - $::env(RING_REGISTER_REACH))}]
set ring_north [expr {$ring_to + $::env(RING_REGISTER_REACH)}]
set ring_east [expr {$core_west + $::env(RING_REGISTER_DEPTH)}]
set region [odb::dbRegion_create $block ring_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_west * $dbu)}] [expr {round($ring_south * $dbu)}] \
  [expr {round($ring_east * $dbu)}] [expr {round($ring_north * $dbu)}]
set group [odb::dbGroup_create $region ring_registers]
foreach cell $ring_registers {
  $group addInst [$block findInst [get_full_name $cell]]
}
stage_note [format "floorplan: %d ring registers fenced at x = %.0f to %.0f um, y = %.0f to %.0f um" \
  [llength $ring_registers] $core_west $ring_east $ring_south $ring_north]

save_stage
