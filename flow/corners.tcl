# Corners of the stages after placement

source [file join [file dirname [info script]] common.tcl]

# Read the constraints, then the wire values fitted to sign-off's extraction
# The fitted values (RC_CALIBRATION) replace the platform's for the stages after
# placement. Each mode switch reads the platform's script again, so they follow it.
if {[info procs read_platform_constraints] eq ""} {
  rename read_constraints read_platform_constraints
}
proc read_constraints {} {
  read_platform_constraints
  if {[info exists ::env(RC_CALIBRATION)] && $::env(RC_CALIBRATION) ne ""} {
    source $::env(RC_CALIBRATION)
  }
}

# Read both corners, the database and the constraints
# PNR_SETUP names the router's own settings, which are kept with the tools.
proc open_corners {database} {
  define_corners slow fast
  foreach liberty $::env(SLOW_LIBS) {
    read_liberty -corner slow $liberty
  }
  foreach liberty $::env(FAST_LIBS) {
    read_liberty -corner fast $liberty
  }
  read_db $database
  if {[info exists ::env(PNR_SETUP)] && $::env(PNR_SETUP) ne ""} {
    source $::env(PNR_SETUP)
  }
  read_constraints
  set_dont_use $::env(ROUTE_DONT_USE)
}

# Print setup at slow and hold at both corners, by path group, and a summary line.
# Return the worst setup slack at slow.
proc report_corners {stage} {
  set summary {}
  foreach {corner side check} {slow max setup slow min hold fast min hold} {
    with_output_to_variable report {report_checks -corner $corner -path_delay $side -format slack_only}
    puts "$stage: $check at $corner"
    puts $report
    set worst ""
    foreach {line group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?[0-9.]+)$} $report] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend summary "$check $worst ($corner)"
    if {$check eq "setup"} {
      set worst_setup $worst
    }
  }
  with_output_to_variable tns {report_tns -max}
  with_output_to_variable hold_tns {report_tns -min}
  with_output_to_variable area {report_design_area}
  stage_note "$stage: [join $summary {, }], [string trim $tns], [string trim $hold_tns]; [string trim $area]"
  return $worst_setup
}

# Write the worst paths of each corner into the stage's reports
proc write_path_reports {stage} {
  report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    > [report_file ${stage}_setup.rpt]
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -group_path_count 20 -fields {slew capacitance fanout} \
      > [report_file ${stage}_hold_$corner.rpt]
  }
}

# Print the spread of clock arrivals at the registers, and how far each SRAM's
# clock leads their mean. An arrival is the middle of its early and late times.
proc report_clock_arrivals {} {
  set block [ord::get_db_block]
  set registers {}
  set srams {}
  foreach pin [all_registers -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [get_pins [$inst getName]/A_CLK]
    }
  }
  foreach corner {slow fast} {
    foreach clock {clk ring_clk} {
      set times {}
      set earliest ""
      set latest ""
      foreach pin $registers {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival eq ""} {
          continue
        }
        lassign $arrival early late
        lappend times [expr {($early + $late) / 2}]
        if {$earliest eq "" || $early < $earliest} {
          set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
          set latest $late
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      stage_note [format "clock %s at %s: %d registers, arrivals %.3f to %.3f ns, mean %.3f, skew %.3f" \
        $clock $corner [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]
      if {$clock ne "clk"} {
        continue
      }
      foreach pin $srams {
        lassign [clock_arrival $pin $clock $corner] early late
        stage_note [format "  %-28s %.3f to %.3f ns, leads the registers by %.3f" \
          [get_full_name $pin] $early $late [expr {$mean - ($early + $late) / 2}]]
      }
    }
  }
}

# Print how many gcell edges the global router left over their adjusted capacity
proc report_congestion {stage report} {
  set edges 0
  set worst 0
  if {[file exists $report]} {
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[regexp {congestion:(\d+)} $line -> over]} {
        incr edges
        set worst [expr {max($worst, $over)}]
      }
    }
    close $file
  }
  stage_note "$stage: $edges gcell edges over their adjusted capacity, the worst by $worst tracks"
}

# Return the early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin clock corner} {
  with_output_to_variable report {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    return [list $early $late]
  }
  return ""
}

# Repair hold at both corners, with more margin at the SRAM inputs
# Hold into the SRAMs (about 1.0 ns at slow, 0.4 ns at fast) needs more slack in
# hand at sign-off than other endpoints, so the SRAM clock pins get extra hold
# uncertainty during the repair, HOLD_SRAM_MARGIN over the SDC's 0.05 ns, which a
# pin's own value replaces. The delay cells are free for this repair alone: other
# repairs took them for buffers, and their weak outputs broke the SRAMs' slew limit.
proc repair_hold {} {
  set sram_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_clocks [get_pins [$inst getName]/A_CLK]
    }
  }
  set_clock_uncertainty -hold [expr {0.05 + $::env(HOLD_SRAM_MARGIN) - $::env(HOLD_MARGIN)}] $sram_clocks
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set_dont_use $::env(HOLD_CELLS)
  unset_clock_uncertainty -hold $sram_clocks
}

# Switch the session to scan shift
# In shift, clk and ring_clk come from one tester edge, so the paths between them,
# which the functional mode leaves to their synchronizers, get a hold check. The
# functional constraints are dropped for the rest of the session.
proc use_shift_mode {} {
  set_mode shift
  set functional $::env(SDC_FILE)
  set ::env(SDC_FILE) $::env(SHIFT_SDC)
  read_constraints
  set ::env(SDC_FILE) $functional
  set_propagated_clock [all_clocks]
}

# Buffer every port whose net reaches logic straight
# Setup repair may take a port's buffer out again. Buffers, inverters and delay
# cells count as repeaters; ports that reach nothing, and constant outputs from
# tie cells, are left as they are.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    set logic [lsearch -all -inline -not -regexp $cells {^sg13g2_(buf|inv|dlygate)}]
    if {![llength $logic] || [lsearch -glob $cells sg13g2_tie*] >= 0} {
      continue
    }
    set port [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
        -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -load_pins [get_ports $port] -buffer_cell $::env(PORT_BUFFER) \
        -buffer_name port_buffer -net_name port_net
    }
    incr count
    stage_note "buffered port $port"
  }
  return $count
}
