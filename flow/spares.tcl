# Spare cells

source [file join [file dirname [info script]] common.tcl]

stage_note "spares: reading $::env(IN_DB)"
open_stage
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the group's cells
# Each logic input and the flip-flop's D pin take a tie-low output, at most TIE_FANOUT
# pins to a tie.
set members {}
set inputs 0
set width 0
foreach entry $::env(SPARE_GROUP) {
  lassign [split $entry :] kind name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name for $kind"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend members $kind $index $master
    incr width [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"
          && ($kind ne "flop" || [$mterm getName] eq "D")} {
        incr inputs
      }
    }
  }
}
set widest [tcl::mathfunc::max {*}[lmap {kind index master} $members {$master getWidth}]]
set tie_master [$db findMaster $::env(TIE_LOW)]
set ties [expr {($inputs + $::env(TIE_FANOUT) - 1) / $::env(TIE_FANOUT)}]
for {set index 0} {$index < $ties} {incr index} {
  lappend members tie $index $tie_master
  incr width [$tie_master getWidth]
}
stage_note [format "spares: a group holds %d cells, %d of them ties, %.2f um of row" \
  [expr {[llength $members] / 3}] $ties [expr {double($width) / $dbu}]]

# Find the nets of the spare flip-flop
# The synchronized core reset is the net with the most RESET_B pins; the ring's own
# reset has about a hundred.
set clock_net [[$block findBTerm clk] getNet]
set scan_net [$block findNet scan_en]
set reset_net ""
set reset_pins 0
foreach net [$block getNets] {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr count
    }
  }
  if {$count > $reset_pins} {
    set reset_net $net
    set reset_pins $count
  }
}
if {$clock_net eq "NULL" || $scan_net eq "NULL" || $reset_net eq ""} {
  error "spares: clk, scan_en or the core reset net is missing"
}
stage_note "spares: flip-flops on [$clock_net getName], [$reset_net getName] ($reset_pins resets) and [$scan_net getName]"

# Collect what rows may not hold
# Macros with their halos, hard placement blockages (the channel mouths) and the ring
# fence. Density caps and the ACE region take other cells too, so spares may stand there.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fence [$block findRegion ring_registers]
if {$fence eq "NULL"} {
  error "spares: no ring_registers region"
}
foreach box [$fence getBoundaries] {
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Return the free stretches {x0 x1} of a row within x0..x1
proc free_stretches {row x0 x1 keepouts} {
  set box [$row getBBox]
  set pieces [list [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 >= [$box yMax] || $ky1 <= [$box yMin]} {
      continue
    }
    set next {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$kx1 <= $px0 || $kx0 >= $px1} {
        lappend next $piece
        continue
      }
      if {$kx0 > $px0} {
        lappend next [list $px0 $kx0]
      }
      if {$kx1 < $px1} {
        lappend next [list $kx1 $px1]
      }
    }
    set pieces $next
  }
  lmap piece $pieces {expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]}}
}

# Place a group at each grid point that has room
# The rows nearest the point are filled first, each from the site nearest the point,
# and every cell is fixed, so later placement works around it.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set groups 0
set points 0
for {set row_index 0} {[$core yMin] + $pitch / 2 + $row_index * $pitch < [$core yMax]} {incr row_index} {
  for {set column 0} {[$core xMin] + $pitch / 2 + $column * $pitch < [$core xMax]} {incr column} {
    incr points
    set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
    set y [expr {[$core yMin] + $pitch / 2 + $row_index * $pitch}]
    set wx0 [expr {max([$core xMin], $x - $reach)}]
    set wx1 [expr {min([$core xMax], $x + $reach)}]
    set wy0 [expr {max([$core yMin], $y - $reach)}]
    set wy1 [expr {min([$core yMax], $y + $reach)}]

    # Gather the free stretches of the rows in the window that hold the widest cell
    set stretches {}
    set free 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $wy0 || [$box yMax] > $wy1} {
        continue
      }
      foreach piece [free_stretches $row $wx0 $wx1 $keepouts] {
        lassign $piece px0 px1
        set origin [[$row getBBox] xMin]
        set px0 [expr {$origin + (($px0 - $origin + $site_width - 1) / $site_width) * $site_width}]
        set px1 [expr {$origin + (($px1 - $origin) / $site_width) * $site_width}]
        if {$px1 - $px0 < $widest} {
          continue
        }
        incr free [expr {$px1 - $px0}]
        set centre [expr {max($px0, min($px1, $x))}]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) + abs($centre - $x)}]
        lappend stretches [list $distance $row $px0 $px1]
      }
    }
    if {$free < $width} {
      continue
    }

    # Fill the stretches from the nearest, widest cells first
    set prefix [format "spare_r%02d_c%02d" $row_index $column]
    set queue {}
    foreach {kind index master} $members {
      lappend queue [list $kind $index $master [$master getWidth]]
    }
    set queue [concat {*}[lmap member [lsort -integer -decreasing -index 3 $queue] {lrange $member 0 2}]]
    foreach stretch [lsort -integer -index 0 $stretches] {
      lassign $stretch distance row px0 px1
      set left 0
      foreach {kind index master} $queue {
        incr left [$master getWidth]
      }
      set fit [expr {min($left, $px1 - $px0)}]
      set start [expr {max($px0, min($px1 - $fit, $x - $fit / 2))}]
      set start [expr {$px0 + (($start - $px0) / $site_width) * $site_width}]
      set cursor $start
      set rest {}
      foreach {kind index master} $queue {
        if {$cursor + [$master getWidth] > $px1} {
          lappend rest $kind $index $master
          continue
        }
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
      }
      set queue $rest
      if {![llength $queue]} {
        break
      }
    }
    if {[llength $queue]} {
      error "spares: $prefix has [llength $queue] cells that its window cannot hold"
    }

    # Tie the inputs and connect the flip-flop
    set tie_nets {}
    for {set index 0} {$index < $ties} {incr index} {
      set net [odb::dbNet_create $block ${prefix}_low_$index]
      [[$block findInst ${prefix}_tie_$index] findITerm L_LO] connect $net
      lappend tie_nets $net
    }
    set pin 0
    foreach {kind index master} $members {
      set inst [$block findInst ${prefix}_${kind}_$index]
      if {$kind eq "tie"} {
        $inst setDoNotTouch 1
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch -- [expr {$kind eq "flop" ? [$mterm getName] : "logic"}] {
          CLK {$iterm connect $clock_net}
          RESET_B {$iterm connect $reset_net}
          SCE {$iterm connect $scan_net}
          SCD {}
          default {
            $iterm connect [lindex $tie_nets [expr {$pin / $::env(TIE_FANOUT)}]]
            incr pin
          }
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
        continue
      }
      foreach pin {D CLK RESET_B SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          error "spares: [$inst getName]/$pin is unconnected"
        }
      }
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    incr groups
  }
}

# Sum up
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
set others [expr {[llength [$block getInsts]] - $spare_cells}]
stage_note [format "spares: %d groups at %d of %d grid points, %d cells, %.0f um2, %.1f%% of the other %d instances" \
  $groups $groups $points $spare_cells $spare_area [expr {100.0 * $spare_cells / $others}] $others]
global_connect
save_stage
