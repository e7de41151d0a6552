# ==============================================================================
# functional_eco_top_slew.tcl    Slew repair of the ECO top on its global route
# ==============================================================================

# Sourced by functional_eco_top.tcl when it resumes at the checkpoint of its
# full global route (eco_1_grt), in a fresh session, where the routed
# estimate works again. After the first route of trg_feco_21, 885 pins on
# 102 long repeater nets were over the slew limit; a repair on placement
# estimates finds nothing to do on them (trg_feco_21s), while one on the
# routed estimate resized 136 drivers and took the global route from 299
# slew pins to 91 (trg_feco_27). As for the frozen top
# (flow/pastor_trg/global_route_slew.tcl), every net is routed globally
# again with the diodes in place, slews are repaired on the routed estimate,
# and antennas are repaired with the 30% margin. Unchanged cells are locked
# while new and resized cells are placed, and the delay cells of the hold
# repair stay as they are. The frozen flow repairs slews once more after
# those diodes; here that repair stopped with EST-0104 (trg_feco_28), so the
# slews after the diodes are left to the routed database.

read_timing
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/$design/route_layers.tcl

proc slew_figures {} {
  format "slew_violations %d cap_violations %d setup_slow_ns %.3f setup_tns_ns %.3f hold_fast_ns %.3f" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min]
}

# The stored guides give no routed estimate, so every net is routed again
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $out_dir/eco_congestion_slew.rpt
estimate_parasitics -global_routing
puts "functional ECO, global route again with the diodes: [slew_figures]"

proc repair_slews {label} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set delay_cells [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__dlygate*"]
  global_route -start_incremental
  set_dont_touch $delay_cells
  repair_design -slew_margin 20 -cap_margin 20
  unset_dont_touch $delay_cells
  set keep [dict create]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      dict set keep $name 1
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set keep $name 1
      incr resized
    }
  }
  set locked [lock_except $keep]
  detailed_placement
  unlock $locked
  global_route -end_incremental -allow_congestion
  global_connect
  estimate_parasitics -global_routing
  puts "functional ECO, slew repair $label: $added cells added, $resized resized, [slew_figures]"
}

repair_slews "on the global route"

set locked [lock_except [dict create]]
repair_antennas -iterations 5 -ratio_margin 30 -diode_only -allow_congestion
unlock $locked
global_connect
estimate_parasitics -global_routing
puts "functional ECO, antennas again with the margin: [slew_figures]"

check_placement -verbose
set slew_antennas [check_antennas -report_file $out_dir/eco_1_grt_slew.antenna.rpt]
puts "functional ECO, global route after the slew repairs: $slew_antennas nets over an antenna ratio"

# ECO_TOP_STOP=slew ends the session here, to judge the repair before a
# detailed route
if {[info exists ::env(ECO_TOP_STOP)] && $::env(ECO_TOP_STOP) eq "slew"} {
  write_db $out_dir/eco_1_grt_slew.odb
  exit 4
}
