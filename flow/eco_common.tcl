# ECO procedures shared by the stages

source [file join [file dirname [info script]] corners.tcl]

# Keep the clock tree as built
# Every clock net and every cell with a pin on one (tree buffers, clock gates,
# registers, the lockup latch and the SRAMs) is set dont_touch, so that no repair
# resizes, moves or buffers them.
proc freeze_clock_tree {} {
  set block [ord::get_db_block]
  set nets 0
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    incr nets
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  foreach name [dict keys $cells] {
    [$block findInst $name] setDoNotTouch 1
  }
  stage_note "eco: $nets clock nets and the [dict size $cells] cells on them are dont_touch"
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

proc port_box {bterm} {
  set box [$bterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Place the pins again where a pin-order file puts them elsewhere
# Each stretch is spread as the floorplan spreads it, so a pin that keeps its place
# gets the same track. Only pins that differ are placed again, each on its own
# layer. Returns each moved port with its shift in x and y, in um.
proc move_pins {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend ports $base [list $bit $bterm]
    } else {
      dict lappend ports $name [list 0 $bterm]
    }
  }

  # Read the order
  set stretches {}
  set order [open $path]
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
      error "pins: $line in $path is no port of $::env(TOP)"
    }
    set bits [lmap entry [lsort -integer -index 0 [dict get $ports $line]] {lindex $entry 1}]
    lset stretches end [concat [lindex $stretches end] $bits]
  }
  close $order

  # Compare each pin with its place in the order
  set moved {}
  foreach {stretch bterms} $stretches {
    lassign $stretch edge from to
    set pitch [expr {$edge eq "south" ? $::env(TRACK_PITCH_X) : $::env(TRACK_PITCH_Y)}]
    set step [expr {[llength $bterms] > 1 ? ($to - $from) / ([llength $bterms] - 1.0) : 0}]
    foreach bterm $bterms index [lsearch -all $bterms *] {
      set along [expr {round(($from + $index * $step) / $pitch) * $pitch}]
      lassign [port_box $bterm] x_min y_min x_max y_max
      set now [expr {$edge eq "south" ? ($x_min + $x_max) / 2.0 : ($y_min + $y_max) / 2.0}]
      set shift [expr {$along - $now / $dbu}]
      if {abs($shift) < $pitch / 2.0} {
        continue
      }
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      set location [expr {$edge eq "south" ? [list $along 0] : [list 0 $along]}]
      place_pin -pin_name [$bterm getName] -layer $layer -location $location -force_to_die_boundary
      lappend moved $bterm {*}[expr {$edge eq "south" ? [list $shift 0] : [list 0 $shift]}]
    }
  }
  if {![llength $moved]} {
    error "pins: $path moves no pin"
  }
  stage_note "pins: [expr {[llength $moved] / 3}] pins moved to the places that $path gives"
  return $moved
}

# Record each cell's master and place, each net's pins and each port's shape
proc layout_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [port_box $bterm]
  }
  set ::eco_snapshot [dict create cells $cells nets $nets ports $ports]
  return $::eco_snapshot
}

# Compare the layout with a snapshot: cells added, resized, moved and removed,
# and the nets whose pins changed, moved or were resized
proc layout_changes {snapshot} {
  set block [ord::get_db_block]
  set before [dict get $snapshot cells]
  set changes [dict create added {} resized {} moved {} removed {} nets {} ports {}]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict lappend changes added $name
    } else {
      lassign [dict get $before $name] master x y orient
      lassign [$inst getLocation] new_x new_y
      if {[[$inst getMaster] getName] ne $master} {
        dict lappend changes resized $name
      } elseif {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
        dict lappend changes moved $name
      } else {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      dict lappend changes removed $name
    }
  }
  set nets [dict get $snapshot nets]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  set ports [dict get $snapshot ports]
  foreach bterm [$block getBTerms] {
    if {[dict get $ports [$bterm getName]] ne [port_box $bterm]} {
      dict lappend changes ports [$bterm getName]
      set net [$bterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict set changes nets [dict keys $touched]
  return $changes
}

# Print the counts of a change, and list its cells in the stage's reports
proc report_changes {stage name changes} {
  set block [ord::get_db_block]
  set counts {}
  set file [open [report_file ${name}_changes.txt] w]
  foreach kind {added resized moved removed} {
    lappend counts "[llength [dict get $changes $kind]] $kind"
    foreach cell [dict get $changes $kind] {
      set inst [$block findInst $cell]
      puts $file "$kind $cell [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]"
    }
  }
  foreach port [dict get $changes ports] {
    puts $file "port $port"
  }
  close $file
  stage_note "$stage: cells [join $counts {, }]; [llength [dict get $changes ports]] ports moved;\
    [llength [dict get $changes nets]] nets changed"
}

# Legalize the changed cells around the others
# Every cell that is as the snapshot holds it stays LOCKED while the placer runs,
# so only new, resized and moved cells find sites. The others are PLACED again after.
proc legalize_changes {snapshot} {
  set block [ord::get_db_block]
  set before [dict get $snapshot cells]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master x y orient
    lassign [$inst getLocation] new_x new_y
    if {[[$inst getMaster] getName] eq $master && $new_x == $x && $new_y == $y} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  stage_note "eco: legalized around [llength $locked] locked cells"
}

# Remove the detailed wires of the changed nets, so that the router draws them anew
proc unroute_nets {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
    lappend ::eco_unrouted $name
  }
  stage_note "eco: wires of $count nets removed"
}

# Return each cut layer's resistance per cut from the technology LEF
proc lef_cut_resistance {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set cuts {}
  foreach {all name body} [regexp -all -inline {LAYER\s+(\S+)\s*\n(.*?)END\s+\1} $text] {
    if {[regexp {TYPE\s+CUT\s*;} $body] && [regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
      lappend cuts $name $ohms
    }
  }
  return $cuts
}

# Extract the wires and read them at each corner as the sign-off sees them
# The platform's RC script gives each via a tenth of the resistance that the
# technology LEF states, and the sign-off takes the LEF's. The sign-off also
# scales the capacitance by corner (ECO_CORNER_CAP), which each corner's copy
# of the SPEF gets in its unit line.
proc extract_corners {name} {
  set tech [ord::get_db_tech]
  set saved {}
  foreach {layer ohms} [lef_cut_resistance $::env(TECH_LEF)] {
    set cut [$tech findLayer $layer]
    dict set saved $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [report_file $name.spef]
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} $::env(ECO_CORNER_CAP) {
    set corner_spef [report_file ${name}_$corner.spef]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "eco: no capacitance unit line in $spef"
    }
    set file [open $corner_spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $corner_spef
  }
  dict for {layer ohms} $saved {
    [$tech findLayer $layer] setResistance $ohms
  }
  stage_note "eco: extracted, with the LEF's via resistance and capacitance scaled by corner ($::env(ECO_CORNER_CAP))"
}

# Repair slew, load and setup with sizing and buffering alone
# No cell is moved, no buffer taken out and no logic rebuilt, and the clock tree
# is dont_touch. Slew and load are held to the cells' and SRAMs' own limits less
# ECO_SLEW_MARGIN and ECO_CAP_MARGIN, which are small because the wires are
# extracted, not estimated. The base's wider margins would have the repair turn
# hold delay cells in front of the SRAMs into buffers. Setup aims at
# ECO_SETUP_MARGIN on the sign-off's extraction.
proc repair_eco_setup {} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again \
    -skip_buffer_removal -skip_remap -skip_last_gasp
}

# Repair hold at both corners where it misses HOLD_MARGIN
# Ends that meet the margin get no padding, which the repair would otherwise add
# against coupling, so that the ECO changes only what misses.
proc repair_eco_hold {} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set_dont_use $::env(HOLD_CELLS)
}

# Wires of clock nets and the signal wires beside them
# A signal segment is beside a clock segment where both run the same way on the
# same layer, overlap along it by ECO_CLOCK_KEEPOUT_RUN um or more, and leave a
# gap narrower than ECO_CLOCK_KEEPOUT_GAP um (the first two tracks on each side
# at 1 um). Returns
# a dict from each such signal segment ("net layer x0 y0 x1 y1") to the box of its
# run beside the clock wire, in database units.
proc net_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $segments
}

proc clock_wire_print {} {
  set prints {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set wire [$net getWire]
      dict set prints [$net getName] [expr {$wire eq "NULL" ? {} : [lsort [net_segments $net]]}]
    }
  }
  return $prints
}

proc clock_neighbours {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {5 * $dbu}]
  set run [expr {round($::env(ECO_CLOCK_KEEPOUT_RUN) * $dbu)}]
  set reach [expr {round($::env(ECO_CLOCK_KEEPOUT_GAP) * $dbu)}]
  set clocks {}
  set signals {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    if {$type eq "CLOCK"} {
      lappend clocks $net
    } else {
      lappend signals $net
    }
  }
  # Index each clock segment in the bins that its reach covers
  set index {}
  foreach net $clocks {
    foreach segment [dict get $::clock_wires [$net getName]] {
      lassign $segment layer x0 y0 x1 y1
      for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
          dict lappend index "$layer $bx $by" $segment
        }
      }
    }
  }
  # Test each signal segment against the clock segments in its bins
  set found {}
  foreach net $signals {
    set name [$net getName]
    foreach segment [net_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $index "$layer $bx $by"]} {
            continue
          }
          foreach clock [dict get $index "$layer $bx $by"] {
            lassign $clock - c0 d0 c1 d1
            if {($c1 - $c0 >= $d1 - $d0) != $horizontal} {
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
            set box [expr {$horizontal ? [list $from $y0 $to $y1] : [list $x0 $from $x1 $to]}]
            dict set found [list $name {*}$segment] $box
          }
        }
      }
    }
  }
  return $found
}

# Index every shape that a new obstruction must keep clear of, by layer and 5 um bin:
# the wires and vias of all nets, the ports' pin shapes, the supply grid, the SRAMs on
# the layers of their obstructions (Metal1 to Metal4), and ECO_CLOCK_KEEPOUT_PIN um
# around every cell pin on the two lowest routing layers, where the router reaches the
# pins
proc add_blocker {index_name layer x0 y0 x1 y1} {
  upvar 1 $index_name index
  set bin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend index "$layer $bx $by" [list $x0 $y0 $x1 $y1]
    }
  }
}

proc add_via_blockers {index_name via x y} {
  upvar 1 $index_name index
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    add_blocker index $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

proc blocker_index {} {
  set block [ord::get_db_block]
  set index {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          add_via_blockers index $via {*}[$shape getViaXY]
        } else {
          add_blocker index [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          add_via_blockers index $via {*}[$sbox getViaXY]
        } else {
          add_blocker index [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }
  set tech [ord::get_db_tech]
  set margin [expr {round($::env(ECO_CLOCK_KEEPOUT_PIN) * [$block getDbUnitsPerMicron])}]
  set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set access [lmap layer [$tech getLayers] {
    expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] in [list $bottom [expr {$bottom + 1}]]
      ? [$layer getName] : [continue]}
  }]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" && ![string match sg13g2_fill* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        foreach layer $access {
          add_blocker index $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
        }
      }
    }
    if {[$master getType] eq "BLOCK"} {
      set box [$inst getBBox]
      foreach layer {Metal1 Metal2 Metal3 Metal4} {
        add_blocker index $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  # Add the ports' pin shapes, which a net's wire does not hold
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_blocker index [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $index
}

# Subtract boxes from a list of boxes
proc subtract_boxes {pieces cutters} {
  foreach cutter $cutters {
    lassign $cutter c0 d0 c1 d1
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} {
        lappend kept $piece
        continue
      }
      if {$c0 > $x0} {
        lappend kept [list $x0 $y0 $c0 $y1]
      }
      if {$c1 < $x1} {
        lappend kept [list $c1 $y0 $x1 $y1]
      }
      set mx0 [expr {max($x0, $c0)}]
      set mx1 [expr {min($x1, $c1)}]
      if {$d0 > $y0} {
        lappend kept [list $mx0 $y0 $mx1 $d0]
      }
      if {$d1 < $y1} {
        lappend kept [list $mx0 $d1 $mx1 $y1]
      }
    }
    set pieces $kept
  }
  return $pieces
}

# Boxes around the pins of the named nets on the two lowest routing layers, where
# the router reaches the pins; obstructions keep out of them
proc pin_windows {names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [expr {round($::env(ECO_CLOCK_KEEPOUT_PIN) * [$block getDbUnitsPerMicron])}]
  set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set layers [lmap layer [$tech getLayers] {
    expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] in [list $bottom [expr {$bottom + 1}]]
      ? [$layer getName] : [continue]}
  }]
  set windows {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      foreach layer $layers {
        lappend windows [list $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  return $windows
}

# Obstruct the free tracks beside the clock wires near the nets about to be routed
# Each clock segment near one of the nets (within ECO_CLOCK_KEEPOUT_MARGIN um of its
# pins' box) gets, on its own layer and along its length, a band on each side from
# the layer's spacing to ECO_CLOCK_KEEPOUT_GAP um. What other shapes hold, with
# the layer's spacing around them, is cut out of the band, so no obstruction
# touches a wire that is already there. The rest, where a wire fits, is obstructed.
proc obstruct_beside_clock_wires {stage names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(ECO_CLOCK_KEEPOUT_GAP) * $dbu)}]
  set margin [expr {round($::env(ECO_CLOCK_KEEPOUT_MARGIN) * $dbu)}]
  set area_bin [expr {20 * $dbu}]
  set bin [expr {5 * $dbu}]

  # The areas that the nets may route through
  set areas {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if {![llength $boxes]} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    for {set bx [expr {($x0 - $margin) / $area_bin}]} {$bx <= ($x1 + $margin) / $area_bin} {incr bx} {
      for {set by [expr {($y0 - $margin) / $area_bin}]} {$by <= ($y1 + $margin) / $area_bin} {incr by} {
        dict set areas "$bx $by" 1
      }
    }
  }

  set index [blocker_index]
  set layers {}
  set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set count 0
  set segments 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach segment [dict get $::clock_wires [$net getName]] {
      lassign $segment name x0 y0 x1 y1
      set layer [$tech findLayer $name]
      if {[$layer getRoutingLevel] < $bottom || [$layer getRoutingLevel] > $top} {
        continue
      }
      set near 0
      for {set bx [expr {$x0 / $area_bin}]} {$bx <= $x1 / $area_bin && !$near} {incr bx} {
        for {set by [expr {$y0 / $area_bin}]} {$by <= $y1 / $area_bin} {incr by} {
          if {[dict exists $areas "$bx $by"]} {
            set near 1
            break
          }
        }
      }
      if {!$near} {
        continue
      }
      incr segments
      set space [$layer getSpacing]
      set width [$layer getWidth]
      if {$x1 - $x0 >= $y1 - $y0} {
        set bands [list [list $x0 [expr {$y1 + $space}] $x1 [expr {$y1 + $reach}]] \
          [list $x0 [expr {$y0 - $reach}] $x1 [expr {$y0 - $space}]]]
      } else {
        set bands [list [list [expr {$x1 + $space}] $y0 [expr {$x1 + $reach}] $y1] \
          [list [expr {$x0 - $reach}] $y0 [expr {$x0 - $space}] $y1]]
      }
      foreach band $bands {
        lassign $band b0 c0 b1 c1
        set cutters {}
        for {set bx [expr {($b0 - $space) / $bin}]} {$bx <= ($b1 + $space) / $bin} {incr bx} {
          for {set by [expr {($c0 - $space) / $bin}]} {$by <= ($c1 + $space) / $bin} {incr by} {
            if {[dict exists $index "$name $bx $by"]} {
              foreach box [dict get $index "$name $bx $by"] {
                lassign $box p0 q0 p1 q1
                lappend cutters [list [expr {$p0 - $space}] [expr {$q0 - $space}] [expr {$p1 + $space}] [expr {$q1 + $space}]]
              }
            }
          }
        }
        foreach piece [subtract_boxes [list $band] $cutters] {
          lassign $piece p0 q0 p1 q1
          if {min($p1 - $p0, $q1 - $q0) < $width} {
            continue
          }
          lappend ::clock_keepouts [odb::dbObstruction_create $block $layer $p0 $q0 $p1 $q1]
          incr count
        }
      }
    }
  }
  stage_note "$stage: $count obstructions on the free tracks beside $segments clock segments near [llength $names] nets"
}

# Record the clock wires and the signal wires beside them before a change
proc note_clock_wires {} {
  set ::clock_wires [clock_wire_print]
  set ::clock_neighbours_before [clock_neighbours]
  set ::clock_keepouts {}
  stage_note "eco: [dict size $::clock_wires] clock nets recorded, [dict size $::clock_neighbours_before]\
    signal segments run beside their wires"
}

# Hold the clock wires where they are while the router works
# The router moves wires already in place to make way for new ones, clock wires too.
# Each clock net's wire is copied aside, its shapes are drawn as special wiring,
# which the router keeps clear of and never moves, and the net is made special.
# release_clock_wires takes the special wiring away and gives each net its own
# wire back, shape for shape.
proc hold_clock_wires {} {
  set block [ord::get_db_block]
  set ::held_wires {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set keeper [odb::dbNet_create $block "eco_held_$count"]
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
    lappend ::held_wires $net $copy $keeper
    incr count
  }
  stage_note "eco: wires of $count clock nets held as special wiring"
}

proc release_clock_wires {} {
  foreach {net copy keeper} $::held_wires {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $copy attach $net
    odb::dbNet_destroy $keeper
  }
  stage_note "eco: wires of [expr {[llength $::held_wires] / 3}] clock nets given back"
  set ::held_wires {}
}

# Stop where a route changed a clock wire
proc check_clock_wires {stage} {
  set now [clock_wire_print]
  set changed {}
  dict for {name segments} $::clock_wires {
    if {![dict exists $now $name] || [dict get $now $name] ne $segments} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    set file [open [report_file eco_clock_wires.txt] w]
    foreach name $changed {
      set before [dict get $::clock_wires $name]
      set after [expr {[dict exists $now $name] ? [dict get $now $name] : {}}]
      foreach segment $before {
        if {$segment ni $after} {
          puts $file "$name removed $segment"
        }
      }
      foreach segment $after {
        if {$segment ni $before} {
          puts $file "$name added $segment"
        }
      }
    }
    close $file
    error "$stage: the route changed the wires of [llength $changed] clock nets, first [lindex $changed 0],\
      see [report_file eco_clock_wires.txt]"
  }
}

# Keep rerouted signal wires off the tracks beside the clock wires
# A signal segment that runs beside a clock wire and did not before the change adds
# coupling capacitance to the frozen tree. Each round obstructs the run where such a
# segment lay, on its own layer, removes the wires of its net, obstructs the free
# tracks beside the clock wires near it, and routes the net again, until no new
# segment runs beside a clock wire or ECO_CLOCK_KEEPOUT_ROUNDS have run. The nets keep
# their global routes. The obstructions stay until the route ends
# (drop_clock_keepouts). Each round draws the runs of all rounds so far again, outside
# the pin windows of every net that a round has routed again, since a run beside a
# clock cell's output can pass the pins of other nets on that cell. A round whose route
# leaves violations (a pin walled in by the keep-outs and the held wires) is taken
# back: its obstructions are removed, the route is repaired without them, and the
# rounds end there.
proc keep_off_clock_wires {stage} {
  set runs {}
  set rerouted {}
  set ::clock_run_keepouts {}
  set ended ""
  for {set round 1} {1} {incr round} {
    set new {}
    dict for {segment box} [clock_neighbours] {
      if {![dict exists $::clock_neighbours_before $segment]} {
        dict set new $segment $box
      }
    }
    set nets [lsort -unique [lmap segment [dict keys $new] {lindex $segment 0}]]
    if {![dict size $new]} {
      stage_note "$stage: no rerouted signal wire runs beside a clock wire"
      return 0
    }
    if {$ended eq "" && $round > $::env(ECO_CLOCK_KEEPOUT_ROUNDS)} {
      set ended "after $::env(ECO_CLOCK_KEEPOUT_ROUNDS) rounds"
    }
    if {$ended ne ""} {
      set file [open [report_file eco_clock_neighbours.txt] w]
      dict for {segment box} $new {
        puts $file "$segment beside a clock wire over $box"
      }
      close $file
      stage_note "$stage: [dict size $new] segments of [llength $nets] nets still run beside clock wires\
        $ended, see [report_file eco_clock_neighbours.txt]"
      return [dict size $new]
    }
    set runs_before $runs
    set keepouts_before [llength $::clock_keepouts]
    dict for {segment box} $new {
      lappend runs [list [lindex $segment 1] {*}$box]
    }
    set rerouted [lsort -unique [concat $rerouted $nets]]
    draw_runs $runs $rerouted
    unroute_nets $nets
    set ::eco_unrouted {}
    obstruct_beside_clock_wires $stage $nets
    stage_note "$stage: keep-out round $round, [dict size $new] segments of [llength $nets] nets ran beside\
      clock wires; [expr {[llength $::clock_keepouts] + [llength $::clock_run_keepouts]}] runs obstructed,\
      nets routed again"
    route_detail
    set left [route_violations]
    if {$left} {
      foreach obstruction [lrange $::clock_keepouts $keepouts_before end] {
        odb::dbObstruction_destroy $obstruction
      }
      set ::clock_keepouts [lrange $::clock_keepouts 0 [expr {$keepouts_before - 1}]]
      draw_runs $runs_before $rerouted
      stage_note "$stage: keep-out round $round left $left violations; its obstructions are taken back and\
        the route is repaired without them"
      route_detail
      set ended "after round $round was taken back"
    }
  }
}

# Obstruct the runs (layer and box) outside the pin windows of the named nets, in place
# of the runs drawn before
proc draw_runs {runs names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach obstruction $::clock_run_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set ::clock_run_keepouts {}
  set windows [pin_windows $names]
  foreach run $runs {
    set name [lindex $run 0]
    set cutters [lmap window $windows {
      expr {[lindex $window 0] eq $name ? [lrange $window 1 4] : [continue]}
    }]
    foreach piece [subtract_boxes [list [lrange $run 1 4]] $cutters] {
      lappend ::clock_run_keepouts [odb::dbObstruction_create $block [$tech findLayer $name] {*}$piece]
    }
  }
}

# Count the violations of the last detailed route
proc route_violations {} {
  set violations 0
  set file [open [report_file eco_route_drc.rpt]]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
  return $violations
}

# Route in detail, giving a resized cell its old size back where its new pins
# cannot be reached past the held clock wires
proc route_detail {} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc [report_file eco_route_drc.rpt] \
      -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt > 5 || ![regexp {No access point for (\S+)/\S+} $log -> name]} {
      error $message
    }
    set inst [$block findInst $name]
    set cells [dict get $::eco_snapshot cells]
    if {$inst eq "NULL" || ![dict exists $cells $name]
        || [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      error $message
    }
    set master [lindex [dict get $cells $name] 0]
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    stage_note "eco: $name has no way into its pins past the held clock wires, so it keeps $master"
  }
}

# Remove the keep-out obstructions before the layout is saved
proc drop_clock_keepouts {} {
  if {![info exists ::clock_run_keepouts]} {
    set ::clock_run_keepouts {}
  }
  foreach obstruction [concat $::clock_keepouts $::clock_run_keepouts] {
    odb::dbObstruction_destroy $obstruction
  }
  stage_note "eco: [expr {[llength $::clock_keepouts] + [llength $::clock_run_keepouts]}] keep-out obstructions removed"
  set ::clock_keepouts {}
  set ::clock_run_keepouts {}
}

# Route the nets without wires, keep them off the clock wires, and return the
# violations that are left
proc route_changes {stage} {
  hold_clock_wires
  if {[info exists ::eco_unrouted] && [llength $::eco_unrouted]} {
    obstruct_beside_clock_wires $stage [lsort -unique $::eco_unrouted]
  }
  set ::eco_unrouted {}
  route_detail
  keep_off_clock_wires $stage
  drop_clock_keepouts
  release_clock_wires
  check_clock_wires $stage
  set violations [route_violations]
  stage_note "$stage: routed, $violations violations"
  return $violations
}

# Return the worst hold slack over both corners
proc worst_hold {} {
  expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}
}
