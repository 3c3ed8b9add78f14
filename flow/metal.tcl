# Metal-only change on a routed layout

source [file join [file dirname [info script]] eco_common.tcl]

stage_note "metal: reading $::env(IN_DB)"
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
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set snapshot [layout_snapshot]

# Find a register by its RTL name
proc register_named {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${name}\$_*" [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      return $inst
    }
  }
  error "metal: no register $name"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the register, the term and where the change goes
# Repair buffers that carry the next state alone, one load each, stand between the
# logic and the D pin. The spare goes ahead of them, at the logic's output, so that
# they still drive the long wire to the register.
set register [register_named $::env(METAL_REGISTER)]
set term [[register_named $::env(METAL_TERM)] findITerm Q]
set term_net [$term getNet]
set sink [$register findITerm D]
set next_net [$sink getNet]
set buffers {}
while {1} {
  set driver [net_driver $next_net]
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [llength [$next_net getITerms]] != 2
      || [llength [$next_net getBTerms]]} {
    break
  }
  lappend buffers [$inst getName]
  set sink $input
  set next_net [$input getNet]
}
set next_driver [[net_driver $next_net] getInst]
stage_note "metal: [$register getName] takes [$next_net getName] from [$next_driver getName] through\
  [llength $buffers] buffers ([join $buffers {, }]), and the term [$term_net getName]"

# Take the nearest unused spare of the kind
# A spare is unused while every input is on a tie net. The cone is the register, the
# driver of its next state and the term's register: the spare nearest all three in sum
# adds the least wire.
set cone [list [centre [$sink getInst]] [centre $next_driver] [centre [$term getInst]]]
set spare ""
foreach inst [$block getInsts] {
  if {![string match "spare_*_$::env(METAL_SPARE)_*" [$inst getName]]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set driver [expr {[$iterm getNet] eq "NULL" ? "" : [net_driver [$iterm getNet]]}]
    if {$driver eq "" || ![string match spare_*_tie_* [[$driver getInst] getName]]} {
      set unused 0
    }
  }
  if {!$unused} {
    continue
  }
  lassign [centre $inst] x y
  set distance 0
  foreach point $cone {
    incr distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
  }
  if {$spare eq "" || $distance < $best} {
    set spare $inst
    set best $distance
  }
}
if {$spare eq ""} {
  error "metal: no unused $::env(METAL_SPARE) spare is left"
}
set file [open [report_file metal_spare.txt] w]
foreach {name point} [list [[$sink getInst] getName] [lindex $cone 0] [$next_driver getName] [lindex $cone 1] \
                           [[$term getInst] getName] [lindex $cone 2]] {
  lassign [centre $spare] x y
  set line [format "%s to %s: %.1f um" [$spare getName] $name \
    [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / $dbu}]]
  puts $file $line
  stage_note "metal: $line"
}
close $file

# Put the spare between the next state and the register
# Its inputs leave their tie net, and the sink (the D pin or the first buffer's input)
# takes its output.
global_route -start_incremental
set input_pins {}
foreach iterm [$spare getITerms] {
  if {[$iterm isInputSignal]} {
    lappend input_pins $iterm
  }
}
if {[llength $input_pins] != 2} {
  error "metal: [$spare getName] has [llength $input_pins] inputs, not two"
}
set tie_nets [lsort -unique [lmap iterm $input_pins {$iterm getNet}]]
$spare setDoNotTouch 0
foreach net $tie_nets {
  $net setDoNotTouch 0
}
foreach iterm $input_pins {
  $iterm disconnect
}
[lindex $input_pins 0] connect $next_net
[lindex $input_pins 1] connect $term_net
set output [odb::dbNet_create $block "[$spare getName]_out"]
foreach iterm [$spare getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $output
  }
}
set sink_cell [$sink getInst]
set sink_frozen [$sink_cell isDoNotTouch]
$sink_cell setDoNotTouch 0
$sink disconnect
$sink connect $output
$sink_cell setDoNotTouch $sink_frozen
foreach net $tie_nets {
  $net setDoNotTouch 1
}
$spare setDoNotTouch 1

reserve_spare_outputs

# Check that the cells are as they were
set changes [layout_changes $snapshot]
report_changes "metal" metal $changes
foreach kind {added resized moved removed} {
  if {[llength [dict get $changes $kind]]} {
    error "metal: cells $kind: [dict get $changes $kind]"
  }
}
set changed [dict get $changes nets]
stage_note "metal: nets changed: [join $changed {, }]"

# List a wire's shapes, vias included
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

# Hold every other signal wire where it is
# The clock nets are held by route_changes, as in the ECO stages.
set held {}
set before [dict create]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in $changed || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  dict set before [$net getName] [wire_shapes $wire]
  set keeper [odb::dbNet_create $block "metal_held_[llength $held]"]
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
  lappend held [list $net $copy $keeper]
}
stage_note "metal: wires of [llength $held] signal nets held as special wiring"

# Route the changed nets alone
unroute_nets $changed
global_route -end_incremental
set violations [route_changes "metal"]

# Give the held nets their wires back, and stop if one changed
foreach entry $held {
  lassign $entry net copy keeper
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $copy attach $net
  odb::dbNet_destroy $keeper
}
set moved {}
foreach entry $held {
  set net [lindex $entry 0]
  if {[wire_shapes [$net getWire]] ne [dict get $before [$net getName]]} {
    lappend moved [$net getName]
  }
}
if {[llength $moved]} {
  error "metal: the route changed the wires of [llength $moved] held nets, first [lindex $moved 0]"
}
stage_note "metal: every held signal wire is as it was"
if {$violations > $::env(ROUTE_MAX_VIOLATIONS)} {
  error "metal: $violations violations are left, see [report_file eco_route_drc.rpt]"
}
set antennas [check_antennas -report_file [report_file metal_antennas.rpt]]
stage_note "metal: $antennas nets break the antenna rules"

# Write the database, DEF and netlist ahead of extraction
release_spare_outputs
save_stage
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
write_sdc $::env(OUT_SDC)
stage_note "metal: wrote $::env(OUT_DEF), $::env(OUT_NETLIST) and $::env(OUT_SDC)"

# Time the changed path on extracted wires
extract_corners metal
report_corners "metal"
write_path_reports metal
set path_report [report_file metal_path.rpt]
set file [open $path_report w]
foreach {corner side} {slow max slow min fast max fast min} {
  with_output_to_variable report {report_checks -corner $corner -path_delay $side -through [$spare getName]/X \
    -fields {slew capacitance}}
  puts $file $report
  regexp -line {^\s*(-?[0-9.]+)\s+slack} $report -> slack
  stage_note "metal: changed path at $corner, [expr {$side eq "max" ? "setup" : "hold"}] slack $slack ns"
}
close $file
use_shift_mode
report_corners "metal: shift"
