# Port paths of a routed layout for the Liberty check

# Take inputs from the LP_ variables that check_liberty.py sets
proc env_value {name} {
  if {![info exists ::env($name)]} {
    puts "ERROR missing environment variable $name"
    exit 2
  }
  return $::env($name)
}

# Read the routed netlist, its parasitics and the constraints
foreach liberty [env_value LP_LIBS] {
  read_liberty $liberty
}
read_verilog [env_value LP_NETLIST]
link_design [env_value LP_TOP]
set spef [env_value LP_SPEF]
if {$spef ne ""} {
  read_spef $spef
}
read_sdc [env_value LP_SDC]
set_propagated_clock [all_clocks]

# Count the drivers that the extraction left bare
# A driver whose net reaches nothing else has nothing to annotate.
set bare 0
if {$spef ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line]} {
      set section found
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr bare
    }
  }
}
puts "ANNOTATION bare=$bare"

# Print each clock's rising edge
foreach clock [all_clocks] {
  puts [format "CLOCK %s %.6f" [get_name $clock] [expr {[lindex [$clock waveform] 0] * 1e9}]]
}

# Print the paths of each port in JSON
# An input's paths go to every register that it reaches, an output's come from the
# latest or earliest register.
foreach request [env_value LP_PORTS] {
  lassign [split $request :] direction name
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    puts "NOPORT $name"
    continue
  }
  foreach side {max min} {
    foreach edge {rise fall} {
      puts "BEGIN $name $side $edge"
      if {$direction eq "input"} {
        report_checks -${edge}_from $port -path_delay $side -format json \
          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint
      } else {
        report_checks -${edge}_to $port -path_delay $side -format json \
          -group_path_count 1 -endpoint_path_count 1
      }
      puts "DONE"
    }
  }
}
# Print the clock arrival at the registers, and at the port registers alone
# An arrival is the middle of its early and late times, as the port budgets count it.
set arrivals [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set clocks [get_property $pin clocks]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[llength $clocks] != 1 || $late eq "" || $early eq "" || [get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set edge [expr {[lindex [$clocks waveform] 0] * 1e9}]
  dict set arrivals [get_full_name [get_cells -of_objects $pin]] \
    [list [get_name $clocks] [expr {($late + $early) / 2 - $edge}]]
}
set port_registers [dict create]
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [get_cells -of_objects [$path_end pin]]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_registers [get_full_name [get_cells -of_objects [[[$path_end path] start_path] pin]]] 1
}
foreach set {all ports} {
  set times [dict create]
  dict for {cell entry} $arrivals {
    if {$set eq "all" || [dict exists $port_registers $cell]} {
      dict lappend times [lindex $entry 0] [lindex $entry 1]
    }
  }
  dict for {clock values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "LATENCY %s %s %d %.4f %.4f %.4f" $clock $set [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}
puts "END"
