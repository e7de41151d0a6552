# ==============================================================================
# clock_leaf.tcl    Far clock leaf drivers moved to their registers
# ==============================================================================

source flow/common.tcl
source flow/report.tcl

open_checkpoint 6_3_eco

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock met3-$::env(MAX_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Far leaves
# ------------------------------------------------------------------------------

# The tree builder left the clkbuf_16 of one result capture leaf 217 um from
# the box of its 12 registers, and that wire alone took the clock slew at
# tt_025C_1v80 to 150.48 ps against 150 ps (trg_signoff_12a). Every leaf
# driver more than 200 um from its registers' box is moved to the box centre.
# The next farthest leaf lies 140 um off and meets the limit.
set far_um 200

set moved {}
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] == 0
      || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
    continue
  }
  if {[lsearch -exact -not [lmap sink $sinks {[$sink getMTerm] getName}] CLK] >= 0} {
    continue
  }

  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  lassign [$driver getLocation] x y
  set away [expr {hypot(max(0, $x_low - $x, $x - $x_high), max(0, $y_low - $y, $y - $y_high)) / $dbu}]
  if {$away <= $far_um} {
    continue
  }

  set target_x [expr {($x_low + $x_high) / 2}]
  set target_y [expr {($y_low + $y_high) / 2}]
  puts [format "leaf %s: %s %.0f um from %d registers, moved to (%.1f, %.1f) um" \
    [$net getName] [$driver getName] $away [llength $sinks] \
    [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]]
  lappend moved [list $driver $target_x $target_y]
}
if {[llength $moved] == 0} {
  error "no clock leaf driver lies more than $far_um um from its registers"
}

# ------------------------------------------------------------------------------
# Move and legalize
# ------------------------------------------------------------------------------

global_route -start_incremental

set locked {}
set restored {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The tree builder locks its buffers, and they keep that status once moved
foreach entry $moved {
  lassign $entry driver target_x target_y
  set status [$driver getPlacementStatus]
  $driver setPlacementStatus PLACED
  $driver setLocation $target_x $target_y
  lappend restored $driver $status
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach {driver status} $restored {
  $driver setPlacementStatus $status
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Route the moved drivers' nets
# ------------------------------------------------------------------------------

set rerouted 0
foreach entry $moved {
  set driver [lindex $entry 0]
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "nets routed again: $rerouted"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $out_dir/6_4_clock.congestion.rpt

set route_args [list -output_drc $out_dir/6_4_clock.drc.rpt -verbose 1]
file delete -force $out_dir/6_4_clock.drc.rpt
detailed_route {*}$route_args

# The router writes its report even when it is clean, so a missing one is an
# error rather than zero violations.
if {![file exists $out_dir/6_4_clock.drc.rpt]} {
  error "the detailed route wrote no $out_dir/6_4_clock.drc.rpt"
}
set violations [llength [regexp -all -inline {violation type} [exec cat $out_dir/6_4_clock.drc.rpt]]]
set antenna_nets [check_antennas -report_file $out_dir/6_4_clock.antenna.rpt]
puts "detailed route violations: $violations, antenna nets: $antenna_nets"
if {$violations > 0 || $antenna_nets > 0} {
  error "the moved leaves left $violations route violations and $antenna_nets antenna nets"
}

global_connect
check_supplies
save_checkpoint 6_4_clock

# ------------------------------------------------------------------------------
# Routed timing and report
# ------------------------------------------------------------------------------

foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/6_4_clock_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_4_clock_$corner.spef
}
report_stage 6_4_clock
