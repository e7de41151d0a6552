# ==============================================================================
# result_drive.tcl    Result path drivers resized on the routed top
# ==============================================================================

source flow/common.tcl
source flow/report.tcl

open_checkpoint 6_4_clock

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_4_clock_$corner.spef
}

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock met3-$::env(MAX_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set period $::env(CLOCK_PERIOD_NS)

# ------------------------------------------------------------------------------
# Result budget
# ------------------------------------------------------------------------------

# Share of the results group outside the partition, from the budget table of
# the partition SDC
set command ""
foreach line [split [exec cat constraints/pastor_corr.sdc] "\n"] {
  if {$command eq "" && ![string match "set budgets *" $line]} {
    continue
  }
  append command $line "\n"
  if {[info complete $command]} {
    break
  }
}
set reader [interp create -safe]
if {$command eq "" || [catch {$reader eval $command} table] || ![dict exists $table func]} {
  error "constraints/pastor_corr.sdc holds no budget table for func"
}
interp delete $reader
set outside [expr {[lindex [dict get $table func] 4] * $period}]

# The partition's registers are clocked at its clk pin plus the mean of the
# slow view's clock tree paths, as flat timing takes them.
set insertion ""
foreach lib $::env(MACRO_LIBS) {
  if {[string match *pastor_corr_ss_100C_1v60.lib $lib]} {
    set text [read [set file [open $lib]]]
    close $file
    if {[regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> low]
        && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> high]} {
      set insertion [expr {($low + $high) / 2.0}]
    }
  }
}
if {$insertion eq ""} {
  error "no ss_100C_1v60 view of pastor_corr with a clock tree path in MACRO_LIBS"
}

proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \^max clk \^ \(clock prop\)} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no arrival of clk at [get_full_name $pin]"
  }
  return $found
}

# Top side of each result pin at ss_100C_1v60: period, plus the partition's
# register clock, less the required time at the pin and the setup
# uncertainty. Each row holds the figure, the pin and the worst path.
set test_ports [get_ports {scan_en test_mode}]
proc result_sides {} {
  set_case_analysis 0 $::test_ports
  sta::worst_slack -max
  set rows {}
  foreach instance [get_cells -filter "ref_name == pastor_corr" *] {
    set name [get_full_name $instance]
    set mean [expr {[clock_arrival [get_pins $name/clk]] + $::insertion}]
    foreach pin [get_pins $name/res_*] {
      set path [lindex [find_timing_paths -through $pin -path_delay max -corner slow \
        -group_path_count 1 -endpoint_path_count 1] 0]
      set slack [get_property $path slack]
      set points [get_property $path points]
      set arrival [get_property [lindex $points 0] arrival]

      # Outputs of the cells past the pin, kept by name, since a path is not
      # valid once the timing changes
      set outputs {}
      set past 0
      foreach point $points {
        set point_pin [get_property $point pin]
        if {$point_pin eq $pin} {
          set past 1
        } elseif {$past && [get_property $point_pin direction] eq "output"} {
          lappend outputs [get_full_name $point_pin]
        }
      }
      lappend rows [list [expr {$::period + $mean - ($arrival + $slack) - 0.40}] \
        [get_full_name $pin] $outputs]
    }
  }
  unset_case_analysis $::test_ports
  return [lsort -real -decreasing -index 0 $rows]
}

proc worst_side {rows} {
  lassign [lindex $rows 0] side pin
  return [format "%.3f ns at %s" $side $pin]
}

# ------------------------------------------------------------------------------
# Drivers on result paths over the budget
# ------------------------------------------------------------------------------

# The result pins fan out through chains of wire buffers across the spine,
# and on the routed wires some buffers of these chains drive their load with
# a slew over 0.45 ns at ss (u_corr0/res_tag: a buf_4 at 0.56 ns and
# 0.72 ns of delay, top side 11.199 ns in trg_signoff_13). On the worst path
# of the result pin with the worst top side, every buffer past the pin whose
# output slew exceeds 0.45 ns takes the smallest stronger flavor that brings
# its output under 0.30 ns on the routed wires. The other result pins are
# left alone: with every pin over its share, nine buffers were resized and
# two pins of a nearby net came out at 0.7507 ns against the 0.75 ns slew
# limit at sign-off.
# Cells are resized in place, so only their own nets are routed again.
set slew_limit  0.45
set slew_target 0.30
set flavors {buf_2 buf_4 buf_6 buf_8 buf_12 buf_16}

proc output_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set before [result_sides]
puts "result budget: outside share $outside ns, worst top side [worst_side $before]"

set resized {}
foreach row [lrange $before 0 0] {
  lassign $row side pin outputs
  if {$side <= $outside} {
    break
  }
  foreach output $outputs {
    set inst [get_cells -of_objects [get_pins $output]]
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[dict exists $resized $name]
        || ![regexp {^sky130_fd_sc_hd__(buf_[0-9]+)$} $cell -> flavor]
        || [output_slew $inst] <= $slew_limit} {
      continue
    }
    set start_slew [output_slew $inst]
    foreach stronger [lrange $flavors [expr {[lsearch -exact $flavors $flavor] + 1}] end] {
      replace_cell $inst sky130_fd_sc_hd__$stronger
      if {[output_slew $inst] <= $slew_target} {
        break
      }
    }
    dict set resized $name [list $cell [get_property $inst ref_name]]
    puts [format "resized %s on %s: %s to %s, output slew %.3f to %.3f ns" $name $pin \
      $cell [get_property $inst ref_name] $start_slew [output_slew $inst]]
  }
}
if {[dict size $resized] == 0} {
  error "no buffer on a result path over its share drives a slew over $slew_limit ns"
}

set after [result_sides]
puts "result budget after resizing: worst top side [worst_side $after]"
if {[lindex $after 0 0] >= [lindex $before 0 0]} {
  error "resizing did not lower the worst top side of the results"
}

# ------------------------------------------------------------------------------
# Legalize the resized cells
# ------------------------------------------------------------------------------

# The database escapes the brackets of a name, the timer does not
proc db_inst {name} {
  return [sta::sta_to_db_inst [get_cells $name]]
}

global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"
      && ![dict exists $resized [string map {\\ {}} [$inst getName]]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set places {}
set orients {}
dict for {name cells} $resized {
  dict set places $name [[db_inst $name] getLocation]
  dict set orients $name [[db_inst $name] getOrient]
}
detailed_placement

# A resized cell that finds no room within 5 um of its place takes its old
# size back and stays where it was, since a wider move in the packed spine
# lengthens its wires and left the route with violations it could not clear.
proc moved_um {name} {
  lassign [dict get $::places $name] x y
  lassign [[db_inst $name] getLocation] new_x new_y
  return [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($::dbu)}]
}
set restored 0
dict for {name cells} $resized {
  if {[moved_um $name] > 5.0} {
    set inst [db_inst $name]
    replace_cell [get_cells $name] [lindex $cells 0]
    lassign [dict get $places $name] x y
    $inst setOrient [dict get $orients $name]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    puts [format "restored %s to %s: no room within 5 um" $name [lindex $cells 0]]
    dict unset resized $name
    incr restored
  }
}
if {$restored > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name cells} $resized {
  puts [format "resized %s: %s to %s, moved %.2f um" $name {*}$cells [moved_um $name]]
}
if {[dict size $resized] == 0} {
  error "no resized driver found room near its place"
}
set after [result_sides]
puts "result budget once placed: worst top side [worst_side $after]"
if {[lindex $after 0 0] >= [lindex $before 0 0]} {
  error "the resized drivers that stay did not lower the worst top side of the results"
}

# ------------------------------------------------------------------------------
# Route the resized cells' nets
# ------------------------------------------------------------------------------

set rerouted 0
dict for {name cells} $resized {
  foreach iterm [[db_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "nets routed again: $rerouted"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $out_dir/6_5_result.congestion.rpt

set route_args [list -output_drc $out_dir/6_5_result.drc.rpt -verbose 1]
file delete -force $out_dir/6_5_result.drc.rpt
detailed_route {*}$route_args

# Diodes only, as in the top's ECO stage, with every placed cell locked
set rounds 0
while {[check_antennas -report_file $out_dir/6_5_result_$rounds.antenna.rpt] > 0 && $rounds < 3} {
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

# The router writes its report even when it is clean, so a missing one is an
# error rather than zero violations.
if {![file exists $out_dir/6_5_result.drc.rpt]} {
  error "the detailed route wrote no $out_dir/6_5_result.drc.rpt"
}
set violations [llength [regexp -all -inline {violation type} [exec cat $out_dir/6_5_result.drc.rpt]]]
set antenna_nets [check_antennas -report_file $out_dir/6_5_result.antenna.rpt]
puts "detailed route violations: $violations, antenna rounds: $rounds, antenna nets: $antenna_nets"
if {$violations > 0 || $antenna_nets > 0} {
  error "the resized drivers left $violations route violations and $antenna_nets antenna nets"
}

global_connect
check_supplies
save_checkpoint 6_5_result

# ------------------------------------------------------------------------------
# Routed timing and report
# ------------------------------------------------------------------------------

foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/6_5_result_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_5_result_$corner.spef
}
puts "result budget on the new route: worst top side [worst_side [result_sides]]"
report_stage 6_5_result

set slew_pins [sta::max_slew_violation_count]
if {$slew_pins > 0} {
  error "$slew_pins pins over the slew limit on the new route"
}
