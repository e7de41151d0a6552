# ==============================================================================
# functional_eco_repair.tcl    Timing and electrical repair of the patch
# ==============================================================================

source flow/common.tcl
source flow/report.tcl
source eco/eco_place.tcl

# The repair runs three times on the patched database, each pass on the
# extraction of the one before, so that the wires that a pass routes again
# are judged with their real length. Near the load bus corner the
# incremental route detours rerouted nets to several times their length
# (134 um to 862 um on one), and the next pass buffers them.
set pass   $::env(ECO_PASS)
set source [dict get {1 eco_1_route 2 eco_2_repair 3 eco_3_repair} $pass]
set target [dict get {1 eco_2_repair 2 eco_3_repair 3 eco_4_repair} $pass]
set before_drc [dict get {1 eco_1 2 eco_2_repair 3 eco_3_repair} $pass]
set last_pass 3

read_db $out_dir/$source.odb
read_timing
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# The port budgets are taken against the mean clock arrival of the built
# tree only with this flag set. Without it they fall back to the ideal edge,
# which put 2.3 ns of false setup on the result ports and 0.8 ns of false
# hold on the window inputs.
set ::clock_tree_built 1
read_constraints
set_parasitic_estimates
set_propagated_clock [all_clocks]

set min_layer $::env(MIN_LAYER)
set max_layer $::env(MAX_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Figures before and after
# ------------------------------------------------------------------------------

proc eco_figures {} {
  dict create \
    slew_violations [sta::max_slew_violation_count] \
    cap_violations  [sta::max_capacitance_violation_count] \
    setup_slow_ns   [format %.3f [sta::worst_slack -corner slow -max]] \
    setup_tns_ns    [format %.3f [sta::total_negative_slack -corner slow -max]] \
    hold_slow_ns    [format %.3f [sta::worst_slack -corner slow -min]] \
    setup_fast_ns   [format %.3f [sta::worst_slack -corner fast -max]] \
    hold_fast_ns    [format %.3f [sta::worst_slack -corner fast -min]] \
    hold_tns_ns     [format %.3f [sta::total_negative_slack -corner fast -min]] \
    antenna_nets    [check_antennas] \
    instances       [llength [[ord::get_db_block] getInsts]]
}

foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${source}_$corner.spef
}
set before [eco_figures]
puts "functional ECO repair $pass, before: $before"

# ------------------------------------------------------------------------------
# Diode names
# ------------------------------------------------------------------------------

# repair_antennas names its diodes ANTENNA_n from the first free n upwards,
# and crashes in setDiodeLoc when a later name is taken, which the sweep's
# removed diodes leave. The diodes above the first gap are renamed for the
# whole repair and get their names back after it, and the new diodes are then
# named ECO_ANTENNA_n after those of earlier passes. A rename after the
# session's first detailed route misleads the router's own copy of the design
# (DRT-1231 on every renamed diode), so the names are held from before it
# and after the parasitics are read.
set first_free 1
while {[$block findInst ANTENNA_$first_free] ne "NULL"} {
  incr first_free
}
set held {}
set diodes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^ANTENNA_([0-9]+)$} $name -> number] && $number > $first_free} {
    $inst rename ECO_HELD_ANTENNA_$number
    lappend held $inst $number
  } elseif {[regexp {^ECO_ANTENNA_([0-9]+)$} $name -> number]} {
    set diodes [expr {max($diodes, $number)}]
  }
}

# ------------------------------------------------------------------------------
# Snapshot of cells and connections
# ------------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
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

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental

# ------------------------------------------------------------------------------
# Last pass: registers and estimates
# ------------------------------------------------------------------------------

# No pass repairs what the last one routes, so the last pass keeps every
# register's cell and place (corr_feco_4 upsized load_data[171]_reg there and
# moved it 69.9 um, clock leaf and all). A dont_touch would also stop buffers
# in front of register pins (RSZ-3006), so the register families are
# dont_use instead.
if {$pass == $last_pass} {
  set register_families {}
  foreach register [all_registers -cells] {
    regsub {_[0-9]+$} [get_property $register ref_name] {_*} family
    dict set register_families $family 1
  }
  set_dont_use [get_lib_cells [dict keys $register_families]]
  set eco_keep_clocked 1

  # Without an estimate source, the nets that repair changes fall back to
  # wire load models (EST-0027), which put a clkbuf_1 on a 109 fF route in
  # corr_feco_5. With the placement source set, those nets get Steiner
  # estimates and every other net keeps its extraction. estimate_parasitics
  # is not run, because it would replace the extraction of every net.
  est::set_parasitics_src placement
}

# Buffer removal is left out because it would destroy frozen cells under the
# incremental route. Delay cells are kept from repair_design, which upsized
# a hold buffer on a detoured net to buf_6 and so broke its hold by 0.073 ns.
# It buffers their nets instead.
set delay_cells [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__dlygate*"]
set_dont_touch $delay_cells

# With estimates, repair_design also buffers input port nets, and stops with
# RSZ-3006 where the first cell is a kept delay cell (win_data[31] into
# hold5787). Port nets are kept from it, as they were without estimates.
set port_nets {}
if {$pass == $last_pass} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend port_nets [get_nets [[$bterm getNet] getName]]
    }
  }
  set_dont_touch $port_nets
}

repair_design -slew_margin 10 -cap_margin 10 -verbose
unset_dont_touch $delay_cells
if {[llength $port_nets] > 0} {
  unset_dont_touch $port_nets
}
repair_timing -setup -setup_margin 0.10 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -verbose

# ------------------------------------------------------------------------------
# Nets routed afresh in the last pass
# ------------------------------------------------------------------------------

# repair_design buffers along Steiner trees, so it leaves alone a net whose
# slew comes from a detour of its route (the route of
# g_lane[5].u_lane.shadow_lower[6] was 13 times its frozen length after
# pass 2). The last pass routes such nets afresh instead. Port nets keep
# their wires. Note that the congested incremental route can lay a net on
# the same detour again, as it did for most of them in corr_feco_6.
set reroute [dict create]
if {$pass == $last_pass} {
  report_check_types -max_slew -max_capacitance -violators > $out_dir/${target}_left.rpt
  foreach line [split [exec cat $out_dir/${target}_left.rpt] "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} {
      continue
    }
    set net [$block findNet [string map {[ \\[ ] \\]} [get_full_name [get_nets -of_objects $pin]]]]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      dict set reroute [$net getName] 1
    }
  }
  set signal_nets [dict size $reroute]

  # Every detailed route also rewires clock nets that it was not given, so
  # their slews grow from session to session (0.305 ns at ss after pass 2 on
  # a net that had 0.214 ns in the frozen route). A clock net whose register
  # pins see more than clock_slew_ns on the last extraction is routed afresh
  # too. The bar leaves about 0.045 ns at ss under the slew that meets the
  # sign-off limit of 150 ps at tt, for this pass's own routes. A clkbuf_16
  # in place of the driver would find room only 10 um to 233 um away, among
  # registers that this pass keeps in place. The fresh routes came back as
  # long in corr_feco_6, so this does not yet hold the sign-off limit.
  set clock_slew_ns 0.20
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name eq "CLK" && [get_property [get_pins [[$iterm getInst] getName]/$pin_name] slew_max] > $clock_slew_ns} {
        dict set reroute [$net getName] 1
        break
      }
    }
  }
  puts "functional ECO repair $pass: $signal_nets nets over the limits and [expr {[dict size $reroute] - $signal_nets}] clock nets to route afresh"
}

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------

# The new and resized cells go into row sites near where repair put them,
# shifting a few neighbours where no gap is wide enough (eco_place.tcl).
set targets {}
set frozen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {![dict exists $cell_state $name] || [lindex [dict get $cell_state $name] 0] ne [[$inst getMaster] getName]} {
    lappend targets $inst [$inst getLocation]
  } else {
    dict set frozen $inst 1
  }
}
lassign [eco_place $block $targets $frozen] shifted worst worst_name
puts "functional ECO repair $pass: [expr {[llength $targets] / 2}] cells placed in rows, $shifted cells shifted, largest move $worst um ($worst_name)"

# The rows are legal already, so detailed_placement only checks them. The
# cells that repair left alone are locked, so that nothing else moves if it
# does act and the routed wires of the rest stay valid.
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
puts "functional ECO repair $pass: [dict size $changed_cells] cells new, resized or moved"

# ------------------------------------------------------------------------------
# Wires of changed nets
# ------------------------------------------------------------------------------

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $net_state $name] || [dict get $net_state $name] ne [net_pins $net]
    || [dict exists $reroute $name]}]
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

global_route -end_incremental -allow_congestion \
  -congestion_report_file $out_dir/$target.congestion.rpt

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "functional ECO repair $pass: $rerouted nets unwired, $unrouted nets to route"

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

# A pass that changed nothing keeps the router's report of the pass before.
file delete -force $out_dir/$target.drc.rpt
set route_args [list -output_drc $out_dir/$target.drc.rpt -verbose 1]
if {$unrouted > 0} {
  detailed_route {*}$route_args
} else {
  file copy $out_dir/$before_drc.drc.rpt $out_dir/$target.drc.rpt
}

# Diodes only, with every placed cell locked, as in the flow's ECO stage.
# Each round costs a detailed route of the whole partition (10 to 25 minutes
# on three threads), and the last pass checks every net anyway, so only the
# last pass repairs antennas. The ratio margin gives diodes to nets just
# under the limit as well, since the route after a round often takes them
# over it.
set max_rounds [expr {$pass == $last_pass ? 5 : 0}]
set rounds 0
while {[check_antennas -report_file $out_dir/${target}_$rounds.antenna.rpt] > 0 && $rounds < $max_rounds} {
  incr rounds
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -diode_only -allow_congestion -ratio_margin 30
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  file delete -force $out_dir/$target.drc.rpt
  detailed_route {*}$route_args
}

foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] && $number >= $first_free} {
    $inst rename ECO_ANTENNA_[incr diodes]
  }
}
foreach {inst number} $held {
  $inst rename ANTENNA_$number
}

if {![file exists $out_dir/$target.drc.rpt]} {
  error "the detailed route wrote no $out_dir/$target.drc.rpt"
}
set violations [llength [regexp -all -inline {violation type} [exec cat $out_dir/$target.drc.rpt]]]
puts "functional ECO repair $pass: $rounds antenna rounds, $violations route violations"

global_connect
check_placement -verbose
write_db $out_dir/$target.odb

# ------------------------------------------------------------------------------
# Routed timing and report
# ------------------------------------------------------------------------------

# Extraction rewrites the wires in memory and drops the router's patches, so
# it runs only once the database is written.
foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/${target}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${target}_$corner.spef
}
report_stage $target
set after [eco_figures]

set report [open $out_dir/$target.rpt w]
puts $report [format "%-18s %10s %10s" figure before after]
dict for {name value} $before {
  puts $report [format "%-18s %10s %10s" $name $value [dict get $after $name]]
}
puts $report [format "%-18s %10s %10s" changed_cells - [dict size $changed_cells]]
puts $report [format "%-18s %10s %10s" unwired_here - $rerouted]
puts $report [format "%-18s %10s %10s" nets_to_route - $unrouted]
puts $report [format "%-18s %10s %10s" antenna_rounds - $rounds]
puts $report [format "%-18s %10s %10s" route_violations - $violations]
close $report
puts [exec cat $out_dir/$target.rpt]
