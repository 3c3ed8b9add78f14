# Slack by class of path

# Take inputs from the TC_ variables
proc env_list {name} {
  if {![info exists ::env($name)]} {
    puts "ERROR missing environment variable $name"
    exit 2
  }
  return $::env($name)
}

# Read the layout, one corner's libraries and its extraction
if {![info exists ::env(TC_DB)]} {
  foreach lef [env_list TC_LEFS] {
    read_lef $lef
  }
}
foreach lib [env_list TC_LIBS] {
  read_liberty $lib
}

# Take a routed layout with its extraction, or a layout database with wires estimated
# from placement or from a fresh global route (TC_WIRES)
if {[info exists ::env(TC_DB)]} {
  read_db $::env(TC_DB)
} else {
  read_def [env_list TC_DEF]
  read_spef [env_list TC_SPEF]
}

# Count port budgets from the built tree's mean arrival, as sign-off does
set ::clock_tree_built 1
foreach sdc [env_list TC_SDC] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(TC_DB)]} {
  foreach script [env_list TC_RC] {
    source $script
  }
  if {[env_list TC_WIRES] eq "global_route"} {
    set_routing_layers -signal [env_list TC_LAYERS] -clock [env_list TC_LAYERS]
    foreach {layer adjustment} [env_list TC_ADJUSTMENTS] {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
set check [env_list TC_CHECK]
set corner [env_list TC_CORNER]

# Collect the pins of each class
# The two classes marked split exist only in the 130 MHz level's copy, where the
# snoop registers colour 1's raw tags (u_snoop.colour1_tags) and compares them in
# the next cycle; elsewhere they have no pins.
# A class names where its paths start and end. A path that fits several classes is
# counted in each.
proc cells_matching {patterns} {
  set cells {}
  foreach pattern $patterns {
    set cells [concat $cells [get_cells -quiet $pattern]]
  }
  return $cells
}

proc data_pins {patterns} {
  set pins {}
  foreach cell [cells_matching $patterns] {
    set pins [concat $pins [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 0"]]
  }
  return $pins
}

proc clock_pins {patterns} {
  set pins {}
  foreach cell [cells_matching $patterns] {
    set pins [concat $pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]]
  }
  return $pins
}

set data_macros {u_data_way0_even.u_macro u_data_way0_odd.u_macro u_data_way1_even.u_macro u_data_way1_odd.u_macro}
set colour0 {u_snoop.match0* u_snoop.exclusive0* u_snoop.dirty0*}
set snoop_compare {u_snoop.match1* u_snoop.exclusive1* u_snoop.dirty1* u_snoop.read_data* u_snoop.write_tags*
  u_snoop.request_* u_snoop.fill_wait* u_snoop.wb_* u_snoop.holding* u_snoop.raw1_* u_snoop.tags1_*}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set core_inputs [get_ports -quiet -filter "direction == input" {ld0_* ld1_* st_* mmu_*}]
set core_outputs [get_ports -quiet -filter "direction == output" {ld0_* ld1_* st_* mmu_*}]
# The 32 KB derivative has two banks of each tag array (u_vtag0_bank0 and so on)
set tag_macros {u_vtag0*.u_macro u_vtag1*.u_macro}
set ptag_macros {u_ptag*.u_macro}
set all_macros [concat $data_macros $tag_macros $ptag_macros]

set classes [list \
  "data macro read" [clock_pins $data_macros] {} \
  "virtual-tag compare" [clock_pins $tag_macros] {} \
  "snoop physical-tag read and compare" [clock_pins $ptag_macros] [data_pins $snoop_compare] \
  "S3 colour-1 raw tags (split)" [clock_pins $ptag_macros] [data_pins u_snoop.colour1_tags*] \
  "S4 colour-1 compare (split)" [clock_pins u_snoop.colour1_tags*] [data_pins $snoop_compare] \
  "S2 colour-0 compare" [clock_pins $ptag_macros] [data_pins $colour0] \
  "fill physical-tag search" [clock_pins $ptag_macros] [data_pins u_fill_buffer.*] \
  "forwarding" [clock_pins u_store_buffer.*] [data_pins {u_load_pipe0.* u_load_pipe1.*}] \
  "C3" [clock_pins {u_read_bank_even.* u_read_bank_odd.* u_load_pipe0.c2_* u_load_pipe1.c2_* u_array_ctrl.*}] \
    [data_pins {u_load_pipe0.rsp_* u_load_pipe1.rsp_* u_load_pipe0.c3_* u_load_pipe1.c3_*}] \
  "C1 load pipes to the tag and data macros" [clock_pins {u_load_pipe0.* u_load_pipe1.*}] [data_pins $all_macros] \
  "install, fill buffer to the macros" [clock_pins u_fill_buffer.*] [data_pins $all_macros] \
  "core-side inputs" $core_inputs {} \
  "core-side outputs" {} $core_outputs \
  "st_req_valid" [get_ports -quiet st_req_valid] {} \
  "MMU inputs" [get_ports -quiet -filter "direction == input" mmu_*] {} \
  "MMU outputs" {} [get_ports -quiet -filter "direction == output" mmu_*] \
  "AXI4 inputs to gating enables" [get_ports -quiet -filter "direction == input" axi_*] [get_pins -quiet -hierarchical */GATE] \
  "AXI4 and ACE inputs" [get_ports -quiet -filter "direction == input" {axi_* ace_*}] {} \
  "AXI4 and ACE outputs" {} [get_ports -quiet -filter "direction == output" {axi_* ace_*}] \
  "input ports" $inputs {} \
  "output ports" {} $outputs \
  "gating enables" {} [get_pins -quiet -hierarchical */GATE] \
  "data macro inputs" {} [data_pins $all_macros] \
  "all" {} {} \
]

# Report each class's worst path and its misses
puts "classes: $check at $corner, [expr {[info exists ::env(TC_DB)] ? "$::env(TC_DB), wires by $::env(TC_WIRES)" : $::env(TC_DEF)}]"
set reports {}
foreach {name from to} $classes {
  set options [list -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  if {$name ne "all" && ![llength $from] && ![llength $to]} {
    puts [format "class  %-38s  no pins" $name]
    continue
  }
  set worst [find_timing_paths {*}$options]
  if {![llength $worst]} {
    puts [format "class  %-38s  no path" $name]
    continue
  }
  # Take the names out before the next search, which frees these paths
  set path [lindex $worst 0]
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set options [lreplace $options 3 3 100000]
  set misses [llength [find_timing_paths {*}$options -slack_max 0]]
  puts [format "class  %-38s  worst %8.3f ns  misses %5d  %s -> %s" $name $slack $misses \
    [get_full_name $start] [get_full_name $end]]
  lappend reports $name $start $end
}

# Print the worst path of each class in full
foreach {name start end} $reports {
  puts "\npath  $name"
  report_checks -path_delay $check -from $start -to $end -fields {capacitance slew fanout} -digits 3 \
    -format full_clock_expanded
}
