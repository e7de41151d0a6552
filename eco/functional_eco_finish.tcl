# ==============================================================================
# functional_eco_finish.tcl    Fill and views after the repair
# ==============================================================================

source flow/common.tcl
source flow/report.tcl

read_db $out_dir/eco_6_sizing.odb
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

set db    [ord::get_db]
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

# ------------------------------------------------------------------------------
# Route of the sizing pass
# ------------------------------------------------------------------------------

if {![file exists $out_dir/eco_6_sizing.drc.rpt]} {
  error "the last sizing pass wrote no $out_dir/eco_6_sizing.drc.rpt"
}
set violations [llength [regexp -all -inline {violation type} [exec cat $out_dir/eco_6_sizing.drc.rpt]]]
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

# Fillers are counted apart, since they hold no logic.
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

write_db $out_dir/6_final.odb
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
dict set figures antenna_nets     [check_antennas]
dict set figures setup_slow_ns    [format %.3f [sta::worst_slack -corner slow -max]]
dict set figures hold_slow_ns     [format %.3f [sta::worst_slack -corner slow -min]]
dict set figures setup_fast_ns    [format %.3f [sta::worst_slack -corner fast -max]]
dict set figures hold_fast_ns     [format %.3f [sta::worst_slack -corner fast -min]]
dict set figures slew_violations  [sta::max_slew_violation_count]
dict set figures cap_violations   [sta::max_capacitance_violation_count]

set report [open $out_dir/eco.rpt w]
puts $report [exec cat $out_dir/eco_1.rpt]
foreach pass {eco_2_repair eco_3_repair eco_4_repair eco_5_sizing_1 eco_5_sizing eco_6_sizing_1 eco_6_sizing} {
  puts $report "\n$pass"
  puts $report [exec cat $out_dir/$pass.rpt]
}
puts $report ""

dict for {name value} $figures {
  puts $report [format "%-16s %8s" $name $value]
}
close $report
puts [exec cat $out_dir/eco.rpt]
