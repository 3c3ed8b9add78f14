# Checks of the placed layout

set faults 0
proc fault {text} {
  puts "FAULT: $text"
  incr ::faults
}

# Read the kit views and the placed layout
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] {
  read_lef $lef
}
foreach liberty $::env(SLOW_LIBS) {
  read_liberty $liberty
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# Record every query of the constraints that matches nothing
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FUNC_SDC)
foreach query $empty_queries {
  fault "constraint matches nothing: $query"
}
puts "check: constraints read, [llength $empty_queries] empty queries"

# Look for unconstrained endpoints, unclocked registers and loops
with_output_to_variable report {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
}
if {[string trim $report] ne ""} {
  puts $report
  fault "check_setup is not clean"
}
puts "check: check_setup done"

# Check that the macros are placed inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fault "no macro in the layout"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fault "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    fault "macro $name is turned ([$macro getOrient])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros checked"

# Check that every supply pin is on a supply net, and that each supply net is whole
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open_pins < 10} {
        puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  fault "$open_pins supply pins are not connected"
}
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
if {![llength $supplies]} {
  fault "no supply net in the layout"
}
# Judge the grid as at the floorplan: cells of a global placement are not yet on their rows
foreach supply $supplies {
  if {[catch {check_power_grid -net $supply -floorplanning} message]} {
    puts $message
    fault "supply net $supply is not whole"
  }
}
puts "check: supply nets [join $supplies {, }] checked"

if {$faults} {
  puts "CHECK FAIL: $faults faults in $::env(PLACED_DEF)"
  exit 1
}
puts "CHECK PASS: $::env(PLACED_DEF)"
