# ReadOnce change on a routed layout

source [file join [file dirname [info script]] eco_common.tcl]

stage_note "readonce: reading $::env(IN_DB)"
set ::clock_tree_built 1
open_corners $::env(IN_DB)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
freeze_clock_tree
note_clock_wires
reserve_spare_outputs
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set start [layout_snapshot]

# Record the cells on clock nets
proc clock_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return $cells
}
set clock_start [clock_cells]

# Time the start
extract_corners readonce_start
report_corners "readonce: start"
write_path_reports readonce_start
set start_setup [sta::worst_slack -max -corner slow]
proc electrical_misses {name} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${name}_limits.rpt]
  return $count
}
set start_misses [electrical_misses readonce_start]
stage_note "readonce: start has $start_misses slew, load or fanout misses"

# Record the wires of the start's near-critical paths
# A changed net that is routed anew beside a wire of a path with little setup slack
# adds coupling to that path: in a trial the rerouted ace_acsnoop[2] net put 7 fF on
# the output of the ace_cdready gate and cost the ACE input class 19 ps. The nets of
# every path under ECO_SETUP_MARGIN at slow are recorded, with the signal runs
# already beside them, so that only new runs are kept off.
proc critical_wires {limit} {
  set wires {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $limit -group_path_count 100000 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {[llength $net]} {
        set db_net [sta::sta_to_db_net $net]
        dict set wires [$db_net getName] [net_segments $db_net]
      }
    }
  }
  return $wires
}

# Signal segments beside the wires of other nets
# As clock_neighbours: the same layer and direction, a run of ECO_CLOCK_KEEPOUT_RUN um
# or more, a gap under ECO_CLOCK_KEEPOUT_GAP um. Returns a dict from each signal
# segment ("net layer x0 y0 x1 y1") to the box of its run.
proc runs_beside {wires nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bin [expr {5 * $dbu}]
  set run [expr {round($::env(ECO_CLOCK_KEEPOUT_RUN) * $dbu)}]
  set reach [expr {round($::env(ECO_CLOCK_KEEPOUT_GAP) * $dbu)}]
  set index {}
  dict for {name segments} $wires {
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
          dict lappend index "$layer $bx $by" [list $name {*}[lrange $segment 1 4]]
        }
      }
    }
  }
  set found {}
  foreach net $nets {
    set name [$net getName]
    foreach segment [net_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $index "$layer $bx $by"]} {
            continue
          }
          foreach other [dict get $index "$layer $bx $by"] {
            lassign $other other_name c0 d0 c1 d1
            if {$other_name eq $name || ($c1 - $c0 >= $d1 - $d0) != $horizontal} {
              continue
            }
            if {$horizontal} {
              set from [expr {max($x0, $c0)}]
              set to [expr {min($x1, $c1)}]
              set gap [expr {max($d0 - $y1, $y0 - $d1)}]
            } else {
              set from [expr {max($y0, $d0)}]
              set to [expr {min($y1, $d1)}]
              set gap [expr {max($c0 - $x1, $x0 - $c1)}]
            }
            if {$to - $from < $run || $gap < 0 || $gap >= $reach} {
              continue
            }
            dict set found [list $name {*}$segment] \
              [expr {$horizontal ? [list $from $y0 $to $y1] : [list $x0 $from $x1 $to]}]
          }
        }
      }
    }
  }
  return $found
}

set critical [critical_wires $::env(ECO_SETUP_MARGIN)]
set signal_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "SIGNAL" ? $net : [continue]}}]
set critical_runs [runs_beside $critical $signal_nets]
stage_note "readonce: [dict size $critical] nets on paths under $::env(ECO_SETUP_MARGIN) ns,\
  [dict size $critical_runs] signal segments beside them"
set keepouts {}

# Index the registers by RTL name
# The database keeps the netlist's escapes, so a name is compared without them.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first "\$_" $name]
  if {$cut > 0} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc point_named {name} {
  if {[dict exists $::registers $name]} {
    return [dict get $::registers $name]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "readonce: no register or clock gate $name"
  }
  return $inst
}

proc output_net {name} {
  [[point_named $name] findITerm Q] getNet
}

# Follow a port through its input buffers to the net that reaches logic
proc port_signal {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm X] getNet]
  }
}

# Find the D pin's next state, ahead of repair buffers that carry it alone
proc next_state {register} {
  set sink [[point_named $register] findITerm D]
  set next_net [$sink getNet]
  while {1} {
    set inst [[net_driver $next_net] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [llength [$next_net getITerms]] != 2
        || [llength [$next_net getBTerms]]} {
      return [list $sink $next_net]
    }
    set sink [$inst findITerm A]
    set next_net [$sink getNet]
  }
}

# Move a pin to another net
# Registers and clock gates are dont_touch while the clock tree is frozen, so the
# flag is lifted for the move alone.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set frozen [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $frozen
}

# Add a cell on top of the register it serves, and return its output net
# The cell is legalized onto free sites beside that register later.
set new_cells {}
proc add_cell {name master inputs anchor} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block ${name}_out]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setLocation {*}[[point_named $anchor] getLocation]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst $anchor
  return $output
}

# Remove a cell that drives nothing, and so on back along its inputs
proc remove_dead {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    return
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return
  }
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  stage_note "readonce: [$inst getName] ([[$inst getMaster] getName]) drives nothing now and is removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead $input
  }
}

# Tell whether a pin's logic cone reads a net, up to the registers
proc cone_reads {iterm target} {
  set seen {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq $target} {
      return 1
    }
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
  return 0
}

# Read the edit table
set edits {}
set file [open $::env(READONCE_EDITS)]
gets $file header
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] register pin edit term
  if {[[point_named $register] findITerm $pin] eq "NULL"} {
    error "readonce: $register has no pin $pin"
  }
  if {$edit ni {d_pin qualifier}} {
    error "readonce: $register has the edit $edit, which is neither d_pin nor qualifier"
  }
  lappend edits $register $pin $edit $term
}
close $file
stage_note "readonce: [expr {[llength $edits] / 4}] registers in $::env(READONCE_EDITS)"

# Signals that the terms take
set make_invalid [output_net u_snoop.make_invalid]
set invalidate [output_net u_snoop.invalidate]
foreach bit {0 1 2 3} {
  set snoop($bit) [port_signal ace_acsnoop\[$bit\]]
}
stage_note "readonce: ace_acsnoop reaches logic on [join [lmap bit {0 1 2 3} {$snoop($bit) getName}] {, }]"

global_route -start_incremental

# Qualify every reader of make_invalid by invalidate
# ReadOnce takes the code 01 of {invalidate, make_invalid}, so the old readers see
# make_invalid only together with invalidate. The scan chain keeps the register's
# own output.
set readers [lmap iterm [$make_invalid getITerms] {
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" ? $iterm : [continue]}
}]
set discard [add_cell readonce_discard sg13g2_and2_1 [list A $make_invalid B $invalidate] u_snoop.make_invalid]
foreach iterm $readers {
  reconnect $iterm $discard
}
stage_note "readonce: [llength $readers] readers of make_invalid moved to [$discard getName]:\
  [join [lmap iterm $readers {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]"

# Decode ReadOnce from the request registers
set readonce [add_cell readonce_code sg13g2_nor2b_1 [list A $invalidate B_N $make_invalid] u_snoop.make_invalid]

# Put each term at its D pin
foreach {register pin edit term} $edits {
  if {$edit ne "d_pin"} {
    continue
  }
  lassign [next_state $register] sink next_net
  switch $term {
    snoop_decode {
      # Build the new decode beside the register from the port signals, so that
      # the AC path does not pass the old decode at the former pin place.
      set ones [add_cell readonce_decode_ones sg13g2_nand3_1 [list A $snoop(0) B $snoop(2) C $snoop(3)] $register]
      set zeros [add_cell readonce_decode_zeros sg13g2_or3_1 [list A $snoop(0) B $snoop(2) C $snoop(3)] $register]
      set term_net [add_cell readonce_decode sg13g2_a21oi_1 [list A1 $ones A2 $zeros B1 $snoop(1)] $register]
    }
    not_readonce {
      set term_net [add_cell readonce_write_tags_next sg13g2_nor2b_1 [list A $readonce B_N $next_net] $register]
    }
    not_readonce_hit {
      # The stage is binary (ACT is 3'd4), so readonce_acting takes the two low bits
      # and fill_wait, and stage[2] joins in readonce_hit.
      set tag_hit [add_cell readonce_tag_hit sg13g2_or4_1 [list A [output_net u_snoop.match0\[0\]] \
        B [output_net u_snoop.match0\[1\]] C [output_net u_snoop.match1\[0\]] D [output_net u_snoop.match1\[1\]]] \
        u_snoop.stage\[2\]]
      set acting [add_cell readonce_acting sg13g2_nor3_1 [list A [output_net u_snoop.stage\[0\]] \
        B [output_net u_snoop.stage\[1\]] C [output_net u_snoop.fill_wait]] u_snoop.stage\[2\]]
      set hit [add_cell readonce_hit sg13g2_and4_1 [list A [output_net u_snoop.stage\[2\]] B $acting C $tag_hit \
        D $readonce] u_snoop.stage\[2\]]
      set term_net [add_cell readonce_pass_dirty_next sg13g2_nor2b_1 [list A $hit B_N $next_net] $register]
    }
    default {
      error "readonce: no term $term"
    }
  }
  reconnect $sink $term_net
  stage_note "readonce: [[$sink getInst] getName]/[[$sink getMTerm] getName] takes [$term_net getName] in place of\
    [$next_net getName]"
  remove_dead $next_net
}

# Check the readers of make_invalid against the table
foreach {register pin edit term} $edits {
  if {$edit eq "qualifier" && ![cone_reads [[point_named $register] findITerm $pin] $discard]} {
    error "readonce: $register/$pin does not read make_invalid"
  }
}
set left [lmap iterm [$make_invalid getITerms] {
  expr {[$iterm isInputSignal] && [[$iterm getInst] getName] ni {readonce_discard readonce_code}
    && [[$iterm getMTerm] getName] ne "SCD" ? [[$iterm getInst] getName] : [continue]}
}]
if {[llength $left]} {
  error "readonce: make_invalid still drives [join $left {, }]"
}
stage_note "readonce: every qualifier row reads [$discard getName], and make_invalid drives only the new\
  decode, the qualifier and its scan successor"
global_connect

# Free sites beside the new cells
# Fill cells within fill_reach (x and y, um) of a cell that must find a site are
# taken out. The rows are filled again at the end.
set fill_reach {25 12}
proc clear_fill {insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::fill_reach reach_x reach_y
  set boxes [lmap inst $insts {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $reach_x * $dbu}] [expr {[$box yMin] - $reach_y * $dbu}] \
      [expr {[$box xMax] + $reach_x * $dbu}] [expr {[$box yMax] + $reach_y * $dbu}]
  }]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $inst
        incr count
        break
      }
    }
  }
  stage_note "readonce: $count fill cells taken out around [llength $insts] cells"
}

# Drop the fill cells from a change, which the final fill replaces
proc without_fill {changes snapshot} {
  set block [ord::get_db_block]
  set cells [dict get $snapshot cells]
  set fill $::env(FILL_CELLS)
  dict set changes removed [lmap name [dict get $changes removed] {
    expr {[lindex [dict get $cells $name] 0] in $fill ? [continue] : $name}
  }]
  foreach kind {added resized moved} {
    dict set changes $kind [lmap name [dict get $changes $kind] {
      expr {[[[$block findInst $name] getMaster] getName] in $fill
        || ([dict exists $cells $name] && [lindex [dict get $cells $name] 0] in $fill) ? [continue] : $name}
    }]
  }
  return $changes
}

# Legalize the changed cells clear of the clock and near-critical wires
# These wires stay where they are, so a pin under one of their Metal1 or Metal2
# segments has no way in. Placement blockages over those segments, grown by
# ECO_CLOCK_KEEPOUT_GAP and within 50 um of the cells, hold the legalizer off them
# while it runs.
proc legalize_beside {snapshot insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round($::env(ECO_CLOCK_KEEPOUT_GAP) * $dbu)}]
  set near [expr {50 * $dbu}]
  set areas [lmap inst $insts {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]
  }]
  set blockages {}
  dict for {name segments} [dict merge $::clock_wires $::critical] {
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      if {$layer ni {Metal1 Metal2}} {
        continue
      }
      foreach area $areas {
        lassign $area a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
            [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
          break
        }
      }
    }
  }
  clear_fill $insts

  # Lock every cell that is as the snapshot holds it
  set before [dict get $snapshot cells]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master x y
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  stage_note "readonce: [llength $insts] cells legalized around [llength $locked] locked cells, clear of\
    [llength $blockages] clock and near-critical wire segments"
}

# Place the new cells beside their registers
legalize_beside $start [dict keys $new_cells]
foreach {inst anchor} $new_cells {
  set box [$inst getBBox]
  set other [[point_named $anchor] getBBox]
  set distance [expr {(abs([$box xMin] + [$box xMax] - [$other xMin] - [$other xMax])
    + abs([$box yMin] + [$box yMax] - [$other yMin] - [$other yMax])) / 2 / $dbu}]
  stage_note [format "readonce: %s (%s) at %.1f um from %s" [$inst getName] [[$inst getMaster] getName] \
    $distance $anchor]
}

# Hold every other signal wire where it is
# The router moves wires already in place to make way for new ones, and a moved net
# can end beside a near-critical wire or inside a clock rule's spacing. As in the
# metal stage, the wire of each signal net that is not to be routed is copied aside
# and drawn as special wiring, which the router neither moves nor crosses, while the
# named nets are routed. release_signal_wires gives each its own wire back and stops
# if one changed.
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lappend shapes [list [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  lsort $shapes
}

proc hold_signal_wires {names} {
  set block [ord::get_db_block]
  set ::held_signals {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $names || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set shapes [wire_shapes $wire]
    set keeper [odb::dbNet_create $block "readonce_held_[llength $::held_signals]"]
    set copy [odb::dbWire_create $keeper]
    $copy append $wire
    $copy detach
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend ::held_signals [list $net $copy $keeper $shapes]
  }
  stage_note "readonce: wires of [llength $::held_signals] signal nets held as special wiring"
}

proc release_signal_wires {stage} {
  set moved {}
  foreach entry $::held_signals {
    lassign $entry net copy keeper shapes
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $copy attach $net
    odb::dbNet_destroy $keeper
    if {[wire_shapes [$net getWire]] ne $shapes} {
      lappend moved [$net getName]
    }
  }
  if {[llength $moved]} {
    error "$stage: the route changed the wires of [llength $moved] held nets, first [lindex $moved 0]"
  }
  stage_note "$stage: every held signal wire is as it was"
  set ::held_signals {}
}

# Nets whose wires on the two lowest routing layers pass over or beside the pins of cells
# A new or resized cell stands where filler stood, under wires that may shut its pins
# in, so those nets are routed again with the changed ones. Near-critical nets keep
# their wires: the cells are legalized clear of them.
proc nets_over {insts} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [expr {round($::env(ECO_CLOCK_KEEPOUT_PIN) * [$block getDbUnitsPerMicron])}]
  set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set layers [lmap layer [$tech getLayers] {
    expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $bottom + 1 ? [$layer getName] : [continue]}
  }]
  set boxes {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $::critical [$net getName]]} {
      continue
    }
    foreach segment [net_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      if {$layer ni $layers} {
        continue
      }
      foreach box $boxes {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          lappend names [$net getName]
          break
        }
      }
    }
  }
  lsort -unique $names
}

# Route the named nets alone, ending an incremental global route first if one is open
# The keep-outs that earlier rounds found (layer and box) are obstructed for the
# route alone, so that no check or extraction sees them.
proc route_alone {stage names {incremental 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set obstructions [lmap keepout $::keepouts {
    odb::dbObstruction_create $block [$tech findLayer [lindex $keepout 0]] {*}[lrange $keepout 1 4]
  }]
  hold_signal_wires $names
  unroute_nets $names
  if {$incremental} {
    global_route -end_incremental
  }
  set violations [route_changes $stage]
  release_signal_wires $stage
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  return $violations
}

# Keep the changed nets off the near-critical wires
# Each round keeps out, on its layer, the run where a new segment lay beside a
# near-critical wire, and routes its net again, as keep_off_clock_wires does, until
# none is left, a round clears no more, or ECO_CLOCK_KEEPOUT_ROUNDS have run.
proc keep_off_critical_wires {stage names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set targets [dict filter $::critical script {name segments} {expr {$name ni $names}}]
  set nets [lmap name $names {
    set net [$block findNet $name]
    expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" ? $net : [continue]}
  }]
  set before Inf
  for {set round 1} {1} {incr round} {
    set new [dict filter [runs_beside $targets $nets] script {segment box} {
      expr {![dict exists $::critical_runs $segment]}
    }]
    if {![dict size $new]} {
      stage_note "$stage: no changed net runs beside a near-critical wire"
      return
    }
    if {$round > $::env(ECO_CLOCK_KEEPOUT_ROUNDS) || [dict size $new] >= $before} {
      break
    }
    set before [dict size $new]
    set rerouted [lsort -unique [lmap segment [dict keys $new] {lindex $segment 0}]]
    dict for {segment box} $new {
      set layer [lindex $segment 1]
      set cutters [lmap window [pin_windows [list [lindex $segment 0]]] {
        expr {[lindex $window 0] eq $layer ? [lrange $window 1 4] : [continue]}
      }]
      foreach piece [subtract_boxes [list $box] $cutters] {
        lappend ::keepouts [list $layer {*}$piece]
      }
    }
    stage_note "$stage: critical keep-out round $round, [dict size $new] segments of [llength $rerouted] nets ran\
      beside near-critical wires ([join $rerouted {, }]), routed again"
    route_alone "$stage: critical keep-out round $round" $rerouted
  }
  set file [open [report_file readonce_critical_neighbours.txt] w]
  dict for {segment box} $new {
    puts $file "$segment beside a near-critical wire over $box"
  }
  close $file
  stage_note "$stage: [dict size $new] segments still run beside near-critical wires, see\
    [report_file readonce_critical_neighbours.txt]"
}

# Find where signal metal lies inside a clock rule's spacing
# The router keeps clear of the held clock wires at the layer's own spacing only, and
# nets that it moves to make room can end inside the wider spacing of the tree's
# non-default rule. The check counts such places (DRT-9801) and names one net, so
# the layout is searched in quarters down to boxes of 20 um.
proc clock_rule_places {x0 y0 x1 y1} {
  utl::teeStringBegin
  drt::check_drc -output_file [report_file readonce_rule_search.rpt] -box [list $x0 $y0 $x1 $y1]
  set log [utl::teeStringEnd]
  utl::unsuppress_message DRT 9801
  if {![regexp {inside the spacing of a non-default rule at (\d+) place} $log]} {
    return {}
  }
  set size [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$x1 - $x0 <= $size && $y1 - $y0 <= $size} {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  concat [clock_rule_places $x0 $y0 $x $y] [clock_rule_places $x $y0 $x1 $y] [clock_rule_places $x0 $y $x $y1] \
    [clock_rule_places $x $y $x1 $y1]
}

# Signal segments inside the rule spacing of a clock segment, within the boxes
# Returns a dict from each signal segment to the part of it inside that spacing.
proc clock_rule_intrusions {boxes} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set inside {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net getSigType] ne "CLOCK" || $rule eq "NULL"} {
      continue
    }
    foreach segment [net_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
      foreach box $boxes {
        lassign $box a0 b0 a1 b1
        if {$layer_rule ne "NULL" && $x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          lappend inside [list $layer [$layer_rule getSpacing] $x0 $y0 $x1 $y1]
          break
        }
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach segment [net_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      foreach clock $inside {
        lassign $clock clock_layer space c0 d0 c1 d1
        if {$clock_layer ne $layer} {
          continue
        }
        set gap_x [expr {max($c0 - $x1, $x0 - $c1)}]
        set gap_y [expr {max($d0 - $y1, $y0 - $d1)}]
        set gap [expr {$gap_x < 0 ? $gap_y : ($gap_y < 0 ? $gap_x : -1)}]
        if {$gap >= 0 && $gap < $space} {
          dict set found [list [$net getName] {*}$segment] [list [expr {max($x0, $c0 - $space)}] \
            [expr {max($y0, $d0 - $space)}] [expr {min($x1, $c1 + $space)}] [expr {min($y1, $d1 + $space)}]]
        }
      }
    }
  }
  return $found
}

# Route the nets inside a clock rule's spacing again, clear of it
# Each round keeps out, on its layer, the part of each such segment inside the
# spacing, pin windows included, so that the router reaches a pin beside a clock
# wire from its other side, and routes the net again.
proc keep_clock_rule_spacing {stage} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set last {}
  for {set round 1} {1} {incr round} {
    set places [clock_rule_places [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {![llength $places]} {
      stage_note "$stage: no signal metal lies inside a clock rule's spacing"
      return 0
    }
    set found [clock_rule_intrusions $places]
    if {$round > $::env(ECO_CLOCK_KEEPOUT_ROUNDS) || ![dict size $found] || [dict keys $found] eq $last} {
      set file [open [report_file readonce_clock_rule.txt] w]
      dict for {segment box} $found {
        puts $file "$segment inside a clock rule's spacing over $box"
      }
      close $file
      stage_note "$stage: signal metal lies inside a clock rule's spacing in [llength $places] boxes of 20 um\
        after [expr {$round - 1}] rounds, [dict size $found] segments found, see\
        [report_file readonce_clock_rule.txt]"
      return [llength $places]
    }
    set last [dict keys $found]
    set rerouted [lsort -unique [lmap segment [dict keys $found] {lindex $segment 0}]]
    dict for {segment box} $found {
      lappend ::keepouts [list [lindex $segment 1] {*}$box]
    }
    stage_note "$stage: rule spacing round $round, [dict size $found] segments of [llength $rerouted] nets\
      ([join $rerouted {, }]) lay inside a clock rule's spacing, routed again"
    route_alone "$stage: rule spacing round $round" $rerouted
  }
}

# Route the changed nets
set changes [without_fill [layout_changes $start] $start]
report_changes "readonce: edit" readonce_edit $changes
set over [nets_over [dict keys $new_cells]]
stage_note "readonce: [llength $over] nets pass over the pins of the new cells and are routed again with the changed ones"
route_alone "readonce: edit" [lsort -unique [concat [dict get $changes nets] $over]] 1
keep_off_critical_wires "readonce: edit" [dict get $changes nets]
keep_clock_rule_spacing "readonce: edit"

# Repair in rounds on the extracted wires
# Setup aims at the start's worst slack, or ECO_SETUP_MARGIN where the start had more,
# so that the new wires cost no path its slack. The repair only sizes, a few cells at
# a time: with buffering as well it took 119 buffers and 93 sizes to win back 17 ps
# that one rerouted net had cost, because the repair aims about 1% of the period
# past its margin. Each round repairs only what misses and routes the changed nets
# again, until setup, hold and the slew, load and fanout limits are met or
# ECO_ROUNDS have run.
set setup_aim [expr {max(0.0, min($start_setup, $::env(ECO_SETUP_MARGIN)))}]
stage_note [format "readonce: setup aims at %.3f ns" $setup_aim]
proc repair_setup {aim} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin $aim -sequence size -few_cells -skip_placing_again -skip_last_gasp
}
for {set round 1} {1} {incr round} {
  extract_corners readonce_round$round
  report_corners "readonce: round $round"
  write_path_reports readonce_round$round
  set setup [sta::worst_slack -max -corner slow]
  set hold [worst_hold]
  set misses [electrical_misses readonce_round$round]
  stage_note [format "readonce: round %d, worst setup %.3f ns, hold %.3f ns, %d limit misses" $round $setup $hold \
    $misses]
  if {$setup >= $setup_aim - 0.001 && $hold >= 0 && $misses <= $start_misses} {
    stage_note "readonce: setup, hold and limits met after [expr {$round - 1}] repair rounds"
    break
  }
  if {$round > $::env(ECO_ROUNDS)} {
    stage_note "readonce: setup $setup ns, hold $hold ns and $misses limit misses after $::env(ECO_ROUNDS) rounds"
    break
  }
  set snapshot [layout_snapshot]
  global_route -start_incremental
  if {$setup < $setup_aim - 0.001} {
    repair_setup $setup_aim
  } else {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  }
  if {$hold < 0} {
    repair_eco_hold
  }
  set round_changes [layout_changes $snapshot]
  legalize_beside $snapshot [lmap name [concat [dict get $round_changes added] [dict get $round_changes resized]] {
    $block findInst $name
  }]
  set round_changes [without_fill [layout_changes $snapshot] $snapshot]
  report_changes "readonce: round $round" readonce_round$round $round_changes
  set over [nets_over [lmap name [concat [dict get $round_changes added] [dict get $round_changes resized]] {
    $block findInst $name
  }]]
  route_alone "readonce: round $round" [lsort -unique [concat [dict get $round_changes nets] $over]] 1
  keep_off_critical_wires "readonce: round $round" [dict get $round_changes nets]
  keep_clock_rule_spacing "readonce: round $round"
}

# Check the antennas
set antennas [check_antennas -report_file [report_file readonce_antennas.rpt]]
stage_note "readonce: $antennas nets break the antenna rules"
if {$antennas > 0} {
  error "readonce: $antennas nets break the antenna rules, see [report_file readonce_antennas.rpt]"
}

# Fill the rows and check them
release_spare_outputs
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# Check the wiring as the router sees it
# No route follows the last extraction, since a route of the whole layout would move
# wires that were held. This check comes after that extraction and stops the stage
# on any violation. Signal metal left inside a clock rule's spacing is counted but
# does not stop the stage.
utl::teeStringBegin
drt::check_drc -output_file [report_file readonce_drc.rpt]
set log [utl::teeStringEnd]
if {![regexp {check_drc: (\d+) violation} $log -> violations]} {
  error "readonce: the wiring check printed no count"
}
set rule_places [expr {[regexp {non-default rule at (\d+) place} $log -> count] ? $count : 0}]
stage_note "readonce: $violations router violations, signal metal inside a clock rule's spacing at $rule_places places"
if {$violations > $::env(ROUTE_MAX_VIOLATIONS)} {
  error "readonce: $violations violations are left, see [report_file readonce_drc.rpt]"
}

# Count the change against the start
set changes [without_fill [layout_changes $start] $start]
report_changes "readonce" readonce $changes
set clock_now [clock_cells]
set touched [lmap name [concat [dict get $changes resized] [dict get $changes moved] [dict get $changes removed]] {
  expr {[dict exists $clock_start $name] ? $name : [continue]}
}]
if {[lsort [dict keys $clock_now]] ne [lsort [dict keys $clock_start]] || [llength $touched]} {
  error "readonce: the cells on clock nets changed ([join $touched {, }])"
}
stage_note "readonce: the [dict size $clock_now] cells on clock nets are as they were"

# Write the database, DEF, netlist and constraints ahead of extraction
save_stage
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
write_sdc $::env(OUT_SDC)
stage_note "readonce: wrote $::env(OUT_DEF), $::env(OUT_NETLIST) and $::env(OUT_SDC)"

# Time the new cells on extracted wires
extract_corners readonce
set setup [report_corners "readonce"]
write_path_reports readonce
set file [open [report_file readonce_paths.rpt] w]
foreach {inst anchor} $new_cells {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach {corner side} {slow max fast min} {
    with_output_to_variable report {report_checks -corner $corner -path_delay $side -through $pin \
      -fields {slew capacitance}}
    puts $file $report
    regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> slack
    stage_note "readonce: through [$inst getName], [expr {$side eq "max" ? "setup" : "hold"}] at $corner $slack ns"
  }
}
close $file
set hold [worst_hold]
set misses [electrical_misses readonce]
use_shift_mode
set shift_hold [worst_hold]
report_corners "readonce: shift"
if {$setup < 0 || $hold < 0 || $shift_hold < 0 || $misses > $start_misses} {
  error "readonce: setup $setup ns, hold $hold ns, shift hold $shift_hold ns, $misses limit misses"
}
