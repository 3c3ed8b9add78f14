# Scan chain stitch

source [file join [file dirname [info script]] common.tcl]

stage_note "scan stitch: reading $::env(IN_DB)"
open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove a net that drives nothing any more, with the buffers and tie behind it
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Tell whether a net is held low by a tie cell, perhaps through buffers
proc tied_low {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::env(TIE_LOW)} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Follow a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Order units of flip-flops along a serpentine of horizontal bands, north to south
proc serpentine {units band} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {-int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Make units of single flip-flops, and of each first stage with its second
proc units_of {flops second_of} {
  set seconds [dict values $second_of]
  set units {}
  foreach flop $flops {
    if {$flop in $seconds} {
      continue
    }
    if {[dict exists $second_of $flop]} {
      lappend units [list $flop [dict get $second_of $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

# Keep a synchronizer's first stage off the end of a chain
proc end_clear {chain first_stages} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $chain $index] ni $first_stages} {
      set last [lindex $chain end]
      lset chain end [lindex $chain $index]
      lset chain $index $last
      return $chain
    }
  }
  error "scan stitch: a chain holds only synchronizer first stages"
}

# Sort the scan flip-flops by clock domain
set scan_masters [lmap pair $::env(SCAN_FLOPS) {lindex [split $pair :] 1}]
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk ring_clk}} {
    error "scan stitch: [$inst getName] is clocked from '$port', neither clk nor ring_clk"
  }
  dict lappend domains $port $inst
  dict set domain_of [$inst getName] $port
}
set core_flops [dict get $domains clk]
set ring_flops [expr {[dict exists $domains ring_clk] ? [dict get $domains ring_clk] : {}}]

# Find the synchronizers' first stages, by name and by a data pin fed from the other clock
set first_stages {}
foreach inst [concat $core_flops $ring_flops] {
  set first [string match $::env(SYNC_FIRST_STAGE) [$inst getName]]
  set data [[$inst findITerm D] getNet]
  if {!$first && $data ne "NULL"} {
    set driver [net_driver $data]
    if {$driver ne "" && [dict exists $domain_of [[$driver getInst] getName]]} {
      set first [expr {[dict get $domain_of [[$driver getInst] getName]] ne [dict get $domain_of [$inst getName]]}]
    }
  }
  if {$first} {
    lappend first_stages $inst
  }
}
stage_note "scan stitch: [llength $core_flops] clk and [llength $ring_flops] ring_clk flip-flops,\
  [llength $first_stages] synchronizer first stages"

# Pair each first stage with the flip-flop that it alone feeds
# A pair stays together in its chain, so the first stage's output still reaches one
# flip-flop only, and no chain ends on it.
set second_of {}
foreach inst $first_stages {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    continue
  }
  set second [[lindex $loads 0] getInst]
  if {[dict exists $domain_of [$second getName]]} {
    dict set second_of $inst $second
  }
}

# Share the flip-flops out evenly
# The ring_clk flip-flops end the last chain, so that chain takes fewer clk ones.
set count $::env(SCAN_CHAINS)
set band [expr {$::env(SCAN_BAND) * $dbu}]
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
if {$total / $count <= [llength $ring_flops]} {
  error "scan stitch: [llength $ring_flops] ring_clk flip-flops exceed a chain's share of $total"
}
set units [serpentine [units_of $core_flops $second_of] $band]
set chains {}
for {set chain 0} {$chain < $count} {incr chain} {
  set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
  set taken {}
  set size 0
  while {[llength $units] && ($size < $length || $chain == $count - 1)} {
    set units [lassign $units unit]
    lappend taken $unit
    incr size [llength $unit]
  }

  # Start each chain at the end nearer its scan pins on the west edge
  lassign [[lindex $taken 0 0] getLocation] first_x first_y
  lassign [[lindex $taken end 0] getLocation] last_x last_y
  if {$chain < $count - 1 && $last_x + $last_y < $first_x + $first_y} {
    set taken [lreverse $taken]
  }
  lappend chains [end_clear [concat {*}$taken] $first_stages]
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "# Scan chains, each listed from scan_in to scan_out"
set lengths {}
for {set chain 0} {$chain < $count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # Pass the last chain into the ring_clk flip-flops through a lockup latch
  # The latch is open while clk is low, so the ring_clk flip-flops take the bit that
  # the last clk flip-flop held before the shared edge.
  set tail {}
  if {$chain == $count - 1 && [llength $ring_flops]} {
    set last [lindex $members end]
    lassign [$last getLocation] x y
    set latch [new_cell $::env(LOCKUP_LATCH) scan_lockup_latch $x $y]
    set tie [new_cell $::env(TIE_HIGH) scan_lockup_tie $x $y]
    set release [odb::dbNet_create $block scan_lockup_reset_n]
    [$tie findITerm L_HI] connect $release
    [$latch findITerm RESET_B] connect $release
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $previous
    set tail [end_clear [concat {*}[serpentine [units_of $ring_flops $second_of] $band]] $first_stages]
    foreach inst $tail {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
  }

  # Drive scan_out from the chain in place of the RTL's tie
  # The port's buffer, if synthesis left one, is kept and fed from the chain.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port [$bterm getNet]
  set driver [net_driver $port]
  if {$driver eq ""} {
    error "scan stitch: scan_out\[$chain\] has no driver"
  }
  set source [[$driver getInst] getMaster]
  if {[$source getName] eq $::env(TIE_LOW)} {
    $driver disconnect
    set buffer [new_cell $::env(PORT_BUFFER) "scan_out_buffer_$chain" {*}[[$driver getInst] getLocation]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port
  } else {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![tied_low [$input getNet]]} {
      error "scan stitch: scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a tie"
    }
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    drop_unloaded $tie_net
  }

  set length [expr {[llength $members] + [llength $tail]}]
  lappend lengths $length
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  if {[llength $tail]} {
    puts $report "  scan_lockup_latch"
    foreach inst $tail {
      puts $report "  [$inst getName]"
    }
  }
}
close $report

# Check the balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
stage_note [format "scan stitch: chains of %s flip-flops, spread %.1f%%" [join $lengths ", "] $spread]
if {$spread > $::env(SCAN_BALANCE_PCT)} {
  error "scan stitch: chains differ by more than $::env(SCAN_BALANCE_PCT)%"
}

# Place the new cells among the others
global_connect
check_endpoints
global_placement -incremental -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

save_stage
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
stage_note "scan stitch: wrote $::env(OUT_DEF) and $::env(OUT_NETLIST)"
