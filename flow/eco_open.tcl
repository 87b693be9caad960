# Opening of a post-route ECO stage (flow/eco.tcl, flow/eco_swap.tcl): the
# database named by eco_input with both corners, SPEF-safe names, the flow's
# constraints and routing layers, the shared procedures and the router's pass
# limit. A stage sets eco_prefix, eco_tag and eco_input first.
set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/names.tcl
read_db $::env(BUILD_DIR)/$eco_input
puts "$eco_tag: [spef_safe_names] names changed"
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/osu_switch_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_procs.tcl

set end_iteration 64
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set end_iteration $::env(DROUTE_END_ITER)
}
