# ==============================================================================
# functional_eco_top_rounds.tcl    Diode rounds and end of the ECO top session
# ==============================================================================

# Sourced by functional_eco_top.tcl once its global route is made, or in a
# session that resumes at a checkpoint (ECO_TOP_RESUME_AT): the first route,
# unless the checkpoint follows it, then the diode rounds.

# The first route, unless the checkpoint that the session resumed at
# follows it
if {$first_violations eq ""} {
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "functional ECO: $rerouted nets unwired, $unrouted nets to route"
  route
  set first_violations [violations]
  if {$first_violations > 0} {
    route_again
  }
  set stage route
  eco_checkpoint eco_1_routed
}

# Diodes only, with every placed cell locked, and no ratio margin, as in the
# top's own ECO stage. ECO_ANTENNA_ROUNDS bounds the rounds, each a detailed
# route of its own, and the nets of a round's last violations are routed
# afresh once, as after the first route.
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
while {[check_antennas -report_file $out_dir/eco_1_$rounds.antenna.rpt] > 0 && $rounds < $antenna_rounds} {
  incr rounds
  set locked [lock_except [dict create]]
  repair_antennas -diode_only -allow_congestion
  unlock $locked
  global_connect
  route $round_passes
  if {[violations] > 0} {
    route_again $round_passes
  }
  eco_checkpoint eco_1_round_$rounds
}

set diodes 0
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] && $number >= $first_free} {
    $inst rename ECO_ANTENNA_[incr diodes]
  }
}
foreach number $held_numbers {
  [find_inst ECO_HELD_ANTENNA_$number] rename ANTENNA_$number
}

set violations [violations]
puts "functional ECO: $first_violations violations after the first route, $rounds antenna rounds, $violations route violations"

# ------------------------------------------------------------------------------
# Renamed registers
# ------------------------------------------------------------------------------

# The registers take their revised names only now, so that until the route
# their cells and nets count as unchanged and keep their wires.
foreach row $eco_renamed {
  lassign $row old new
  [find_inst $old] rename $new
}

global_connect
check_placement -verbose
check_supplies
write_db $out_dir/eco_1_route.odb

set report [open $out_dir/eco_1.rpt w]
puts $report [format "%-18s %10s %10s" figure patched repaired]
dict for {name value} $before {
  puts $report [format "%-18s %10s %10s" $name $value [dict get $repaired $name]]
}
foreach {name value} [list \
  cells_created   $created \
  cells_swept     $swept_count \
  cells_changed   $changed_count \
  nets_unwired    $rerouted \
  nets_to_route   $unrouted \
  first_route     $first_violations \
  antenna_rounds  $rounds \
  route_violations $violations] {
  puts $report [format "%-18s %10s %10s" $name - $value]
}
close $report
puts [exec cat $out_dir/eco_1.rpt]
