# ==============================================================================
# functional_eco_top_finish.tcl    Fill, views and report of the top ECO
# ==============================================================================

source flow/common.tcl
source flow/report.tcl

# The route of the patch session (eco_1_route) or of the repair session
# (eco_2_sizing), with the detailed route's report of each
set routed [expr {[info exists ::env(ECO_TOP_ROUTED)] ? $::env(ECO_TOP_ROUTED) : "eco_1_route"}]
set route_report [dict get {eco_1_route eco_1 eco_2_sizing eco_2_sizing} $routed]
read_db $out_dir/$routed.odb
read_timing
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set ::clock_tree_built 1
read_constraints
set_parasitic_estimates
set_propagated_clock [all_clocks]

set min_layer $::env(MIN_LAYER)
set max_layer $::env(MAX_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]

set base [dict create]
set file [open $out_dir/eco_base_cells.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name master location orient
  dict set base $name [list $master $location $orient]
}
close $file

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

if {![file exists $out_dir/$route_report.drc.rpt]} {
  error "the routing session wrote no $out_dir/$route_report.drc.rpt"
}
set violations [llength [regexp -all -inline {violation type} [exec cat $out_dir/$route_report.drc.rpt]]]
puts "functional ECO: $violations route violations"

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

# filler_placement does not see fillers that are already placed, so every
# gap is filled afresh, and a filler that lands exactly where a frozen one
# stood takes its name back.
filler_placement -prefix ECO_FILLER_ {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 \
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set fillers 0
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ECO_FILLER_* $name]} {
    continue
  }
  incr fillers
  set frozen [string range $name 4 end]
  if {[dict exists $base $frozen] && [dict get $base $frozen] eq [cell_state $inst]} {
    $inst rename $frozen
    incr restored
  }
}
puts "functional ECO: $restored of $fillers fillers in frozen places"

global_connect
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Changes against the base
# ------------------------------------------------------------------------------

# Fillers are counted apart, since they hold no logic. A renamed register
# counts as one removed and one added cell, as the sign-off compares names.
set figures [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 fillers_added 0 fillers_removed 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set filler [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]
  if {![dict exists $base $name]} {
    dict incr figures [expr {$filler ? "fillers_added" : "cells_added"}]
    continue
  }
  lassign [dict get $base $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    dict incr figures cells_resized
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict incr figures cells_moved
  }
}
dict for {name state} $base {
  if {[$block findInst $name] eq "NULL"} {
    dict incr figures [expr {[string match sky130_fd_sc_hd__fill_* [lindex $state 0]] ? "fillers_removed" : "cells_removed"}]
  }
}
dict set figures cells_changed [expr {[dict get $figures cells_added] + [dict get $figures cells_removed] \
  + [dict get $figures cells_resized] + [dict get $figures cells_moved]}]

# ------------------------------------------------------------------------------
# Database, views and report
# ------------------------------------------------------------------------------

# The master session reads the DEF back into 6_final.odb
write_db $out_dir/eco_3_fill.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final_$corner.spef
}
report_stage eco

dict set figures route_violations $violations
dict set figures antenna_nets     [check_antennas -report_file $out_dir/eco.antenna.rpt]
dict set figures setup_slow_ns    [format %.3f [sta::worst_slack -corner slow -max]]
dict set figures hold_slow_ns     [format %.3f [sta::worst_slack -corner slow -min]]
dict set figures setup_fast_ns    [format %.3f [sta::worst_slack -corner fast -max]]
dict set figures hold_fast_ns     [format %.3f [sta::worst_slack -corner fast -min]]
dict set figures slew_violations  [sta::max_slew_violation_count]
dict set figures cap_violations   [sta::max_capacitance_violation_count]

set report [open $out_dir/eco.rpt w]
puts $report [exec cat $out_dir/eco_1.rpt]
puts $report ""
if {$routed eq "eco_2_sizing"} {
  puts $report [exec cat $out_dir/eco_2_sizing.rpt]
  puts $report ""
}
dict for {name value} $figures {
  puts $report [format "%-16s %8s" $name $value]
}
close $report
puts [exec cat $out_dir/eco.rpt]
