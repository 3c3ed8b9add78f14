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
  dict create cells $cells nets $nets ports $ports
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

# Route the nets without wires, and return the violations that are left
proc route_changes {stage} {
  set drc_report [report_file eco_route_drc.rpt]
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set violations 0
  set file [open $drc_report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
  stage_note "$stage: routed, $violations violations"
  return $violations
}

# Return the worst hold slack over both corners
proc worst_hold {} {
  expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}
}
