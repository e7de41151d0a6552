# ==============================================================================
# place.tcl    Repair, detailed placement and placed timing
# ==============================================================================

source flow/common.tcl

open_checkpoint 5_1_global_place

set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock met3-$::env(MAX_LAYER)

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Every output port is driven by a buffer of its own, as sign-off requires of
# a port that switches.
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# At the top, every input port but the clocks also meets a buffer of its own
# first (sign-off's port_buffers), and each constant input pin gets a tie cell
# of its own beside it: one conb_1 drove the nine port 1 address pins of an
# SRAM across the SRAM row, at 6.6 ns of slew. The partition is left as it
# was signed off.
if {$design eq "pastor_trg"} {
  buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_4
  foreach tie_port {sky130_fd_sc_hd__conb_1/LO sky130_fd_sc_hd__conb_1/HI} {
    repair_tie_fanout -separation 2 -max_fanout 1 $tie_port
  }
}

# ------------------------------------------------------------------------------
# Buffers at macro outputs
# ------------------------------------------------------------------------------

# Every connected SRAM read data pin and every partition output drives one
# buffer placed just outside the macro edge at the pin. The routed wire behind
# it then never loads the macro: one SRAM pin drove 27.94 fF against its
# 27.56 fF limit, and the partition's result budget assumes the 10 fF of its
# sign-off load, where the top's result wires reached 180 fF.
proc buffer_macro_outputs {master_pattern pin_pattern prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {3 * $dbu}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"
          || ![string match $pin_pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list \
        [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $gap}]] \
        [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $gap}]] \
        [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $gap}] $y] \
        [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $gap}] $y]]
      set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
        -buffer_name ${prefix}_$count \
        -location [list [expr {double([lindex $nearest 0]) / $dbu}] \
                        [expr {double([lindex $nearest 1]) / $dbu}]]
      incr count
    }
  }
  return $count
}

if {$design eq "pastor_trg"} {
  set sram_buffers [buffer_macro_outputs sky130_sram_* dout* sram_out_buf]
  set corr_buffers [buffer_macro_outputs pastor_corr * corr_out_buf]
  puts "buffers at SRAM read data pins: $sram_buffers, at partition outputs: $corr_buffers"
  if {$sram_buffers != 192} {
    error "expected 192 SRAM read data pins, found $sram_buffers"
  }
}

# ------------------------------------------------------------------------------
# Repair of slews and long wires
# ------------------------------------------------------------------------------

# At the top, the load bus, window and result nets cross up to a millimetre of
# the spine and the SRAM band, and get a repeater every 600 um. At 300 um the
# 2,000 further repeaters gathered in the full rows under the partitions'
# pins (up to 14 in a 20 um bin), and the detailed route took over four
# hours there (runs trg_route_6 and trg_route_7). The slews of the detours
# round the spine are repaired on the global route instead
# (global_route_slew.tcl in the level's folder).
estimate_parasitics -placement
if {$design eq "pastor_trg"} {
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 600
} else {
  repair_design -slew_margin 10 -cap_margin 10
}
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# conb_1 beside some cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

check_supplies
check_constraints 5_place

# ------------------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set report $out_dir/5_place
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

set setup_wns [sta::worst_slack -corner slow -max]
set setup_tns [sta::total_negative_slack -corner slow -max]
set hold_wns  [sta::worst_slack -corner fast -min]

# ------------------------------------------------------------------------------
# Area and utilization
# ------------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set areas [dict create cells 0.0 taps 0.0 macros 0.0 flops 0.0 repair 0.0]
set counts [dict create cells 0 taps 0 macros 0 flops 0 repair 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match *tapvpwrvgnd* $name]} {
    set kind taps
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
  if {[regexp {^sky130_fd_sc_hd__se?df} $name]} {
    dict set areas flops [expr {[dict get $areas flops] + $area}]
    dict incr counts flops
  }
  if {[regexp {^(place|rebuffer|split|input|output|max_cap|max_length|wire|load_slew|fanout)[0-9]+$} [$inst getName]]} {
    dict set areas repair [expr {[dict get $areas repair] + $area}]
    dict incr counts repair
  }
}
set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps]) / ($core_area - [dict get $areas macros])}]

set summary [open $report.summary w]
foreach {name value} [list \
  setup_wns_ns      [format %.3f $setup_wns] \
  setup_tns_ns      [format %.3f $setup_tns] \
  hold_wns_ns       [format %.3f $hold_wns] \
  cells             [dict get $counts cells] \
  cell_area_um2     [format %.0f [dict get $areas cells]] \
  scan_flops        [dict get $counts flops] \
  scan_flop_area    [format %.0f [dict get $areas flops]] \
  repair_buffers    [dict get $counts repair] \
  repair_area_um2   [format %.0f [dict get $areas repair]] \
  taps              [dict get $counts taps] \
  tap_area_um2      [format %.0f [dict get $areas taps]] \
  core_area_um2     [format %.0f $core_area] \
  utilization_pct   [format %.2f $utilization]] {
  puts $summary [format "%-18s %s" $name $value]
}
close $summary
puts [exec cat $report.summary]

report_tns
report_wns
report_design_area

save_checkpoint 5_place
