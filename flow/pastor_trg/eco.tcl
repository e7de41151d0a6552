# ==============================================================================
# eco.tcl    Port tap balance and hold repair on the routed top
# ==============================================================================

source flow/common.tcl
source flow/report.tcl

open_checkpoint 6_2_route

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set min_layer $::env(MIN_LAYER)
set max_layer $::env(MAX_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]

# The route stage's own SPEF files are read rather than extracting here:
# extract_parasitics rewrites every wire of the database in its own order and
# drops most of the router's patches, which this stage would then save.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_2_route_$corner.spef
}

proc eco_figures {} {
  dict create \
    slew_violations [sta::max_slew_violation_count] \
    worst_slew_ns   [format %.3f [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]] \
    cap_violations  [sta::max_capacitance_violation_count] \
    setup_slow_ns   [format %.3f [sta::worst_slack -corner slow -max]] \
    hold_fast_ns    [format %.3f [sta::worst_slack -corner fast -min]] \
    antenna_nets    [check_antennas] \
    port_skew_ns    [format %.3f [port_skew]] \
    instances       [llength [[ord::get_db_block] getInsts]]
}

# ------------------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------------------

# Found as the clock tree finds them, in functional mode: clk registers that
# start a path to an output or end one from an input.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
set port_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path startpoint]
}
unset_case_analysis $test_ports

set port_registers [dict create]
foreach pin $port_pins {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin ne "" && [get_full_name [lindex [get_property $clock_pin clocks] 0]] eq "clk"} {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}
set port_clock_pins [dict keys $port_registers]
puts "port paths: [llength $port_clock_pins] clk registers"

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc port_skew {} {
  set mean [mean_arrival $::port_clock_pins]
  set worst 0.0
  foreach pin $::port_clock_pins {
    set skew [expr {abs([get_property [get_pins $pin] arrival_max_rise] - $mean)}]
    set worst [expr {max($worst, $skew)}]
  }
  return $worst
}

set before [eco_figures]
puts "before the ECO: $before"

# ------------------------------------------------------------------------------
# Snapshot of cells and connections
# ------------------------------------------------------------------------------

remove_fillers

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_state [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_state [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Port tap balance
# ------------------------------------------------------------------------------

# The port taps were balanced on the global route, where their arrivals at
# ss_100C_1v60 spanned 0.15 ns. On the routed wires the trunk to the spine
# taps carries up to half as much capacitance again as estimated, and the
# spine's port registers arrive about 0.5 ns after the load bus registers of
# the fabric taps (0.727 ns of port skew in trg_signoff_7). Each port tap's
# last delay cell is therefore given the flavor that brings the tap's mean
# arrival nearest the mean of all port registers, on the routed parasitics.
# Only taps more than 0.15 ns off the mean change.
proc tap_delay_cell {clock_pin} {
  set inst [[sta::sta_to_db_pin [get_pins $clock_pin]] getInst]
  for {set level 0} {$level < 12} {incr level} {
    set net [[$inst findITerm [input_pin_of $inst]] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clkbuf_clk_port_.*_delay[0-9]+$} [$driver getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
  return ""
}

proc input_pin_of {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $name
    }
  }
  error "no clock input on [$inst getName]"
}

set tap_pins [dict create]
foreach pin $port_clock_pins {
  set delay [tap_delay_cell $pin]
  if {$delay eq ""} {
    error "no port tap delay cell ahead of $pin"
  }
  dict lappend tap_pins $delay $pin
}

set flavors {
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2
}
set swapped {}
foreach sweep {1 2} {
  set target [mean_arrival $port_clock_pins]
  dict for {delay pins} $tap_pins {
    set error [expr {[mean_arrival $pins] - $target}]
    if {abs($error) <= 0.15} {
      continue
    }
    set inst [$block findInst $delay]
    set best [[$inst getMaster] getName]
    set best_error $error
    foreach flavor $flavors {
      replace_cell $delay $flavor
      set error [expr {[mean_arrival $pins] - $target}]
      if {abs($error) < abs($best_error)} {
        set best $flavor
        set best_error $error
      }
    }
    replace_cell $delay $best
    puts [format "port tap %s: %s, %d registers, %+.3f ns from the mean" \
      $delay $best [llength $pins] $best_error]
    lappend swapped $delay
  }
}
puts "port tap delay cells changed: [llength [lsort -unique $swapped]], port skew now [format %.3f [port_skew]] ns"

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# The later taps can leave hold misses at the load bus registers. Slews are
# not repaired here: a repair_design on the routed top resized 153 cells and
# took 408 nets to route again, and the detailed route still held 454
# violations after 11 passes and 40 minutes (trg_eco_6).
repair_timing -hold -hold_margin 0.0 -verbose

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------

# Cells that the ECO left alone are locked, so that only the new and resized
# ones move and the routed wires of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cell_state $name]
      && [lindex [dict get $cell_state $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cell_state $name] || [dict get $cell_state $name] ne $state} {
    dict set changed_cells $name 1
  }
}
puts "new, resized or moved cells: [dict size $changed_cells]"

# ------------------------------------------------------------------------------
# Wires of changed nets
# ------------------------------------------------------------------------------

# Every net whose pins changed, or one of whose cells was resized or moved,
# loses its wires, so that the router connects it afresh.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $net_state $name] || [dict get $net_state $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

# Without -allow_congestion the incremental global route also rips up every
# net through a gcell at capacity, and the router then starts from a full
# route's violations.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $out_dir/6_3_eco.congestion.rpt

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "nets whose wires were removed here: $rerouted, nets to route: $unrouted"

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

set route_args [list -output_drc $out_dir/6_3_eco.drc.rpt -verbose 1]
file delete -force $out_dir/6_3_eco.drc.rpt
detailed_route {*}$route_args

# Diodes only, with every placed cell locked while they go in. A ratio margin
# is not given: with 30% the repair put 372 diodes on nets that were under
# their ratio, and the route then started from 17,972 violations.
set antenna_rounds 3
set rounds 0
while {[check_antennas -report_file $out_dir/6_3_eco_$rounds.antenna.rpt] > 0 && $rounds < $antenna_rounds} {
  incr rounds
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -diode_only -allow_congestion
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  detailed_route {*}$route_args
}
puts "antenna rounds after the detailed route: $rounds"

# The router writes its report even when it is clean, so a missing one is an
# error rather than zero violations.
if {![file exists $out_dir/6_3_eco.drc.rpt]} {
  error "the detailed route wrote no $out_dir/6_3_eco.drc.rpt"
}
set violations [llength [regexp -all -inline {violation type} [exec cat $out_dir/6_3_eco.drc.rpt]]]
puts "detailed route violations: $violations"

global_connect
check_placement -verbose
check_supplies
save_checkpoint 6_3_eco

# ------------------------------------------------------------------------------
# Routed timing and report
# ------------------------------------------------------------------------------

foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/6_3_eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_3_eco_$corner.spef
}
report_stage 6_3_eco
set after [eco_figures]

set report [open $out_dir/6_3_eco.rpt w]
puts $report [format "%-18s %10s %10s" figure before after]
dict for {name value} $before {
  puts $report [format "%-18s %10s %10s" $name $value [dict get $after $name]]
}
puts $report [format "%-18s %10s %10s" tap_cells - [llength [lsort -unique $swapped]]]
puts $report [format "%-18s %10s %10s" changed_cells - [dict size $changed_cells]]
puts $report [format "%-18s %10s %10s" unwired_here - $rerouted]
puts $report [format "%-18s %10s %10s" nets_to_route - $unrouted]
puts $report [format "%-18s %10s %10s" antenna_rounds - $rounds]
puts $report [format "%-18s %10s %10s" route_violations - $violations]
close $report
puts [exec cat $out_dir/6_3_eco.rpt]
