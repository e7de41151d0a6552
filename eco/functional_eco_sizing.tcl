# ==============================================================================
# functional_eco_sizing.tcl    Driver sizing on the routed patch
# ==============================================================================

source flow/common.tcl
source flow/report.tcl
source eco/eco_place.tcl

# The repair passes size on Steiner estimates, and the last one's route
# leaves nets whose detours its estimates did not see: a patch gate
# (eco_33139_, nor2_1) on a 93.9 fF route, register outputs on rerouted
# nets, and shadow-register clock leaves whose clkbuf_8 drivers reach 0.33 ns
# of slew at ss (corr_feco_7). This pass sizes the drivers of those nets on
# the routed parasitics, so that a route that comes back as long still
# meets the limits.
# Two passes, the second on the extraction of the first's new routes, and
# two last passes (3 and 4) that route what is left direct.
set pass   $::env(ECO_PASS)
set source [dict get {1 eco_4_repair 2 eco_5_sizing_1 3 eco_5_sizing 4 eco_6_sizing_1} $pass]
set target [dict get {1 eco_5_sizing_1 2 eco_5_sizing 3 eco_6_sizing_1 4 eco_6_sizing} $pass]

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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_figures {} {
  dict create \
    slew_violations [sta::max_slew_violation_count] \
    cap_violations  [sta::max_capacitance_violation_count] \
    clock_slew_ns   [format %.3f [clock_slew]] \
    setup_slow_ns   [format %.3f [sta::worst_slack -corner slow -max]] \
    hold_slow_ns    [format %.3f [sta::worst_slack -corner slow -min]] \
    hold_fast_ns    [format %.3f [sta::worst_slack -corner fast -min]] \
    antenna_nets    [check_antennas] \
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

# Passes 1 and 2 set no layer RC, so the nets that they create are judged
# without wire. They are kept as they are, so that the stage rebuilds the
# database of corr_feco_8. The last passes keep the extraction on every net
# and estimate only the short net between a driver and its new buffer.
if {$pass >= 3} {
  set_parasitic_estimates
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${source}_$corner.spef
}
if {$pass < 3} {
  est::set_parasitics_src placement
}
set before [eco_figures]
puts "functional ECO sizing $pass, before: $before"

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

if {$pass < 3} {
  global_route -start_incremental
}

# ------------------------------------------------------------------------------
# Signal nets over the slew or capacitance limit
# ------------------------------------------------------------------------------

# A combinational driver takes the smallest size of its family that brings
# the net within 80% of the slew limit. A
# register keeps its cell and place, so that its clock leaf keeps its route,
# and gets a buffer beside it for all of its loads instead.
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# OpenSTA gives no capacitance slack for one pin, so the fit is judged on
# slew. A driver that meets 80% of the slew limit on these routes is far from
# its capacitance limit, and the count after sizing is reported.
proc net_fits {net driver} {
  expr {[net_worst_slew $net] <= $::slew_target}
}

proc violator_nets {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set nets {}
  set unparsed 0
  foreach line [split [exec cat $file] "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        error "violating pin $name not found"
      }
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    } elseif {[string match *VIOLATED* $line]} {
      incr unparsed
    }
  }
  if {$unparsed} {
    error "$unparsed lines of $file not parsed"
  }
  return [dict keys $nets]
}

# The first pass's legalization moved an upsized patch gate 52 um, and its
# input net came back at 1.28 ns, so the second pass leaves 40% of the
# limit for its own routes. The last passes leave half for the new buffers.
set slew_target [expr {0.75 * [dict get {1 0.8 2 0.6 3 0.5 4 0.5} $pass]}]
set buffer_cells {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8}
set resized {}
set buffers {}
set violators [violator_nets $out_dir/${target}_violators.rpt]
if {$pass < 3} {
  foreach name $violators {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "net $name has no single driver"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set register [expr {[get_pins -quiet [get_full_name $cell]/CLK] ne ""}]

    if {!$register} {
      if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
        error "driver [get_full_name $cell] of $name is $master"
      }
      set sizes {}
      foreach candidate [get_lib_cells */${family}_*] {
        set candidate_name [get_property $candidate name]
        if {[regexp {_([0-9]+)$} $candidate_name -> candidate_size] && $candidate_size > $size} {
          lappend sizes [list $candidate_size $candidate_name]
        }
      }
      foreach entry [lsort -integer -index 0 -unique $sizes] {
        replace_cell [get_full_name $cell] [lindex $entry 1]
        if {[net_fits $net $driver]} {
          break
        }
      }
      if {[get_property $cell ref_name] ne $master} {
        lappend resized [get_full_name $cell]
      }
      puts [format "sizing net %s: driver %s %s to %s, worst slew %.3f ns" \
        $name [get_full_name $cell] $master [get_property $cell ref_name] [net_worst_slew $net]]
      if {[net_fits $net $driver]} {
        continue
      }
    }

    # A buffer beside the driver, for all of its loads. With a single load,
    # insert_buffer keeps neither the given net name nor the buffer name, so
    # the buffer is found as the new driver of that load.
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell [lindex $buffer_cells 0] -net $name -load_pins $loads \
      -buffer_name eco_sizing_buffer[llength $buffers] -net_name eco_sizing_net[llength $buffers] \
      -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
    set buffer_net [get_nets -of_objects [lindex $loads 0]]
    set buffer_pin [get_pins -of_objects $buffer_net -filter "direction == output"]
    set buffer [get_full_name [get_cells -of_objects $buffer_pin]]
    foreach buffer_cell $buffer_cells {
      replace_cell $buffer $buffer_cell
      if {[net_fits $buffer_net $buffer_pin] && [net_fits $net $driver]} {
        break
      }
    }
    lappend buffers $buffer
    puts [format "sizing net %s: %s %s added, worst slew %.3f ns" \
      $name $buffer [get_property [get_cells $buffer] ref_name] [net_worst_slew $buffer_net]]
  }
}

# ------------------------------------------------------------------------------
# Last passes on the routed nets
# ------------------------------------------------------------------------------

# The incremental global route counts the wires in place as blockages, and
# near the load bus corner it took the nets that passes 1 and 2 changed to 3
# to 11 times their pin box (eco_sizing_net45905, 60 um of pins, 665 um of
# wire). Every net over the limit is therefore routed afresh on a global
# route without capacity, which runs direct, and the detailed router makes
# the room. A buffer driver keeps its cell, because the rows of that corner
# had no free place for a buf_8 within 29 um of it. Any other driver keeps
# its cell too, so that its input nets keep their wires, and gets a buffer
# beside it for all of its loads. The buffer is sized on the routed wire
# capacitance of the net that it takes over, the detour included. While it
# makes room, the detailed router moves the wires of nets nearby, and in a
# trial it took load_beat[1] from 0.706 ns to 0.758 ns, so pass 4 repeats the
# rules on the extraction of pass 3.
proc wire_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> capacitance]} {
    error "no wire capacitance for [get_full_name $net]"
  }
  return $capacitance
}

set direct_nets [dict create]
if {$pass >= 3} {
  set last_buffers {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
    sky130_fd_sc_hd__buf_8}
  foreach name $violators {
    dict set direct_nets $name 1
    set net [get_nets [string map {[ \\[ ] \\]} $name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "net $name has no single driver"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set before_slew [net_worst_slew $net]
    if {[regexp {^sky130_fd_sc_hd__buf_[0-9]+$} $master]} {
      puts [format "last sizing net %s: buffer %s %s kept, worst slew %.3f ns on the detour" \
        $name [get_full_name $cell] $master $before_slew]
      continue
    }

    set capacitance [wire_capacitance $net]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell [lindex $last_buffers 0] -net $name -load_pins $loads \
      -buffer_name eco_last_buffer[llength $buffers] -net_name eco_last_net[llength $buffers] \
      -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
    set buffer_net [get_nets -of_objects [lindex $loads 0]]
    set buffer_pin [get_pins -of_objects $buffer_net -filter "direction == output"]
    set buffer [get_full_name [get_cells -of_objects $buffer_pin]]
    dict set direct_nets [get_full_name $buffer_net] 1

    # The driver's net keeps the extraction of the whole route until it is
    # estimated again, and the buffer's new net has none.
    est::estimate_parasitic_net $net
    set_load $capacitance $buffer_net
    sta::delays_invalid
    foreach buffer_cell $last_buffers {
      replace_cell $buffer $buffer_cell
      if {[net_fits $buffer_net $buffer_pin]} {
        break
      }
    }
    lappend buffers $buffer
    puts [format "last sizing net %s: driver %s %s kept, %s %s added for %.4f pF of wire,\
      worst slew %.3f to %.3f ns" $name [get_full_name $cell] $master $buffer \
      [get_property [get_cells $buffer] ref_name] $capacitance $before_slew [net_worst_slew $buffer_net]]
    set_load 0 $buffer_net
  }
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# Sign-off holds clock slew to 150 ps at tt_025C_1v80, which is about
# 0.245 ns at ss. A leaf driver whose register pins see more than 0.20 ns at
# ss takes clkbuf_16 where the free sites beside it hold the wider cell. In
# a first try the legalizer made room for 14 such drivers by shifting 72
# cells up to 84 um, and the 208 nets routed again came back with 102 slew
# pins, so no cell is shifted for a clock driver.
set clock_slew_ns 0.20
set clock_cell sky130_fd_sc_hd__clkbuf_16
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Cells by row, as {left right} spans
set row_spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_beside {inst} {
  set box [$inst getBBox]
  set left_gap 1e9
  set right_gap 1e9
  foreach span [dict get $::row_spans [$box yMin]] {
    lassign $span left right
    if {$right <= [$box xMin]} {
      set left_gap [expr {min($left_gap, [$box xMin] - $right)}]
    } elseif {$left >= [$box xMax]} {
      set right_gap [expr {min($right_gap, $left - [$box xMax])}]
    }
  }
  set core [$::block getCoreArea]
  set left_gap [expr {min($left_gap, [$box xMin] - [$core xMin])}]
  set right_gap [expr {min($right_gap, [$core xMax] - [$box xMax])}]
  return [list $left_gap $right_gap]
}

# A leaf with no room beside its driver is split instead: a second driver
# of the same cell on the same input net takes the registers on the far
# side of the leaf from the first, and is placed at their centre. The
# registers stay in place, and only the leaf, its new half and the net
# above it are routed again.
proc split_leaf {net inst} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set driver [lindex [$inst getLocation] [expr {$axis - 1}]]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / double([llength $low])}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / double([llength $high])}]
  set far [expr {abs($high_mean - $driver) > abs($low_mean - $driver) ? $high : $low}]

  set name "[$inst getName]_split$::pass"
  set split [odb::dbInst_create $::block [$inst getMaster] $name]
  set split_net [odb::dbNet_create $::block "[$net getName]_split$::pass"]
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
}

set clock_resized {}
set clock_split {}
set clock_left {}
if {$pass < 3} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set plain [string map {\\ {}} [$net getName]]
    set sta_net [get_nets [string map {[ \\[ ] \\]} $plain]]
    set pins {}
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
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
    set master [[$inst getMaster] getName]
    if {$master eq $clock_cell} {
      lappend clock_left [$net getName]
      continue
    }
    set extra [expr {[[[ord::get_db] findMaster $clock_cell] getWidth] - [[$inst getMaster] getWidth]}]
    lassign [free_beside $inst] left_gap right_gap
    lassign [$inst getLocation] x y
    if {$right_gap >= $extra} {
      set new_x $x
    } elseif {$left_gap >= $extra} {
      set new_x [expr {$x - $extra}]
    } elseif {$left_gap + $right_gap >= $extra} {
      set new_x [expr {$x - int(ceil(double($extra - $right_gap) / $site_width)) * $site_width}]
    } else {
      split_leaf $net $inst
      set after [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
      lappend clock_split [$inst getName]
      puts [format "clock leaf %s: no room beside %s, split in two, register pin slew %.3f to %.3f ns" \
        [$net getName] [$inst getName] $worst $after]
      continue
    }
    replace_cell [$inst getName] $clock_cell
    $inst setLocation $new_x $y
    set box [$inst getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    set after [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    lappend clock_resized [$inst getName]
    puts [format "clock leaf %s: %s %s to %s in place, register pin slew %.3f to %.3f ns" \
      [$net getName] [$inst getName] $master $clock_cell $worst $after]
  }
}

puts "functional ECO sizing $pass: [llength $resized] drivers resized, [llength $buffers] buffers added,\
  [llength $clock_resized] clock leaves resized, [llength $clock_split] split, [llength $clock_left] left, slew violations now [sta::max_slew_violation_count],\
  capacitance violations [sta::max_capacitance_violation_count]"

# Faster clock leaves move their registers' clock earlier. The last passes
# touch no clock and repair only what misses.
repair_timing -hold -hold_margin [expr {$pass < 3 ? 0.05 : 0.0}] -skip_buffer_removal -verbose

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------

# Registers, clock gates and clock buffers are not shifted to make room,
# because no pass after this one would repair their clock nets. The last
# passes shift no cell at all and put their cells into free sites.
set eco_keep_clocked 1
set eco_shift_cells [expr {$pass < 3}]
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
puts "functional ECO sizing $pass: [expr {[llength $targets] / 2}] cells placed in rows, $shifted cells shifted, largest move $worst um ($worst_name)"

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
puts "functional ECO sizing $pass: [dict size $changed_cells] cells new, resized or moved"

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
    || [dict exists $direct_nets [string map {\\ {}} $name]]}]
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

if {$pass < 3} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $out_dir/$target.congestion.rpt
} else {
  global_route -allow_congestion -infinite_cap
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "functional ECO sizing $pass: $rerouted nets unwired, $unrouted nets to route"

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

# Diodes take the names that the repair passes use.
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

file delete -force $out_dir/$target.drc.rpt
set route_args [list -output_drc $out_dir/$target.drc.rpt -verbose 1]
if {$rerouted + $unrouted > 0} {
  detailed_route {*}$route_args
} else {
  close [open $out_dir/$target.drc.rpt w]
}

set max_rounds 3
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
puts "functional ECO sizing $pass: $rounds antenna rounds, $violations route violations"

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
puts $report [format "%-18s %10s %10s" figure before after]
dict for {name value} $before {
  puts $report [format "%-18s %10s %10s" $name $value [dict get $after $name]]
}
puts $report [format "%-18s %10s %10s" resized_drivers - [llength $resized]]
puts $report [format "%-18s %10s %10s" buffers - [llength $buffers]]
puts $report [format "%-18s %10s %10s" clock_leaves - [llength $clock_resized]]
puts $report [format "%-18s %10s %10s" clock_leaves_split - [llength $clock_split]]
puts $report [format "%-18s %10s %10s" clock_leaves_left - [llength $clock_left]]
puts $report [format "%-18s %10s %10s" changed_cells - [dict size $changed_cells]]
puts $report [format "%-18s %10s %10s" unwired_here - $rerouted]
puts $report [format "%-18s %10s %10s" nets_to_route - $unrouted]
puts $report [format "%-18s %10s %10s" antenna_rounds - $rounds]
puts $report [format "%-18s %10s %10s" route_violations - $violations]
close $report
puts [exec cat $out_dir/$target.rpt]
