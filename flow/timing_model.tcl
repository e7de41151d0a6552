# ==============================================================================
# timing_model.tcl    Liberty view of a hardened level at one corner
# ==============================================================================

source flow/common.tcl

set corner $::env(VIEW_CORNER)
set rules  [dict get {ss_100C_1v60 MAX tt_025C_1v80 NOM ff_n40C_1v95 MIN} $corner]

read_db $out_dir/$::env(VIEW_SOURCE).odb

define_corners $corner
read_liberty -corner $corner $::env(KIT_LIB)/sky130_fd_sc_hd__$corner.lib

# Macro views of this corner, and those with a typical view only
foreach lib $::env(VIEW_LIBS) {
  if {[string match *_$corner.lib $lib] || ![regexp {_(ss|tt|ff)_[^/]*\.lib$} $lib]} {
    read_liberty -corner $corner $lib
  }
}

# The view is written from a copy of the SDC without set_driving_cell, since
# write_timing_model adds a port driver's delay into every arc, and the top
# drives the pins with its own cells. clk is left undriven while
# timing_views is set.
set input [open $::env(SDC_FILE)]
set constraints [read $input]
close $input
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc $out_dir/timing_model_$corner.sdc
set output [open $view_sdc w]
puts $output $constraints
close $output
set ::env(SDC_FILE) $view_sdc

set timing_views 1
set built [regexp {^6_} $::env(VIEW_SOURCE)]
set routed [regexp {^6_(2_route|final)} $::env(VIEW_SOURCE)]
if {$built} {
  set ::clock_tree_built 1
}
read_constraints
if {$built} {
  set_propagated_clock [all_clocks]
}

# Routed sources are extracted at the corner's rules, the others estimated.
# The extraction reaches the timer only through a SPEF file: read straight
# from the extractor, the wires of this single-corner session had no
# capacitance, and the views came out about 1 ns fast at ss_100C_1v60.
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES_$rules)
  write_spef $out_dir/timing_model_$corner.spef
  read_spef $out_dir/timing_model_$corner.spef
} else {
  set_parasitic_estimates [list $corner $rules]
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

set view $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view.tmp

# Before the clock tree is built, the writer measures the clock tree path on
# the unbuffered clock and gate nets (11 ns at ss), and the top then takes
# that much off every output arc. The path is set to zero, as for the ideal
# clocks with which both levels are timed until the tree exists.
if {[regexp {^[1-5]_} $::env(VIEW_SOURCE)]} {
  set input [open $view.tmp]
  set lines [split [read $input] "\n"]
  close $input
  set tree_path 0
  set edited {}
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
      set tree_path 1
    } elseif {[regexp {timing_type|pin\(} $line]} {
      set tree_path 0
    }
    if {$tree_path} {
      regsub {values\("[-0-9.]+"\)} $line {values("0.00000")} line
    }
    lappend edited $line
  }
  set output [open $view.tmp w]
  puts -nonewline $output [join $edited "\n"]
  close $output
}

file rename -force $view.tmp $view

report_checks -path_delay max -to [all_outputs] -digits 3

# A routed view without wires would be fast by the whole wire delay.
if {$routed} {
  set root_pin [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0]
  set root_output [get_pins -of_objects [get_cells -of_objects $root_pin] -filter "direction == output"]
  set tree_net [get_full_name [get_nets -of_objects $root_output]]
  sta::redirect_string_begin
  report_net -digits 4 $tree_net
  set net_report [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $net_report -> wire_cap]} {
    error "no wire capacitance in the report of $tree_net"
  }
  puts "wire capacitance of $tree_net: $wire_cap pF"
  if {$wire_cap <= 0.0} {
    error "the view's parasitics are not annotated: $tree_net has no wire capacitance"
  }
}
