# Scan flip-flop swap

source [file join [file dirname [info script]] common.tcl]

stage_note "scan swap: reading $::env(IN_DB)"
open_stage
set block [ord::get_db_block]
set db [ord::get_db]

set twins {}
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  dict set twins $plain [$db findMaster $scan]
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# Swap every flip-flop for its scan twin
# The twin has two more pins, so the master cannot be swapped in place. A new instance
# takes over the old one's nets, region and name, with SCE on scan_en. SCD stays open
# until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [dict get $twins $plain] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

# Check that no plain flip-flop is left
set left [get_cells -filter "is_sequential == true && ref_name =~ sg13g2_df*"]
if {[llength $left]} {
  error "scan swap: [llength $left] flip-flops have no scan twin, such as [get_full_name [lindex $left 0]]"
}
stage_note "scan swap: $swapped flip-flops are scan flip-flops, SCE on scan_en"

save_stage
