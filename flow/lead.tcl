# SRAM clock lead: the procedures of the clock lead and lead retune stages
# The stage sets up its corners and global routes before it sources this file.

# Route the nets that a try changed and time them again
proc start_try {} {
  global_route -start_incremental
}

proc end_try {} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

# Return the middle of a pin's early and late arrival at slow
proc arrival {pin} {
  lassign [clock_arrival $pin clk slow] early late
  if {$early eq ""} {
    error "clock lead: no clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Return the clock pins of the registers that capture a macro's read data
# A data macro's are its read-bank bus, named in READ_STRIP_REGISTERS. The tag
# macros' are every register that their read data reach.
proc capture_clock_pins {macro} {
  set index [lsearch -exact $::env(READ_STRIP_MACROS) $macro]
  if {$index >= 0} {
    set bus [lindex $::env(READ_STRIP_REGISTERS) $index]
    return [get_pins -quiet "$bus\\\[*\\\]\$_DFF_PN0_/CLK"]
  }
  set block [ord::get_db_block]
  set pins {}
  foreach end [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only] {
    set cell [get_cells -quiet -of_objects $end]
    if {![llength $cell] || [[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      continue
    }
    set clock [[$block findInst [get_full_name $cell]] findITerm CLK]
    if {$clock ne "NULL"} {
      lappend pins [get_pins [get_full_name $cell]/CLK]
    }
  }
  return [lsort -unique $pins]
}

proc lead_of {macro registers} {
  set times [lmap pin $registers {arrival $pin}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times] - [arrival [get_pins $macro/A_CLK]]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_of {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Give a macro a clock buffer of its own
# The tree may hang the macro on a leaf with other sinks. The new buffer takes the
# leaf buffer's input, stands at the macro's clock pin and drives the macro alone.
proc own_buffer {macro} {
  set block [ord::get_db_block]
  set clock_pin [[$block findInst $macro] findITerm A_CLK]
  set leaf [$clock_pin getNet]
  set buffer [driver_of $leaf]
  if {$buffer eq "NULL" || ![[$buffer getMaster] isCore]} {
    error "clock lead: $macro/A_CLK is not driven by a clock buffer"
  }
  if {[llength [$leaf getITerms]] == 2} {
    return $buffer
  }
  set name clock_lead_[string map {. _} $macro]
  set own [odb::dbInst_create $block [$buffer getMaster] $name]
  set own_net [odb::dbNet_create $block ${name}_net]
  $own_net setSigType CLOCK
  set box [$clock_pin getBBox]
  $own setLocation [$box xMin] [expr {[$box yMin] - [[$own getMaster] getHeight]}]
  $own setPlacementStatus PLACED
  [input_of $own] connect [[input_of $buffer] getNet]
  $clock_pin disconnect
  $clock_pin connect $own_net
  [output_of $own] connect $own_net
  return $own
}

# Move a buffer's input to a net higher in the tree, or back
proc hang_buffer {buffer net} {
  set input [input_of $buffer]
  $input disconnect
  $input connect $net
}

# Return the nets above a buffer, nearest first
proc nets_above {buffer levels} {
  set nets {}
  set current $buffer
  for {set level 0} {$level < $levels} {incr level} {
    set net [[input_of $current] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets $net
    set current [driver_of $net]
    if {$current eq "NULL" || [[$current getMaster] getType] ne "CORE"} {
      break
    }
  }
  return $nets
}

# Return the arrivals at a net's loads other than a buffer
proc load_arrivals {net buffer} {
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      lappend times [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  return $times
}

# Choose a macro's buffer size, place and tap in the tree
# Every buffer size is tried on the leaf's input net and on the four nets above it,
# beside the macro and beside the tap's driver, and the try whose lead comes nearest
# the target is kept. A try that delays any other load of its tap by more than
# 10 ps is refused, so that the tree's skew stays as built. The stage's note
# names the step that called it.
proc tune_lead {step macro target} {
  set tap_limit 0.010
  set sizes [lmap name $::env(CTS_BUFFERS) {[ord::get_db] findMaster $name}]
  set registers [capture_clock_pins $macro]
  if {![llength $registers]} {
    error "$step: no register captures the read data of $macro"
  }
  set before [lead_of $macro $registers]
  start_try
  set buffer [own_buffer $macro]
  end_try
  set start_net [[input_of $buffer] getNet]
  set start_master [$buffer getMaster]
  lassign [$buffer getLocation] start_x start_y
  set best [list [lead_of $macro $registers] $start_net $start_master $start_x $start_y]
  foreach net [nets_above $buffer 5] {
    start_try
    hang_buffer $buffer $start_net
    $buffer swapMaster $start_master
    $buffer setLocation $start_x $start_y
    end_try
    set loads_before [load_arrivals $net $buffer]
    set places [list [list $start_x $start_y]]
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend places [$driver getLocation]
    }
    foreach place $places {
      foreach master $sizes {
        start_try
        hang_buffer $buffer $net
        $buffer swapMaster $master
        $buffer setLocation {*}$place
        end_try
        set lead [lead_of $macro $registers]
        set moved 0.0
        foreach old $loads_before new [load_arrivals $net $buffer] {
          set moved [expr {max($moved, $new - $old)}]
        }
        if {$moved <= $tap_limit && abs($lead - $target) < abs([lindex $best 0] - $target)} {
          set best [list $lead $net $master {*}$place]
        }
      }
    }
  }
  lassign $best lead net master x y
  start_try
  hang_buffer $buffer $net
  $buffer swapMaster $master
  $buffer setLocation $x $y
  end_try
  stage_note [format "%s: %-26s leads %3d registers by %.3f ns (was %.3f, aim %.3f), %s on %s" \
    $step $macro [llength $registers] $lead $before $target [$master getName] [$net getName]]
  return $lead
}

# Route every net afresh and time it
# Tries are routed incrementally, and a fresh route of the whole block, as the next
# stage makes, moved a retapped macro's lead by up to 0.05 ns from the try's figure.
proc route_afresh {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Tune again every macro whose lead has left the target by more than LEAD_TOLERANCE
# A retapped buffer loads its tap, which moves the macros tuned before it; a buffer
# tried beside its tap's driver is legalized only afterwards, which moved a lead by
# up to 0.045 ns; and a fresh route moves the leads from the tries' figures. Each
# pass legalizes, routes afresh and tunes the macros off target again, up to the
# number of passes given. The placement is left legal and routed afresh. The leads
# still move by up to 0.05 ns in the stages after, which the lead ECO on the routed
# layout takes back.
proc tune_leads_again {step macros target passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    detailed_placement
    route_afresh
    set off {}
    foreach macro $macros {
      set lead [lead_of $macro [capture_clock_pins $macro]]
      if {abs($lead - $target) > $::env(LEAD_TOLERANCE)} {
        lappend off $macro $lead
      }
    }
    if {![llength $off]} {
      return
    }
    stage_note "$step: pass $pass, [expr {[llength $off] / 2}] macros off target"
    foreach {macro lead} $off {
      tune_lead $step $macro $target
    }
  }
  detailed_placement
  route_afresh
}

# Delay a read bank's clock where its macros still fall short
# A macro whose tree offers no tap early enough leaves its lead short, and so does
# its read bank's other macro, which shares the bank's clock gate. A buffer behind
# the gate then delays the bank's registers by the shortfall; a bank that has one
# already has it sized again. Returns the number of banks delayed.
proc delay_short_banks {step target} {
  set block [ord::get_db_block]
  set sizes [lmap name $::env(CTS_BUFFERS) {[ord::get_db] findMaster $name}]
  set banks {}
  foreach macro $::env(READ_STRIP_MACROS) bus $::env(READ_STRIP_REGISTERS) {
    dict lappend banks [lindex [split $bus .] 0] $macro
  }
  set delayed 0
  dict for {bank bank_macros} $banks {
    set leads {}
    foreach macro $bank_macros {
      lappend leads [lead_of $macro [capture_clock_pins $macro]]
    }
    set mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
    if {$mean >= $target - $::env(LEAD_TOLERANCE)} {
      continue
    }
    set name clock_lead_$bank
    set delay [$block findInst $name]
    if {$delay eq "NULL"} {
      set gate [$block findInst $bank.u_gate.u_cell]
      if {$gate eq "NULL"} {
        error "$step: no clock gate $bank.u_gate.u_cell"
      }
      start_try
      set gated [[$gate findITerm GCLK] getNet]
      set delay [odb::dbInst_create $block [lindex $sizes 0] $name]
      set delay_net [odb::dbNet_create $block ${name}_net]
      $delay_net setSigType CLOCK
      lassign [$gate getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      [$gate findITerm GCLK] disconnect
      [$gate findITerm GCLK] connect $delay_net
      [input_of $delay] connect $delay_net
      [output_of $delay] connect $gated
      end_try
    }
    set best ""
    foreach master $sizes {
      start_try
      $delay swapMaster $master
      end_try
      set leads {}
      foreach macro $bank_macros {
        lappend leads [lead_of $macro [capture_clock_pins $macro]]
      }
      set lead [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
      if {$best eq "" || abs($lead - $target) < abs([lindex $best 0] - $target)} {
        set best [list $lead $master $leads]
      }
    }
    lassign $best lead master leads
    start_try
    $delay swapMaster $master
    end_try
    stage_note [format "%s: %s delayed by a %s, leads %s ns (mean was %.3f)" $step \
      $bank [$master getName] [join [lmap value $leads {format %.3f $value}] { and }] $mean]
    incr delayed
  }
  return $delayed
}

# Report each macro's lead on the current wires
proc report_leads {step macros} {
  foreach macro $macros {
    set registers [capture_clock_pins $macro]
    stage_note [format "%s: %-26s leads %3d registers by %.3f ns" $step $macro \
      [llength $registers] [lead_of $macro $registers]]
  }
}
