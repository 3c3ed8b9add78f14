# Read-bank strips along the data macros

source [file join [file dirname [info script]] common.tcl]

stage_note "read strip: reading $::env(IN_DB)"
open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_y [expr {round($halo_y * $dbu)}]
set strip_rows $::env(READ_STRIP_ROWS)

# Take the row pitch and site from any row left in the core
set sample [lindex [$block getRows] 0]
set site [$sample getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign [$sample getOrigin] sample_x sample_y

# Return the rows' span {y0 y1} of the strip on a macro's pin side
# Every data macro has its pins on the edge that faces its channel, so the strip
# starts at the first whole row beyond the halo on that side.
proc strip_span {macro} {
  upvar halo_y halo_y row_height row_height sample_y sample_y strip_rows strip_rows
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set edge [expr {[$box yMax] + $halo_y}]
    set first [expr {$sample_y + (($edge - $sample_y + $row_height - 1) / $row_height) * $row_height}]
    return [list $first [expr {$first + $strip_rows * $row_height}]]
  }
  set edge [expr {[$box yMin] - $halo_y}]
  set last [expr {$sample_y + (($edge - $sample_y) / $row_height) * $row_height}]
  return [list [expr {$last - $strip_rows * $row_height}] $last]
}

# Return the placement blockages that cover part of a box
proc blockages_over {x0 y0 x1 y1} {
  set found {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend found $blockage
    }
  }
  return $found
}

# Cut a strip's span out of every blockage over it
# The mouths' hard blockages and the channels' density caps both reach from halo to
# halo, so each is rebuilt as its pieces above and below the strip.
proc cut_blockages {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach blockage [blockages_over $x0 $y0 $x1 $y1] {
    set box [$blockage getBBox]
    set density [$blockage getMaxDensity]
    set pieces {}
    if {[$box yMin] < $y0} {
      lappend pieces [list [$box xMin] [$box yMin] [$box xMax] $y0]
    }
    if {[$box yMax] > $y1} {
      lappend pieces [list [$box xMin] $y1 [$box xMax] [$box yMax]]
    }
    if {[$box xMin] < $x0} {
      lappend pieces [list [$box xMin] $y0 $x0 $y1]
    }
    if {[$box xMax] > $x1} {
      lappend pieces [list $x1 $y0 [$box xMax] $y1]
    }
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      set region [lmap value $piece {expr {double($value) / $dbu}}]
      if {$density > 0} {
        create_blockage -region $region -max_density $density
      } else {
        create_blockage -region $region
      }
    }
  }
}

# Build each macro's strip
foreach macro_name $::env(READ_STRIP_MACROS) bus $::env(READ_STRIP_REGISTERS) {
  set macro [$block findInst $macro_name]
  if {$macro eq "NULL"} {
    error "read strip: no macro $macro_name"
  }
  set box [$macro getBBox]
  lassign [strip_span $macro] y0 y1
  set x0 [expr {$sample_x + (([$box xMin] - $sample_x + $site_width - 1) / $site_width) * $site_width}]
  set x1 [expr {$sample_x + (([$box xMax] - $sample_x) / $site_width) * $site_width}]

  # Collect the register behind each read-data pin
  set registers {}
  for {set bit 0} {$bit < 64} {incr bit} {
    set inst [$block findInst "$bus\[$bit\]\$_DFF_PN0_"]
    if {$inst eq "NULL"} {
      error "read strip: no register $bus\[$bit\] for $macro_name"
    }
    set net [[$macro findITerm "A_DOUT\[$bit\]"] getNet]
    if {[$inst findITerm D] eq "NULL" || [[[$inst findITerm D] getNet] getName] ne [$net getName]} {
      error "read strip: $bus\[$bit\] is not loaded from $macro_name/A_DOUT\[$bit\]"
    }
    lappend registers $inst
  }

  # Put back the strip's rows where the mouth cut them
  set rows_made 0
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    set covered {}
    set orientation ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] != $y} {
        continue
      }
      set orientation [$row getOrient]
      if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1} {
        lappend covered [list [$row_box xMin] [$row_box xMax]]
      }
    }
    if {$orientation eq ""} {
      error "read strip: no row at y = [expr {double($y) / $dbu}] um to take the orientation from"
    }
    set start $x0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span from to
      if {$from > $start} {
        odb::dbRow_create $block strip_${rows_made}_$macro_name $site $start $y $orientation HORIZONTAL \
          [expr {($from - $start) / $site_width}] $site_width
        incr rows_made
      }
      set start [expr {max($start, $to)}]
    }
    if {$start < $x1} {
      odb::dbRow_create $block strip_${rows_made}_$macro_name $site $start $y $orientation HORIZONTAL \
        [expr {($x1 - $start) / $site_width}] $site_width
      incr rows_made
    }
  }
  cut_blockages $x0 $y0 $x1 $y1

  # Put each register in front of its pin
  # Pins stand 11.24 um apart and a scan flip-flop is 16.8 um wide, so the bits take
  # the strip's rows in turn. Left to placement, the registers drifted up to 80 um
  # towards the spine and crowded the mouth's corner.
  set bit 0
  foreach inst $registers {
    set master [$inst getMaster]
    set pin_box [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set x [expr {$sample_x + (($centre - [$master getWidth] / 2 - $sample_x) / $site_width) * $site_width}]
    set x [expr {max($x0, min($x, $x1 - [$master getWidth]))}]
    set y [expr {$y0 + ($bit % $strip_rows) * $row_height}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        $inst setOrient [$row getOrient]
        break
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr bit
  }

  # Close the strip to every other cell
  # The registers stand there already, fixed, and hard blockages over the gaps
  # between them keep out every cell that a later stage adds or legalizes. The
  # placer refuses a fixed cell under a blockage, so the blockages leave them out.
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    set spans {}
    foreach inst $registers {
      set box [$inst getBBox]
      if {[$box yMin] == $y} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    set start $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {$from > $start} {
        create_blockage -region [lmap value [list $start $y $from [expr {$y + $row_height}]] \
          {expr {double($value) / $dbu}}]
      }
      set start $to
    }
    if {$start < $x1} {
      create_blockage -region [lmap value [list $start $y $x1 [expr {$y + $row_height}]] \
        {expr {double($value) / $dbu}}]
    }
  }
  stage_note [format "read strip: %s, %d registers in rows %.2f to %.2f um, x %.2f to %.2f um, %d rows put back" \
    $macro_name [llength $registers] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $rows_made]
}

save_stage
