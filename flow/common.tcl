# Layout procedures shared by the stages

set_thread_count $::env(THREADS)

proc stage_note {text} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
}

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  foreach liberty $::env(SLOW_LIBS) {
    read_liberty $liberty
  }
}

# Read the SDC and stop on any name or exception that matches nothing. The timer only
# warns about these, so its messages are caught and read here.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $messages]
  if {[llength $unmatched]} {
    error "constraints: [llength $unmatched] lines of $::env(SDC_FILE) match nothing:\n[join $unmatched \n]"
  }
  source $::env(RC_SCRIPT)
}

proc open_stage {} {
  foreach liberty $::env(SLOW_LIBS) {
    read_liberty $liberty
  }
  read_db $::env(IN_DB)
  read_constraints
  set_dont_use $::env(PLACE_DONT_USE)
}

proc save_stage {} {
  file mkdir [file dirname $::env(OUT_DB)]
  write_db $::env(OUT_DB)
  stage_note "wrote $::env(OUT_DB)"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc report_file {name} {
  file mkdir $::env(REPORTS_DIR)
  return [file join $::env(REPORTS_DIR) $name]
}

# Every timing endpoint must have a clock and a required time
proc check_endpoints {} {
  with_output_to_variable report {check_setup -unconstrained_endpoints -no_clock}
  if {[regexp {There (is|are) \d+} $report]} {
    error "constraints: endpoints without a constraint\n$report"
  }
  stage_note "every endpoint is constrained"
}

# Every macro must be fixed inside the core, on the manufacturing grid, clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x, $y) is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "the design holds no macro"
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  stage_note "[expr {[llength $boxes] / 2}] macros fixed in the core, on grid, apart"
}

# Every supply pin must be on its net, and each supply net's grid must be whole
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: [llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  stage_note "every supply pin is connected, and VDD and VSS are whole"
}

# Nets that get a planned buffer tree
# These are the nets of scan_en and of the synchronized resets: every net with at least
# FANOUT_TREE_LOADS pins of the kinds in FANOUT_TREE_PINS.
proc fanout_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set count 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in $::env(FANOUT_TREE_PINS)} {
        incr count
      }
    }
    if {$count >= $::env(FANOUT_TREE_LOADS)} {
      lappend nets $net
    }
  }
  return $nets
}

# Split placed points {name x y} into groups of at most size points
# Each cut runs across the longer side of the group's box, and leaves whole groups
# on its lower side, so every group but one is full.
proc split_points {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set groups [expr {([llength $points] + $size - 1) / $size}]
  set cut [expr {($groups / 2) * $size}]
  concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_points [lrange $sorted $cut end] $size]
}

# The macros directly above and below a point, which name the channel or band it lies in
# Loads on two sides of a macro are joined only around it, so the leaves of a buffer
# tree keep to one channel or band.
proc macro_zone {x y} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  set above ""
  set below ""
  set above_y Inf
  set below_y -Inf
  foreach box $::macro_boxes {
    lassign $box name x1 y1 x2 y2
    if {$x < $x1 || $x > $x2} {
      continue
    }
    if {$y1 >= $y && $y1 < $above_y} {
      set above $name
      set above_y $y1
    }
    if {$y2 <= $y && $y2 > $below_y} {
      set below $name
      set below_y $y2
    }
  }
  return "$below|$above"
}

# Build a buffer tree on a net
# Loads are grouped by place into groups of FANOUT_TREE_FANOUT, each driven by a buffer
# at its middle, level by level, until one root buffer beside the driver drives the top
# level. The first level groups loads within one channel or band (macro_zone).
# FANOUT_TREE_CELLS gives the cell of each level from the loads up, the last serving
# every higher level, and FANOUT_TREE_ROOT the root's.
proc build_fanout_tree {net name} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend points [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
  set cells $::env(FANOUT_TREE_CELLS)
  set levels {}
  set buffers {}
  for {set level 0} {[llength $points] > 1} {incr level} {
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    if {$level == 0} {
      set zones {}
      foreach point $points {
        dict lappend zones [macro_zone {*}[lrange $point 1 2]] $point
      }
      set groups {}
      foreach zone [lsort [dict keys $zones]] {
        lappend groups {*}[split_points [dict get $zones $zone] $::env(FANOUT_TREE_FANOUT)]
      }
    } else {
      set groups [split_points $points $::env(FANOUT_TREE_FANOUT)]
    }
    if {[llength $groups] == 1} {
      set cell $::env(FANOUT_TREE_ROOT)
    }
    set next {}
    foreach group $groups {
      set pins [lmap point $group {lindex $point 0}]
      if {[llength $groups] == 1} {
        set place $driver
      } else {
        set place [list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]]
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $place \
        -buffer_name ${name}_$level -net_name ${name}_net_$level]
      set buffer_name [get_full_name $buffer]
      lappend buffers $buffer_name
      lappend next [list $buffer_name/A {*}$place]
    }
    lappend levels "[llength $groups] $cell"
    set points $next
  }
  stage_note "fanout tree $name: [join $levels {, }] from the loads up"
  return $buffers
}

# Boxes over the spare cells' open outputs
# An unused spare's output is on no net, so the router would lay other wires over it
# and a later metal-only change could not reach it. While other nets are routed, the
# top SPARE_PIN_DEPTH um of each open output of a spare is kept clear on the first
# layer of SPARE_PIN_LAYERS, and on the others with SPARE_PIN_MARGIN um more to each
# side along the row. The rest of the pin stays open, since the ties of the group
# cross it on Metal2.
proc spare_output_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::env(SPARE_PIN_MARGIN) * $dbu)}]
  set depth [expr {round($::env(SPARE_PIN_DEPTH) * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      foreach layer $::env(SPARE_PIN_LAYERS) {
        set grow [expr {$layer eq [lindex $::env(SPARE_PIN_LAYERS) 0] ? 0 : $margin}]
        lappend boxes [list $layer [expr {[$box xMin] - $grow}] [expr {[$box yMax] - $depth}] \
          [expr {[$box xMax] + $grow}] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc reserve_spare_outputs {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set boxes [spare_output_boxes]
  foreach box $boxes {
    odb::dbObstruction_create $block [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 4]
  }
  stage_note "[llength $boxes] obstructions keep the open spare outputs clear on $::env(SPARE_PIN_LAYERS)"
}

proc release_spare_outputs {} {
  set block [ord::get_db_block]
  set boxes [spare_output_boxes]
  set count 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  stage_note "$count obstructions over open spare outputs removed"
}
