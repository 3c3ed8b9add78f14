# Clock tree

source [file join [file dirname [info script]] corners.tcl]

stage_note "cts: reading $::env(IN_DB)"
open_corners $::env(IN_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Build the trees of clk and ring_clk
# Leaves drive at most CTS_CLUSTER_SIZE sinks, because the cells' fanout limit of 8
# also binds the tree. Clock gates stay and are balanced with the rest.
stage_note "cts: building the trees"
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_ARGS)
report_cts -out_file [report_file cts.rpt]

# Legalize the tree's cells
detailed_placement
check_placement -verbose

# Time ports against the built tree
# The port budgets count from the mean arrival at the registers, which the SDC
# reads only once the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_corners cts
write_path_reports cts

save_stage
