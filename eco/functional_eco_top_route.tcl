# ==============================================================================
# functional_eco_top_route.tcl    Procedures of the ECO top's detailed route
# ==============================================================================

# Sourced by functional_eco_top.tcl at its start; the route and diode rounds
# themselves are in functional_eco_top_rounds.tcl.

proc lock_except {keep} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names $name, which the database does not hold"
  }
  return $inst
}

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

# A route that stops on a pin without an access point (DRT-1231) keeps its
# partial state, and a second route in the same session did not recover
# (trg_route_13). The session ends with code 3 instead, after listing the
# pin's net, and the driver runs it again from the start.
# The router's last passes work on a few stubborn violations for minutes
# each (three violations from pass 32 to pass 43 of trg_feco_3, over an
# hour), so the first route is cut off after ECO_ROUTE_PASSES passes, and the
# nets of what is left are routed afresh once. The routes of the diode rounds
# run to ECO_ROUND_PASSES passes, the router's own limit by default: at 36
# passes the rounds of trg_feco_20 each ended at 9 or 10 violations, which
# the frozen top's rounds, run without a limit, cleared.
set route_passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 36}]
set round_passes [expr {[info exists ::env(ECO_ROUND_PASSES)] ? $::env(ECO_ROUND_PASSES) : 64}]
proc route {{passes {}}} {
  if {$passes eq ""} {
    set passes $::route_passes
  }
  set messages $::out_dir/eco_1.route.log
  file delete -force $::out_dir/eco_1.drc.rpt
  set route_args [list -output_drc $::out_dir/eco_1.drc.rpt -verbose 1 -droute_end_iter $passes]
  if {[catch {tee -file $messages [list detailed_route {*}$route_args]} message]} {
    set found [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} [exec cat $messages]]
    if {$message ne "DRT-1231" || [llength $found] == 0} {
      error "detailed route stopped: $message"
    }
    lassign [lrange $found end-2 end] -> inst_name pin_name
    set net [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getNet]
    set output [open $::clear_file a]
    puts $output [$net getName]
    close $output
    puts "functional ECO: detailed route stopped at $inst_name/$pin_name, net [$net getName] listed"
    exit 3
  }
}
proc violations {} {
  if {![file exists $::out_dir/eco_1.drc.rpt]} {
    error "the detailed route wrote no $::out_dir/eco_1.drc.rpt"
  }
  return [llength [regexp -all -inline {violation type} [exec cat $::out_dir/eco_1.drc.rpt]]]
}

# The nets named by the router's report lose their wires and go through the
# incremental global route again.
proc route_again {{passes {}}} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach {match name} [regexp -all -inline -line {net:(\S+)} [exec cat $::out_dir/eco_1.drc.rpt]] {
    dict set names $name 1
  }
  global_route -start_incremental
  set cleared 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  global_route -end_incremental -allow_congestion
  if {$::global_mode eq "boxes"} {
    direct_guides $::out_dir/eco_guides_again.rpt
  }
  puts "functional ECO: wires of $cleared nets at the route's violations removed"
  route $passes
}

# A checkpoint after the first route and after each diode round: the
# database, the router's last report and the session's figures, so that a stopped session keeps its
# route, which can be timed, and can resume its rounds from the last one
# (ECO_TOP_RESUME_AT in the session's head). The first route of the top takes
# over two hours and each round one to two (trg_feco_20).
proc eco_checkpoint {name} {
  set state [open $::out_dir/$name.state.tcl w]
  puts $state "# Figures of the functional ECO session at $name.odb, written by"
  puts $state "# eco/functional_eco_top_route.tcl for a session that resumes there"
  foreach variable {stage first_free eco_renamed before repaired created swept_count changed_count
                    rerouted unrouted first_violations rounds global_mode} {
    puts $state [list set $variable [set ::$variable]]
  }
  puts $state [list set held_numbers [dict values $::held]]
  close $state
  if {[file exists $::out_dir/eco_1.drc.rpt]} {
    file copy -force $::out_dir/eco_1.drc.rpt $::out_dir/$name.drc.rpt
  }
  write_db $::out_dir/$name.odb
  puts "functional ECO: checkpoint $name.odb written"
}
