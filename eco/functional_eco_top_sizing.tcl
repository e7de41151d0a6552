# ==============================================================================
# functional_eco_top_sizing.tcl    Detours of the routed top ECO, routed direct
# ==============================================================================

source flow/common.tcl
source flow/report.tcl
source eco/eco_place.tcl

# The incremental global route of the patch session finds the spine full and
# sends some of the touched nets round it: in trg_feco_12, net24760 (buf_12,
# 446 um of pins) came back with 721 fF of wire and _01384_ (inv_2, 265 um)
# with 559 fF, where the frozen top had 133 fF and 2 fF, and the top missed
# setup by 3.098 ns at ss_100C_1v60 with 279 slew pins over, where the
# estimates before the route gave +0.069 ns. The routes of the patch session
# are clean and are kept. This stage takes each signal net whose routed wire
# is far longer than its pins (more than detour_ff_per_um of wire for each um
# of pin box, over detour_floor_ff) or that breaks a slew or capacitance
# limit, repairs it on placement estimates as the patch session repaired the
# touched nets, and routes it again on a global route without capacity, which
# runs direct, as the partition's last sizing passes do. Everything else
# keeps its wires.
set source eco_1_route
set target eco_2_sizing

read_db $out_dir/$source.odb
read_timing
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set min_layer $::env(MIN_LAYER)
set max_layer $::env(MAX_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# No frozen cell is shifted: new and resized cells take free sites only, as
# in the patch session.
proc eco_pushable {inst} {
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The routed patch is extracted as the finish session extracts it, in a
# session of its own (ECO_SIZING_EXTRACT=1): the extractor reorders the
# wires of every net, and a detailed route in the same session then stopped
# on 74 untouched nets with DRT-1010 (a non-orthogonal wire).
set_parasitic_estimates
if {[info exists ::env(ECO_SIZING_EXTRACT)] && $::env(ECO_SIZING_EXTRACT)} {
  foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/${source}_$corner.spef
  }
  exit 0
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${source}_$corner.spef
}
est::set_parasitics_src placement

proc eco_figures {} {
  dict create \
    slew_violations [sta::max_slew_violation_count] \
    cap_violations  [sta::max_capacitance_violation_count] \
    clock_slew_ns   [format %.3f [clock_slew]] \
    setup_slow_ns   [format %.3f [sta::worst_slack -corner slow -max]] \
    setup_tns_ns    [format %.3f [sta::total_negative_slack -corner slow -max]] \
    hold_slow_ns    [format %.3f [sta::worst_slack -corner slow -min]] \
    hold_fast_ns    [format %.3f [sta::worst_slack -corner fast -min]] \
    instances       [llength [[ord::get_db_block] getInsts]]
}

# Worst slew at a register clock pin, ss_100C_1v60
proc clock_slew {} {
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set before [eco_figures]
puts "functional ECO sizing, before: $before"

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
# Nets to route again
# ------------------------------------------------------------------------------

# The database escapes the brackets of a name, the timer takes a pattern.
# The timer does not find some names by their escaped pattern: a net that
# repair named after a port bit, ``hrdata[4]22618``, is found only by a
# wider pattern (trg_feco_21s), so such a name is matched in full among the
# nets that the pattern with each bracket a wildcard gives.
proc sta_net {net} {
  set name [string map {\\ {}} [$net getName]]
  set found [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $found] > 0} {
    return $found
  }
  foreach candidate [get_nets -quiet [string map {[ ? ] ?} $name]] {
    if {[get_full_name $candidate] eq $name} {
      return $candidate
    }
  }
  error "the timer holds no net [$net getName]"
}

proc wire_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> capacitance]} {
    error "no wire capacitance for [get_full_name $net]"
  }
  return $capacitance
}

proc violator_nets {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set nets {}
  set unparsed 0
  foreach line [split [exec cat $file] "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      # A bus bit of a macro pin is found by its plain name
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        set pin [get_pins -quiet $name]
      }
      if {$pin eq ""} {
        set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {$pin eq ""} {
        error "violating pin $name not found"
      }
      dict set nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
    } elseif {[string match *VIOLATED* $line]} {
      incr unparsed
    }
  }
  if {$unparsed} {
    error "$unparsed lines of $file not parsed"
  }
  return [dict keys $nets]
}

# Frozen nets have 0.35 to 0.45 fF of wire for each um of pin box in
# trg_feco_12 (multi-pin nets over 400 um); the detoured ones 0.7 to 3.5.
set detour_ff_per_um 0.6
set detour_floor_ff  30.0
set detour_min_um    60.0

set selected [dict create]
set routed_ff [dict create]
set file [open $out_dir/${target}_nets.rpt w]
puts $file [format "%-44s %-8s %10s %10s %s" net reason "pins um" "wire fF" driver]
# A net over a limit is taken when it still breaks the limit once the nets
# already taken have their estimates. Most nets with a short wire then come
# within it, since their slew came in at the driver's input from a detoured
# net ahead of them; trg_feco_13 took all 55 nets over a limit, and its
# route stood at 2,335 violations after ten passes. Nets whose wire is far
# longer than their pins are taken first.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
      || [$net getWire] eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  set pins_um [expr {double([$box dx] + [$box dy]) / $dbu}]
  if {$pins_um < $detour_min_um} {
    continue
  }
  set wire_ff [expr {[wire_capacitance [sta_net $net]] * 1000.0}]
  if {$wire_ff > $detour_ff_per_um * $pins_um + $detour_floor_ff} {
    dict set selected $net detour
    dict set routed_ff $net $wire_ff
  }
}
proc estimate_selected {} {
  dict for {net reason} $::selected {
    if {![dict exists $::estimated_nets $net]} {
      est::estimate_parasitic_net [sta_net $net]
      dict set ::estimated_nets $net 1
    }
  }
  sta::delays_invalid
}
set estimated_nets [dict create]
estimate_selected
set left [dict create]
for {set round 1} {$round <= 10} {incr round} {
  set added 0
  foreach net [violator_nets $out_dir/${target}_violators_$round.rpt] {
    if {[dict exists $selected $net]} {
      continue
    }
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      dict set left $net [expr {[$net getSigType] ne "SIGNAL" ? "clock or supply" : "port net"}]
      continue
    }
    dict set selected $net limit$round
    dict set routed_ff $net [expr {[wire_capacitance [sta_net $net]] * 1000.0}]
    incr added
  }
  puts "functional ECO sizing: round $round of selection, $added nets over a limit added"
  if {$added == 0} {
    break
  }
  estimate_selected
}
dict for {net reason} $left {
  puts $file [format "%-44s %-8s left: %s" [$net getName] limit $reason]
}
dict for {net reason} $selected {
  set box [$net getTermBBox]
  set driver [$net getFirstOutput]
  puts $file [format "%-44s %-8s %10.1f %10.1f %s" [$net getName] $reason \
    [expr {double([$box dx] + [$box dy]) / $dbu}] [dict get $routed_ff $net] \
    [expr {$driver eq "NULL" ? "-" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]]
}
close $file
puts "functional ECO sizing: [dict size $selected] nets to repair and route direct"

# ------------------------------------------------------------------------------
# Repair on placement estimates
# ------------------------------------------------------------------------------

# The selected nets have lost their extraction for Steiner estimates, which
# the direct route follows, and are repaired one at a time as the patch
# session repairs the touched nets. Every other net is kept from repair.
set estimated [eco_figures]
puts "functional ECO sizing, estimated: $estimated"

set kept_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $selected $net]} {
    lappend kept_nets $net
    $net setDoNotTouch 1
  }
}
set delay_cells [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__dlygate*"]
set_dont_touch $delay_cells

set max_wire [sta::distance_ui_sta 600]
set net_repairs 0
foreach net [dict keys $selected] {
  if {[catch {rsz::repair_net_cmd [sta_net $net] $max_wire 10 10} message]} {
    puts "functional ECO sizing: net [$net getName] not repaired: $message"
  } else {
    incr net_repairs
  }
}
puts "functional ECO sizing: $net_repairs nets through repair"

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# Sign-off holds clock slew to 150 ps at tt_025C_1v80, about 0.245 ns at
# ss_100C_1v60. The patch hung u_ctrl.loader_config_reg on the leaf of its
# nearest registers of that clock, which trg_feco_12 routed to 234 fF, and
# the register's clock pin came to 0.397 ns at ss (248 ps at tt). A leaf over
# the limit gets a second driver of its own cell on the same input net,
# placed at the sinks that lie within split_reach_um of the leaf's farthest
# sink, which it takes over. Only that leaf, its new half and the net above
# them are routed again; no register moves.
set clock_slew_ns 0.245
set split_reach_um 150.0

proc split_leaf {net inst} {
  set driver_box [$inst getBBox]
  set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend sinks [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
  }
  lassign [lindex [lsort -integer -index 3 -decreasing $sinks] 0] -> fx fy
  set reach [expr {$::split_reach_um * $::dbu}]
  set far {}
  foreach sink $sinks {
    lassign $sink iterm x y
    if {abs($x - $fx) + abs($y - $fy) <= $reach} {
      lappend far $sink
    }
  }
  if {[llength $far] == [llength $sinks]} {
    return 0
  }
  # The leaf and the net above it are kept from repair, not from this
  set upper [[$inst findITerm A] getNet]
  $net setDoNotTouch 0
  $upper setDoNotTouch 0
  set name "[$inst getName]_split"
  set split [odb::dbInst_create $::block [$inst getMaster] $name]
  set split_net [odb::dbNet_create $::block "[$net getName]_split"]
  $split_net setSigType CLOCK
  [$split findITerm A] connect [[$inst findITerm A] getNet]
  [$split findITerm X] connect $split_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $split_net
  }
  set x [expr {int([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / double([llength $far]))}]
  set y [expr {int([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / double([llength $far]))}]
  $split setLocation $x $y
  $split setPlacementStatus PLACED
  $net setDoNotTouch 1
  $upper setDoNotTouch 1
  $split_net setDoNotTouch 1
  # The three nets lose their extraction for estimates
  foreach changed [list $net $split_net $upper] {
    est::estimate_parasitic_net [sta_net $changed]
  }
  return [llength $far]
}

set clock_split {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects [sta_net $net] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend pins $pin
    }
  }
  if {$pins eq ""} {
    continue
  }
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  if {$worst <= $clock_slew_ns} {
    continue
  }
  set inst [[$net getFirstOutput] getInst]
  set moved [split_leaf $net $inst]
  sta::delays_invalid
  set after [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  lappend clock_split [$inst getName]
  puts [format "clock leaf %s: %s split, %d far sinks to a second %s, register pin slew %.3f to %.3f ns" \
    [$net getName] [$inst getName] $moved [[$inst getMaster] getName] $worst $after]
}

foreach command {
  {repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose}
  {repair_timing -hold -hold_margin 0.02 -skip_buffer_removal -verbose}
} {
  if {[catch {eval $command} message]} {
    puts "functional ECO sizing: [lindex $command 0] stopped: $message"
  }
}

unset_dont_touch $delay_cells
foreach net $kept_nets {
  $net setDoNotTouch 0
}
foreach inst $clock_split {
  [[[$block findInst $inst] findITerm X] getNet] setDoNotTouch 0
  [[[$block findInst ${inst}_split] findITerm X] getNet] setDoNotTouch 0
}

set repaired [eco_figures]
puts "functional ECO sizing, repaired: $repaired"

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------

set eco_keep_clocked 1
set eco_shift_cells 0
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
puts "functional ECO sizing: [expr {[llength $targets] / 2}] cells placed in rows, $shifted cells shifted, largest move $worst um ($worst_name)"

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
puts "functional ECO sizing: [dict size $changed_cells] cells new, resized or moved"

# ------------------------------------------------------------------------------
# Wires of changed and selected nets
# ------------------------------------------------------------------------------

# A DRT-1231 stop of an earlier try names nets whose wires go too
set clear_file $out_dir/eco_2.clear
set clear {}
if {[file exists $clear_file]} {
  set clear [split [string trim [exec cat $clear_file]] "\n"]
}

set selected_names [dict create]
dict for {net reason} $selected {
  dict set selected_names [$net getName] 1
}
set rerouted 0
set file [open $out_dir/${target}_route_nets.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $net_state $name] || [dict get $net_state $name] ne [net_pins $net]
    || [dict exists $selected_names $name] || $name in $clear}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    puts $file [list $name [$net getSigType] [llength [$net getITerms]]]
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
close $file

# Diodes take the names that the patch session uses, and the names above the
# first gap are held until the rounds end, after the wires have gone.
set diodes 0
foreach inst [$block getInsts] {
  if {[regexp {^ECO_ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
    set diodes [expr {max($diodes, $number)}]
  }
}
set first_free 1
while {[$block findInst ANTENNA_$first_free] ne "NULL"} {
  incr first_free
}
set held {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] && $number > $first_free} {
    $inst rename ECO_HELD_ANTENNA_$number
    lappend held $inst $number
  }
}

# The direct routes may use met1. trg_feco_14 kept them off it, and its
# shorts moved to met2 and met3: 6,068 violations after pass 2 against the
# 5,432 of trg_feco_13, which routed from met1.
global_route -allow_congestion -infinite_cap -congestion_report_file $out_dir/$target.congestion.rpt

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "functional ECO sizing: $rerouted nets unwired, $unrouted nets to route"

# ECO_TOP_STOP=global_route ends the session here, to judge the repair on
# the direct guides before a detailed route
if {[info exists ::env(ECO_TOP_STOP)] && $::env(ECO_TOP_STOP) eq "global_route"} {
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -violators > $out_dir/${target}_global_route.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $out_dir/${target}_global_route.rpt
  puts "functional ECO sizing, global route: [eco_figures]"
  exit 4
}

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

# As in the patch session: a stop on a pin without an access point
# (DRT-1231) ends the session with code 3 after listing the pin's net, and
# the driver runs it again; each route is cut off after ECO_ROUTE_PASSES.
set route_passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 36}]
set route_args [list -output_drc $out_dir/$target.drc.rpt -verbose 1 -droute_end_iter $route_passes]
proc route {} {
  set messages $::out_dir/$::target.route.log
  file delete -force $::out_dir/$::target.drc.rpt
  if {[catch {tee -file $messages [list detailed_route {*}$::route_args]} message]} {
    set found [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} [exec cat $messages]]
    if {$message ne "DRT-1231" || [llength $found] == 0} {
      error "detailed route stopped: $message"
    }
    lassign [lrange $found end-2 end] -> inst_name pin_name
    set net [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getNet]
    set output [open $::clear_file a]
    puts $output [$net getName]
    close $output
    puts "functional ECO sizing: detailed route stopped at $inst_name/$pin_name, net [$net getName] listed"
    exit 3
  }
}
proc violations {} {
  if {![file exists $::out_dir/$::target.drc.rpt]} {
    error "the detailed route wrote no $::out_dir/$::target.drc.rpt"
  }
  return [llength [regexp -all -inline {violation type} [exec cat $::out_dir/$::target.drc.rpt]]]
}

route
set first_violations [violations]

# Diodes only, with every placed cell locked, and a ratio margin of 30%, as
# in the partition's passes, so that the route's next moves keep the nets
# below the limit. ECO_SIZING_ANTENNA_ROUNDS bounds the rounds, each a
# detailed route of its own.
set antenna_rounds [expr {[info exists ::env(ECO_SIZING_ANTENNA_ROUNDS)] ? $::env(ECO_SIZING_ANTENNA_ROUNDS) : 3}]
set rounds 0
while {[check_antennas -report_file $out_dir/${target}_$rounds.antenna.rpt] > 0 && $rounds < $antenna_rounds} {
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
  route
}

foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] && $number >= $first_free} {
    $inst rename ECO_ANTENNA_[incr diodes]
  }
}
foreach {inst number} $held {
  $inst rename ANTENNA_$number
}

set violations [violations]
puts "functional ECO sizing: $first_violations violations after the first route, $rounds antenna rounds, $violations route violations"

global_connect
check_placement -verbose
write_db $out_dir/$target.odb

# ------------------------------------------------------------------------------
# Routed timing and report
# ------------------------------------------------------------------------------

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
puts $report [format "%-18s %10s %10s %10s %10s" figure routed estimated repaired "routed again"]
dict for {name value} $before {
  puts $report [format "%-18s %10s %10s %10s %10s" $name $value [dict get $estimated $name] \
    [dict get $repaired $name] [dict get $after $name]]
}
foreach {name value} [list \
  nets_selected    [dict size $selected] \
  clock_leaves_split [llength $clock_split] \
  changed_cells    [dict size $changed_cells] \
  nets_unwired     $rerouted \
  nets_to_route    $unrouted \
  first_route      $first_violations \
  antenna_rounds   $rounds \
  route_violations $violations] {
  puts $report [format "%-18s %10s %10s %10s %10s" $name - - - $value]
}
close $report
puts [exec cat $out_dir/$target.rpt]
