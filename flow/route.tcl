# ==============================================================================
# route.tcl    Detailed route, antenna repair after it, and routed timing
# ==============================================================================

source flow/common.tcl
source flow/report.tcl

open_checkpoint 6_2_1_grt

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set min_layer $::env(MIN_LAYER)
set max_layer $::env(MAX_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The guides of the global route are stored in the database. The layers come
# from set_routing_layers above.
set route_args [list -output_drc $out_dir/6_2_route.drc.rpt -verbose 1]
detailed_route {*}$route_args

# ------------------------------------------------------------------------------
# Antennas after the detailed route
# ------------------------------------------------------------------------------

# What the diodes of the global route did not cure is repaired on the routed
# wires: diodes are added and the router runs again, up to five rounds. The
# top has no round here: its own rounds follow in the same stage
# (route_antennas.tcl in its folder), with every cell locked, so that the new
# wires stay near the sinks.
set antenna_rounds [dict get {pastor_corr 5 pastor_trg 0} $design]
set rounds 0
while {[check_antennas -report_file $out_dir/6_2_route_$rounds.antenna.rpt] > 0 && $rounds < $antenna_rounds} {
  incr rounds
  repair_antennas -allow_congestion
  global_connect
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $out_dir/6_2_route.antenna.rpt]
puts "antenna rounds after the detailed route: $rounds, nets still over: $antenna_nets"

set violations 0
if {[file exists $out_dir/6_2_route.drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [exec cat $out_dir/6_2_route.drc.rpt]]]
}
puts "detailed route violations: $violations"

check_placement -verbose
check_supplies
save_checkpoint 6_2_route

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it runs only after the database
# is written, and its SPEF files serve this report alone.
set status [catch {
  foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/6_2_route_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_2_route_$corner.spef
  }
  report_stage 6_2_route
} result]
if {$status} {
  puts "routed timing not reported: $result"
}
