# Clock arrivals at every clock pin

# Take inputs from the CT_ variables that check_clock_tree.py sets
proc env_list {name} {
  if {![info exists ::env($name)]} {
    puts "ERROR missing environment variable $name"
    exit 2
  }
  return $::env($name)
}

# Read the layout and the libraries of this corner
foreach lef [env_list CT_LEFS] {
  read_lef $lef
}
foreach lib [env_list CT_LIBS] {
  read_liberty $lib
}
read_def [env_list CT_DEF]
read_sdc [env_list CT_SDC]

# Take wire parasitics from extraction, else estimate them from placement
set spef [env_list CT_SPEF]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "spef"

  # Count the drivers that the extraction left bare, which would time as ideal wires. A
  # driver whose net reaches nothing else (the tree's dummy loads) has nothing to annotate.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  array set bare {unannotated 0 partial 0}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
      continue
    }
    if {[regexp {^Found \d+ partially} $line]} {
      set section partial
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
      continue
    }
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends > 1} {
      incr bare($section)
    }
  }
  if {$section eq ""} {
    puts "ERROR cannot read the parasitic annotation report"
    exit 2
  }
  puts "ANNOTATION unannotated=$bare(unannotated) partial=$bare(partial)"
} else {
  set rc_script [env_list CT_RC_SCRIPT]
  if {$rc_script ne ""} {
    source $rc_script
  }
  estimate_parasitics -placement
  set parasitics "placement"
}

set_propagated_clock [all_clocks]

# Collect register clock pins, then the clock pins of macros
set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks [list register $pin]
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend sinks [list macro $pin]
    }
  }
}

set mode [env_list CT_MODE]
set corner [env_list CT_CORNER]
puts "BEGIN mode=$mode corner=$corner clocks=propagated parasitics=$parasitics macros=$macros libraries=[env_list CT_LIBS_ID]"

# Print each pin's latest rising arrival after its clock's rising edge
set count 0
foreach sink $sinks {
  lassign $sink kind pin
  set clocks [get_property $pin clocks]

  # A macro's tied test clock (A_BIST_CLK) reaches no clock, which is no fault
  if {[llength $clocks] == 0 && $kind eq "macro"} {
    puts "IDLE $kind [get_full_name $pin]"
    continue
  }
  if {[llength $clocks] == 0} {
    puts "UNCLOCKED $kind [get_full_name $pin]"
    continue
  }
  foreach clock $clocks {
    set edge [expr {[lindex [$clock waveform] 0] * 1e9}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      puts "NOARRIVAL $kind [get_full_name $pin]"
      continue
    }
    puts [format "PIN %s %s %.4f %.4f %s" [get_name $clock] $kind [expr {$late - $edge}] \
      [expr {$early - $edge}] [get_full_name $pin]]
    incr count
  }
}

# Print the undrated arrivals of the read-bank registers and their macros' clock pins
# The lead is set on undrated figures, so the derates are dropped for these last queries.
set lead_macros [env_list CT_LEAD_MACROS]
set lead_buses [env_list CT_LEAD_REGISTERS]
if {$lead_macros ne ""} {
  unset_timing_derate
  foreach sink $sinks {
    lassign $sink kind pin
    set name [get_full_name $pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set wanted [expr {$kind eq "macro" && [lsearch -exact $lead_macros $instance] >= 0}]
    foreach bus $lead_buses {
      if {$kind eq "register" && [string first "$bus\[" $instance] == 0} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set edge [expr {[lindex [$clock waveform] 0] * 1e9}]
      set late [get_property $pin arrival_max_rise]
      if {$late ne ""} {
        puts [format "NODERATE %s %s %.4f %s" [get_name $clock] $kind [expr {$late - $edge}] $name]
      }
    }
  }
}
puts "END mode=$mode corner=$corner pins=$count"
