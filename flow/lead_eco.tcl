# SRAM clock lead, set on the routed layout

source [file join [file dirname [info script]] eco_common.tcl]

# Each global route moves the data macros' leads by up to 0.05 ns from the figure
# that the clock lead stage aimed at, and the band is 0.10 ns wide. This stage
# times the routed layout on the extraction that sign-off makes and brings each
# data macro's lead to MACRO_CLOCK_LEAD by sizing its own clock buffer, a buffer
# in series behind it and a buffer behind its read bank's clock gate. Cells change
# where they stand; only their nets are routed again. Rounds go on until every lead
# stands within LEAD_GUARD of the middle of the band, or LEAD_ECO_ROUNDS have run.
stage_note "lead eco: reading $::env(IN_DB)"
set ::clock_tree_built 1
open_corners $::env(IN_DB)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
source [file join [file dirname [info script]] lead.tcl]
reserve_spare_outputs

set block [ord::get_db_block]
set target $::env(MACRO_CLOCK_LEAD)
set guard $::env(LEAD_GUARD)
set macros $::env(READ_STRIP_MACROS)
set sizes [lmap name $::env(LEAD_ECO_BUFFERS) {[ord::get_db] findMaster $name}]
set banks {}
foreach macro $macros bus $::env(READ_STRIP_REGISTERS) {
  dict lappend banks [lindex [split $bus .] 0] $macro
}

proc leads_of {names} {
  lmap macro $names {lead_of $macro [capture_clock_pins $macro]}
}

proc own_clock_buffer {macro} {
  set pin [[[ord::get_db_block] findInst $macro] findITerm A_CLK]
  driver_of [$pin getNet]
}

# Put a buffer between a driver's output net and one of its loads
proc insert_after {name master load_iterm} {
  set block [ord::get_db_block]
  set net [$load_iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  set driver [driver_of $net]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $load_iterm disconnect
  $load_iterm connect $new_net
  [input_of $buffer] connect $net
  [output_of $buffer] connect $new_net
  return $buffer
}

# Take an inserted buffer out again, and the net that its insertion made
# A series buffer made the net on its output, a bank buffer the net on its input;
# the other net keeps its wires.
proc remove_buffer {buffer} {
  set in_net [[input_of $buffer] getNet]
  set out_net [[output_of $buffer] getNet]
  if {[$out_net getName] eq "[$buffer getName]_net"} {
    set made $out_net
    set kept $in_net
  } elseif {[$in_net getName] eq "[$buffer getName]_net"} {
    set made $in_net
    set kept $out_net
  } else {
    error "lead eco: [$buffer getName] has no net of its own"
  }
  set moved {}
  foreach iterm [$made getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend moved $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $kept
  }
  odb::dbNet_destroy $made
}

# The options of one macro: its own buffer's size and a series buffer or none
# Returns a list of {lead own_master series_master}, series_master "" for none.
proc macro_options {macro} {
  set block [ord::get_db_block]
  set own [own_clock_buffer $macro]
  set series_name lead_series_[string map {. _} $macro]
  if {[string match lead_series_* [$own getName]]} {
    # the series buffer drives the macro; the own buffer is its driver
    set series $own
    set own [driver_of [[input_of $series] getNet]]
    set series_master [$series getMaster]
    remove_buffer $series
  } else {
    set series_master ""
  }
  set own_master [$own getMaster]
  set options {}
  foreach master $::sizes {
    $own swapMaster $master
    lappend options [list [lead_of $macro [capture_clock_pins $macro]] $master ""]
    foreach series_try $::sizes {
      set series [insert_after $series_name $series_try [[$block findInst $macro] findITerm A_CLK]]
      lappend options [list [lead_of $macro [capture_clock_pins $macro]] $master $series_try]
      remove_buffer $series
    }
  }
  $own swapMaster $own_master
  if {$series_master ne ""} {
    insert_after $series_name $series_master [[$block findInst $macro] findITerm A_CLK]
  }
  return $options
}

proc apply_macro_option {macro own_master series_master} {
  set block [ord::get_db_block]
  set own [own_clock_buffer $macro]
  set series_name lead_series_[string map {. _} $macro]
  if {[string match lead_series_* [$own getName]]} {
    set series $own
    set own [driver_of [[input_of $series] getNet]]
    remove_buffer $series
  }
  $own swapMaster $own_master
  if {$series_master ne ""} {
    insert_after $series_name $series_master [[$block findInst $macro] findITerm A_CLK]
  }
}

# The options of one read bank: a buffer behind its clock gate, of each size, or none
# Returns a list of {shift master}: how much later its registers' clock comes than
# with no such buffer.
proc bank_options {bank bank_macros} {
  set block [ord::get_db_block]
  set name clock_lead_$bank
  set delay [$block findInst $name]
  set current ""
  if {$delay ne "NULL"} {
    set current [$delay getMaster]
    remove_buffer $delay
  }
  set base [lindex [leads_of [lrange $bank_macros 0 0]] 0]
  set gate [$block findInst $bank.u_gate.u_cell]
  set options [list [list 0.0 ""]]
  foreach master $::sizes {
    set delay [insert_after_gate $name $master $gate]
    lappend options [list [expr {[lindex [leads_of [lrange $bank_macros 0 0]] 0] - $base}] $master]
    remove_buffer $delay
  }
  if {$current ne ""} {
    insert_after_gate $name $current $gate
  }
  return $options
}

# Put a buffer behind a clock gate, driving all that the gate drove
proc insert_after_gate {name master gate} {
  set block [ord::get_db_block]
  set gated [[$gate findITerm GCLK] getNet]
  set delay [odb::dbInst_create $block $master $name]
  set delay_net [odb::dbNet_create $block ${name}_net]
  $delay_net setSigType CLOCK
  lassign [$gate getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $delay_net
  [input_of $delay] connect $delay_net
  [output_of $delay] connect $gated
  return $delay
}

proc apply_bank_option {bank master} {
  set block [ord::get_db_block]
  set name clock_lead_$bank
  set delay [$block findInst $name]
  if {$delay ne "NULL"} {
    remove_buffer $delay
  }
  if {$master ne ""} {
    insert_after_gate $name $master [$block findInst $bank.u_gate.u_cell]
  }
}

proc report_lead_figures {stage} {
  foreach macro $::macros lead [leads_of $::macros] {
    set own [own_clock_buffer $macro]
    stage_note [format "%s: %-26s leads by %.3f ns, driven by %s (%s)" $stage $macro $lead \
      [$own getName] [[$own getMaster] getName]]
  }
}

# Rounds
set routed 0
for {set round 1} {1} {incr round} {
  extract_corners lead_eco$round
  report_corners "lead eco: round $round"
  report_lead_figures "lead eco: round $round"
  set worst 0.0
  foreach lead [leads_of $macros] {
    set worst [expr {max($worst, abs($lead - $target))}]
  }
  if {$worst <= $guard} {
    stage_note [format "lead eco: every lead within %.3f ns of %.3f after %d rounds" $guard $target [expr {$round - 1}]]
    break
  }
  if {$round > $::env(LEAD_ECO_ROUNDS)} {
    stage_note [format "lead eco: a lead is still %.3f ns off %.3f after %d rounds" $worst $target $::env(LEAD_ECO_ROUNDS)]
    break
  }
  set snapshot [layout_snapshot]
  global_route -start_incremental

  # Choose, bank by bank, the bank buffer and each macro's buffers
  # A macro within LEAD_GUARD keeps its buffers, and a bank keeps its clock as it is
  # where the macros' own buffers can bring both macros within LEAD_GUARD: a bank
  # buffer delays 64 registers of each macro and widens the skew. Otherwise the
  # choice that keeps the worst lead nearest the target is taken.
  dict for {bank bank_macros} $banks {
    set per_macro {}
    set current_macro {}
    foreach macro $bank_macros {
      set own [own_clock_buffer $macro]
      if {[string match lead_series_* [$own getName]]} {
        set series_master [$own getMaster]
        set own [driver_of [[input_of $own] getNet]]
      } else {
        set series_master ""
      }
      dict set current_macro $macro [list [$own getMaster] $series_master]
      dict set per_macro $macro [macro_options $macro]
    }
    set current_delay [$block findInst clock_lead_$bank]
    set current_master [expr {$current_delay eq "NULL" ? "" : [$current_delay getMaster]}]
    set shifts [bank_options $bank $bank_macros]
    set current_shift 0.0
    foreach option $shifts {
      if {[lindex $option 1] eq $current_master} {
        set current_shift [lindex $option 0]
        set shifts [linsert [lsearch -all -inline -not -exact $shifts $option] 0 $option]
        break
      }
    }
    set best ""
    foreach option $shifts {
      lassign $option shift bank_master
      set choice [list $bank_master]
      set score 0.0
      foreach macro $bank_macros {
        set nearest ""
        foreach macro_option [dict get $per_macro $macro] {
          lassign $macro_option lead own_master series_master
          set off [expr {abs($lead + $shift - $current_shift - $target)}]
          set kept [expr {[list $own_master $series_master] eq [dict get $current_macro $macro]}]
          if {$nearest eq "" || ($kept && $off <= $guard) || (![lindex $nearest 3] && $off < [lindex $nearest 0] - 0.002)} {
            set nearest [list $off $own_master $series_master [expr {$kept && $off <= $guard}]]
          }
        }
        set score [expr {max($score, [lindex $nearest 0])}]
        lappend choice $macro [lrange $nearest 1 2]
      }
      if {$best eq "" || ([lindex $best 0] > $guard && $score < [lindex $best 0] - 0.002)} {
        set best [list $score {*}$choice]
      }
    }
    set bank_master [lindex $best 1]
    apply_bank_option $bank $bank_master
    foreach {macro option} [lrange $best 2 end] {
      apply_macro_option $macro {*}$option
    }
    set notes [lmap {macro option} [lrange $best 2 end] {
      format "%s %s%s" $macro [[lindex $option 0] getName] \
        [expr {[lindex $option 1] eq "" ? "" : " and [[lindex $option 1] getName] in series"}]
    }]
    stage_note [format "lead eco: round %d, %s: %s behind the gate; %s; worst expected %.3f ns off" \
      $round $bank [expr {$bank_master eq "" ? "no buffer" : [$bank_master getName]}] [join $notes {; }] [lindex $best 0]]
  }

  legalize_changes $snapshot
  set changes [layout_changes $snapshot]
  report_changes "lead eco: round $round" lead_eco$round $changes
  unroute_nets [dict get $changes nets]
  global_route -end_incremental
  route_detail
  set routed 1
}

# Hold after the changes
if {[worst_hold] < 0} {
  stage_note "lead eco: repairing hold"
  set snapshot [layout_snapshot]
  global_route -start_incremental
  repair_hold
  use_shift_mode
  repair_hold
  legalize_changes $snapshot
  set changes [layout_changes $snapshot]
  report_changes "lead eco: hold" lead_eco_hold $changes
  unroute_nets [dict get $changes nets]
  global_route -end_incremental
  route_detail
  set routed 1
  extract_corners lead_eco_hold
  report_corners "lead eco: after hold"
  report_lead_figures "lead eco: after hold"
}

# Antennas and violations left by the routes
set violations 0
if {$routed} {
  set file [open [report_file eco_route_drc.rpt]]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}
set antennas [check_antennas -report_file [report_file lead_eco_antennas.rpt]]
stage_note "lead eco: $violations route violations, $antennas nets break the antenna rules"
release_spare_outputs
save_stage
if {$violations > $::env(ROUTE_MAX_VIOLATIONS) || $antennas > 0} {
  error "lead eco: $violations route violations and $antennas antenna nets are left"
}
