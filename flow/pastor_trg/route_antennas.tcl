# ==============================================================================
# route_antennas.tcl    One antenna round of the trigger top on its routed database
# ==============================================================================

# The route stage's own script gives the top no antenna round after the
# detailed route, and sign-off then found 182 nets over their ratio (run
# trg_signoff_4). Rounds follow the detailed route in the same stage, each in
# a session of its own (route_antennas.sh runs them): diodes are added for the
# nets over the ratio, with every placed cell locked so that only the nets
# with a new diode need new wires, and the detailed route runs again. The
# incremental global route inside repair_antennas allows congestion, since
# without that it ripped up every net through a full gcell and the detailed
# route started again from a full route's violations.
#
# ANTENNA_ROUND n reads 6_2_route_a<n-1> and writes 6_2_route_a<n>. A round
# whose input has no net over its ratio writes nothing and says so in
# 6_2_route_a<n>.clean. ANTENNA_ROUND final writes the stage's 6_2_route from
# the last round's database, with its checks and routed timing.

source flow/common.tcl
source flow/report.tcl

set round $::env(ANTENNA_ROUND)
set input $::env(ANTENNA_INPUT)

open_checkpoint $input

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set min_layer $::env(MIN_LAYER)
set max_layer $::env(MAX_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set route_args [list -output_drc $out_dir/6_2_route.drc.rpt -verbose 1]

if {$round ne "final"} {
  set before [check_antennas -report_file $out_dir/6_2_route_a[expr {$round - 1}].antenna.rpt]
  puts "antenna round $round: $before nets over their ratio in $input"
  if {$before == 0} {
    set output [open $out_dir/6_2_route_a$round.clean w]
    puts $output "no net over its antenna ratio in $input"
    close $output
    exit 0
  }

  # Diodes only, no jumpers, so that no existing wire changes layer.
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

  # A diode beside an untouched cell can leave one of its pins without an
  # access point, and the router then stops with DRT-1231 (_57287_/B in the
  # first round of trg_route_12). A router that stopped so keeps its partial
  # state, and a second route in the same session kept 1,742 shorts and
  # spacing violations to the end (trg_route_13). So the session ends there,
  # and the driver runs the round again from the same input, with the wires
  # of each pin's net that stopped an earlier try removed here first. The
  # diodes are placed the same way each time, since the input is the same.
  set clear_file $out_dir/6_2_route_a$round.clear
  if {[file exists $clear_file]} {
    set clear [open $clear_file]
    foreach name [split [string trim [read $clear]] "\n"] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "net $name of $clear_file is not in the database"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "wires of $name removed before the route"
    }
    close $clear
  }

  # The error returns only its code, so the pin is read from the route's own
  # copy of its messages.
  set messages $out_dir/6_2_route_a$round.route.log
  if {[catch {tee -file $messages [list detailed_route {*}$route_args]} message]} {
    set log [open $messages]
    set text [read $log]
    close $log
    set found [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text]
    if {$message ne "DRT-1231" || [llength $found] == 0} {
      error "antenna round $round: detailed route stopped: $message"
    }
    lassign [lrange $found end-2 end] -> inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set output [open $clear_file a]
    puts $output [$net getName]
    close $output
    puts "antenna round $round: detailed route stopped at $inst_name/$pin_name, net [$net getName] listed in $clear_file"
    # The driver reads this code as a round to run again.
    exit 3
  }
  save_checkpoint 6_2_route_a$round
  exit 0
}

# ------------------------------------------------------------------------------
# The stage's output
# ------------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $out_dir/6_2_route.antenna.rpt]
puts "antenna rounds on the routed top ended at $input, nets still over: $antenna_nets"

# The router writes its report even when it is clean, so a missing one is an
# error rather than zero violations.
if {![file exists $out_dir/6_2_route.drc.rpt]} {
  error "the detailed route wrote no $out_dir/6_2_route.drc.rpt"
}
set violations [llength [regexp -all -inline {violation type} [exec cat $out_dir/6_2_route.drc.rpt]]]
puts "detailed route violations: $violations"

check_placement -verbose
check_supplies
save_checkpoint 6_2_route

# Routed timing, as in the route stage's own script
set status [catch {
  foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/6_2_route_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_2_route_$corner.spef
  }
  report_stage 6_2_route
} result]
if {$status} {
  puts "routed timing not reported: $result"
}
