# ==============================================================================
# flat_timing.tcl    Flat timing of the top and its four partitions
# ==============================================================================

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set clocks     $::env(FLAT_CLOCKS)
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir

set partitions {u_corr0 u_corr1 u_corr2 u_corr3}
set sram_cell  sky130_sram_2kbyte_1rw1r_32x512_8
set failures   {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if {$mode ni {func shift}} {
  error "FLAT_MODE is $mode, not func or shift"
}
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
  error "FLAT_CORNER is $corner, not ss_100C_1v60 or ff_n40C_1v95"
}
if {$clocks ni {propagated ideal}} {
  error "FLAT_CLOCKS is $clocks, not propagated or ideal"
}

# FLAT_BUDGET_SDC stands in for the partition's level SDC, and FLAT_LEVEL_SDC
# for the top's, when a check is tried on a broken copy.
set budget_sdc constraints/pastor_corr.sdc
if {[info exists ::env(FLAT_BUDGET_SDC)]} {
  set budget_sdc $::env(FLAT_BUDGET_SDC)
}
set level_sdc constraints/pastor_trg.sdc
if {[info exists ::env(FLAT_LEVEL_SDC)]} {
  set level_sdc $::env(FLAT_LEVEL_SDC)
}

set inputs [dict create \
  cell_liberty $::env(KIT_LIB)/sky130_fd_sc_hd__$corner.lib \
  sram_liberty $::env(SRAM_LIB) \
  top_netlist  $::env(FLAT_TOP_NETLIST) \
  corr_netlist $::env(FLAT_CORR_NETLIST) \
  top_spef     $::env(FLAT_TOP_SPEF) \
  corr_spef    $::env(FLAT_CORR_SPEF) \
  mode_sdc     constraints/pastor_trg_$mode.sdc \
  level_sdc    $level_sdc \
  budget_sdc   $budget_sdc]
set absent {}
dict for {name file} $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend absent "$name ($file)"
  }
}
if {[llength $absent] > 0} {
  error "inputs missing or empty: [join $absent {, }]"
}

# A swapped pair of SPEF files would annotate almost nothing, so each must
# name its own level.
foreach {name design} {top_spef pastor_trg corr_spef pastor_corr} {
  set file [dict get $inputs $name]
  if {![regexp {^\*DESIGN\s+"([^"]*)"} [exec grep -m1 {^\*DESIGN} $file] -> found]
      || $found ne $design} {
    error "$file is not the parasitics of $design"
  }
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The partition's Liberty view is not read, so that every pastor_corr
# instance links to the partition netlist. The SRAM has a typical view only,
# which the SDC derates at both corners.
read_liberty [dict get $inputs cell_liberty]
read_liberty [dict get $inputs sram_liberty]
read_verilog [dict get $inputs corr_netlist]
read_verilog [dict get $inputs top_netlist]
link_design pastor_trg

# Partition instances
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "pastor_corr"
      || [llength [get_cells -quiet $instance/*]] == 0} {
    error "$instance is not linked to the pastor_corr netlist"
  }
}

# Taps and fill have no Liberty cell and no pins. Any other cell without one
# would drop its arcs from the run.
set boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"
      && [llength [get_pins -quiet -of_objects $instance]] > 0} {
    lappend boxes [get_full_name $instance]
  }
}
if {[llength $boxes] > 0} {
  error "[llength $boxes] instances with pins have no Liberty cell: [lrange $boxes 0 9]"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The top goes first, so that each partition port net is joined to the top
# net already read. Reading the top later would clear the partition's part.
# Each file is read once only, because a second read with -path adds its
# devices to those already there. The SDC sets every load before it asks for
# an arrival, so a read ahead of it is enough.
set files [list {} [dict get $inputs top_spef]]
foreach instance $partitions {
  lappend files $instance [dict get $inputs corr_spef]
}
foreach {instance file} $files {
  # A flat layout whose names hold a slash is written with another divider.
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  if {$instance eq ""} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
  sta::set_path_divider /
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# clock_tree_built makes at_mean_arrival give each port budget a reference
# register on the built tree, as in the sign-off runs.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
source [dict get $inputs mode_sdc]
source [dict get $inputs level_sdc]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Periods of the mode
set periods [dict get {func {clk 13.333 hclk 20.0} shift {clk 40.0 hclk 40.0}} $mode]
dict for {clock period} $periods {
  set found [get_property [get_clocks $clock] period]
  if {abs($found - $period) > 0.0005} {
    error "$clock has a period of $found ns in $mode, not $period ns"
  }
}

# ------------------------------------------------------------------------------
# Parasitic annotation
# ------------------------------------------------------------------------------

# Annotation report
set annotation_file $report_dir/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set annotation [split [exec cat $annotation_file] "\n"]
if {[llength [lsearch -all -regexp $annotation {^Found \d+ }]] != 2} {
  fail "$annotation_file: no unannotated and partial driver counts"
}

# Driver classes
proc find_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::find_pin $name]
  }
  return $pin
}

proc has_load {pin} {
  set loaded 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      set loaded 1
      break
    }
  }
  $others finish
  return $loaded
}

# Unannotated drivers without loads carry no delay. Constant drivers (ties
# and case analysis) are not timed, and neither are clock nets while clocks
# are ideal. Each of these is counted, and any other driver fails the run.
set counts [dict create unloaded 0 constant 0 ideal_clock 0 missing 0 partial 0]
set missing {}
set section ""
foreach line $annotation {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [find_driver $name]
  if {$pin eq ""} {
    fail "$annotation_file: driver $name not found in the netlist"
    continue
  }
  if {![has_load $pin]} {
    dict incr counts unloaded
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict incr counts constant
  } elseif {$clocks eq "ideal" && [sta::is_clock $pin]} {
    dict incr counts ideal_clock
  } elseif {$section eq "partial"} {
    dict incr counts partial
    lappend missing "$name (partial)"
  } else {
    dict incr counts missing
    lappend missing $name
  }
}

# Coverage over loaded drivers
set drivers 0
set driver_pins [concat [get_pins -hierarchical -quiet -filter "direction == output" *] \
  [lmap port [all_inputs] { sta::find_pin [get_full_name $port] }]]
foreach pin $driver_pins {
  if {![$pin is_hierarchical] && [has_load $pin]} {
    incr drivers
  }
}
set unannotated [expr {[dict get $counts missing] + [dict get $counts partial] \
  + [dict get $counts constant] + [dict get $counts ideal_clock]}]
set coverage [expr {$drivers > 0 ? 100.0 * ($drivers - $unannotated) / $drivers : 0.0}]
if {[llength $missing] > 0} {
  fail "[llength $missing] loaded drivers without full parasitics: [lrange $missing 0 9]"
}
if {$drivers == 0} {
  fail "no loaded driver found"
}

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

# Recovery and gating checks count with setup, removal with hold. Any
# negative slack fails the session.
set figures {}
foreach {side check} {max setup min hold} {
  set file $report_dir/$check.rpt
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file
  if {[catch {exec grep -c {slack (} $file} paths] || $paths == 0} {
    fail "$file holds no path"
  }
  set worst      [sta::worst_slack -$side]
  set total      [sta::total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  if {abs($worst) > 1e6} {
    fail "no $check check is timed"
  }

  # The next search frees the path, so its endpoint is named at once
  if {$worst < 0} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    fail [format "%s WNS %.3f ns, TNS %.3f ns over %d endpoints, worst at %s" \
      $check $worst $total $violations $endpoint]
  }
  lappend figures \
    ${check}_wns_ns        [format %.3f $worst] \
    ${check}_tns_ns        [format %.3f $total] \
    ${check}_violations    $violations
}

# Scan data pins are left unconstrained by the case analysis of scan_en, so
# only unclocked registers and loops are checked here.
set check_file $report_dir/check_setup.rpt
check_setup -verbose -no_clock -loops -generated_clocks > $check_file
if {[string trim [exec cat $check_file]] ne ""} {
  fail "$check_file lists unclocked registers, loops or generated clock faults"
}

# ------------------------------------------------------------------------------
# Clock insertion delay
# ------------------------------------------------------------------------------

# Arrival of the active edge at each register clock pin, midway between
# early and late. With ideal clocks nothing is measured, because every path at
# a clk pin carries the clk to hclk bound, whose arrival then holds the delay
# of the clock nets without parasitics.
proc pin_arrival {pin edge} {
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] \
        - [[sta::find_clock $clock] time $source]}]]
      dict lappend arrivals $clock $time
    }
    $paths finish
  }
  return [dict map {clock times} $arrivals {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
  }]
}

# Groups by level
set groups [concat top sram $partitions]
set latencies {}
if {$clocks eq "propagated"} {
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set group top
    if {[regexp {^(u_corr[0-3])/} $name -> instance]} {
      set group $instance
    } elseif {[get_property [$pin instance] ref_name] eq $sram_cell} {
      set group sram
    }
    set edge [expr {[string match *_N [get_property $pin lib_pin_name]] ? "fall" : "rise"}]
    dict for {clock time} [pin_arrival $pin $edge] {
      dict lappend latencies "$clock $group" $time
      dict lappend latencies "$clock all" $time
    }
  }
}

# Insertion table
set clock_file [open $report_dir/clocks.rpt w]
puts $clock_file [format "%-6s %-8s %6s %9s %9s %9s %9s" \
  Clock Group Pins "Min ns" "Mean ns" "Max ns" "Skew ns"]
set insertion {}
foreach clock {clk hclk} {
  foreach group [concat $groups all] {
    if {![dict exists $latencies "$clock $group"]} {
      continue
    }
    set times [dict get $latencies "$clock $group"]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set row [list $clock $group [llength $times] [format %.3f $low] [format %.3f $mean] \
      [format %.3f $high] [format %.3f [expr {$high - $low}]]]
    lappend insertion $row
    puts $clock_file [format "%-6s %-8s %6s %9s %9s %9s %9s" {*}$row]
  }
}
if {$clocks eq "ideal"} {
  puts $clock_file "Clocks are ideal, so no insertion delay is measured."
}
close $clock_file

# Every level has registers on clk, and the fabric strip on hclk.
if {$clocks eq "propagated"} {
  foreach {clock group} [concat [join [lmap group $groups { list clk $group }]] hclk top] {
    if {![dict exists $latencies "$clock $group"]} {
      fail "no register clock pin of $group on $clock"
    }
  }
}

# ------------------------------------------------------------------------------
# Partition port budgets
# ------------------------------------------------------------------------------

# Shares of the mode, taken from the budget table of the partition SDC
set command ""
foreach line [split [exec cat $budget_sdc] "\n"] {
  if {$command eq "" && ![string match "set budgets *" $line]} {
    continue
  }
  append command $line "\n"
  if {[info complete $command]} {
    break
  }
}
set reader [interp create -safe]
if {$command eq "" || [catch {$reader eval $command} budget_table]
    || ![dict exists $budget_table $mode] || [llength [dict get $budget_table $mode]] != 6} {
  error "$budget_sdc holds no budget table with six columns for $mode"
}
interp delete $reader
set shares {}
foreach name {period window load reset results scan} value [dict get $budget_table $mode] {
  dict set shares $name $value
}
set clk_period [dict get $periods clk]
if {abs([dict get $shares period] - $clk_period) > 0.0005} {
  fail "$budget_sdc gives $mode a period of [dict get $shares period] ns, not $clk_period ns"
}

# Port groups
#                  direction  ports      share
set port_groups {
  window          {input      win_*      window}
  load            {input      ld_*       load}
  reset           {input      rst_n      reset}
  results         {output     res_*      results}
  scan_in         {input      scan_in*   scan}
  scan_out        {output     scan_out*  scan}
}

# Both SDC files set these uncertainties on clk. Each side of a budget is
# given with the setup uncertainty inside the partition.
set setup_uncertainty 0.40
set hold_uncertainty  0.05

# Worst late and early times at a pin over both edges, in ns, or {} untimed
proc pin_times {pin side} {
  set arrivals {}
  set requireds {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack   [get_property $pin slack_${side}_$edge]
    if {![string is double -strict $arrival] || ![string is double -strict $slack]
        || abs($arrival) > 1e6 || abs($slack) > 1e6} {
      continue
    }
    lappend arrivals $arrival
    lappend requireds [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  }
  if {$arrivals eq ""} {
    return {}
  }
  set pick [expr {$side eq "max" ? "max" : "min"}]
  set other [expr {$side eq "max" ? "min" : "max"}]
  return [list [tcl::mathfunc::$pick {*}$arrivals] [tcl::mathfunc::$other {*}$requireds]]
}

# The cells of the partition on the other side of a partition pin
proc inner_pins {boundary instance direction} {
  set found {}
  set pins [$boundary connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [string match $instance/* [get_full_name $pin]]
        && ($direction eq "input" ? [$pin is_load] : [$pin is_driver])} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# Top side in place, measured from the first cell pin inside the partition.
# For an input it is the late arrival after the instance's mean clock, and for
# an output the time that the top needs from the pin to its capture register.
# In place also gives the partition side with the top's load on its port
# buffers, and early the room that the top leaves for the budgets' -min of 0.
set in_place {}
foreach instance $partitions {
  set mean 0.0
  if {[dict exists $latencies "clk $instance"]} {
    set times [dict get $latencies "clk $instance"]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  dict for {group row} $port_groups {
    lassign $row direction pattern
    set top {}
    set inside {}
    set total {}
    set early {}
    foreach boundary [get_pins -quiet $instance/$pattern] {
      foreach pin [inner_pins $boundary $instance $direction] {
        set late [pin_times $pin max]
        if {$late ne ""} {
          lassign $late arrival required
          if {$direction eq "input"} {
            set top_side    [expr {$arrival - $mean}]
            set inside_side [expr {$clk_period + $mean - $required}]
          } else {
            set top_side    [expr {$clk_period + $mean - $required - $setup_uncertainty}]
            set inside_side [expr {$arrival - $mean + $setup_uncertainty}]
          }
          lappend top    [list $top_side [get_full_name $boundary]]
          lappend inside $inside_side
          lappend total  [expr {$top_side + $inside_side}]
        }
        set hold [pin_times $pin min]
        if {$hold ne ""} {
          lassign $hold arrival required
          if {$direction eq "input"} {
            lappend early [list [expr {$arrival - $mean}] [get_full_name $boundary]]
          } else {
            lappend early [list [expr {$mean + $hold_uncertainty - $required}] [get_full_name $boundary]]
          }
        }
      }
    }
    if {$top eq ""} {
      continue
    }
    set worst [lindex [lsort -real -decreasing -index 0 $top] 0]
    dict set in_place $instance $group [dict create \
      top [lindex $worst 0] port [lindex $worst 1] inside [tcl::mathfunc::max {*}$inside] \
      total [tcl::mathfunc::max {*}$total] \
      early [lindex [lsort -real -index 0 $early] 0]]
  }
}

# Partition side alone, from the partition netlist and parasitics under its
# own SDC, as its sign-off times it. The flat design is given up here, so
# everything above must be measured first.
read_verilog [dict get $inputs corr_netlist]
link_design pastor_corr
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} [dict get $inputs corr_spef]] 1]
read_spef [dict get $inputs corr_spef]
sta::set_path_divider /
source constraints/pastor_corr_$mode.sdc
source $budget_sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set alone {}
dict for {group row} $port_groups {
  lassign $row direction pattern share
  set outside [expr {[dict get $shares $share] * $clk_period}]
  foreach port [get_ports $pattern] {
    set slack [get_property $port slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set side [expr {$clk_period - $outside - $slack}]
    if {![dict exists $alone $group] || $side > [lindex [dict get $alone $group] 0]} {
      dict set alone $group [list $side [get_full_name $port]]
    }
  }
}

# Budget table
set budget_file [open $report_dir/budgets.rpt w]
set row_format "%-8s %-9s %6s %8s %8s %8s %8s %8s %8s %8s %8s %8s  %s"
puts $budget_file [format $row_format Instance Group Share Outside Top Margin \
  Inside Alone Margin "In place" Total Early "Worst top port"]
set budget_rows 0
set budget_breaks 0
set budget_margin ""
foreach instance $partitions {
  dict for {group row} $port_groups {
    lassign $row direction pattern share
    if {![dict exists $in_place $instance $group]} {
      continue
    }
    if {![dict exists $alone $group]} {
      fail "$instance $group: timed in place but not in the partition alone"
      continue
    }
    set figures_in_place [dict get $in_place $instance $group]
    set share_value [dict get $shares $share]
    set outside [expr {$share_value * $clk_period}]
    set inside  [expr {$clk_period - $outside}]
    set top     [dict get $figures_in_place top]
    set partition [lindex [dict get $alone $group] 0]
    lassign [dict get $figures_in_place early] early early_port
    set top_margin    [expr {$outside - $top}]
    set inside_margin [expr {$inside - $partition}]
    puts $budget_file [format $row_format $instance $group [format %.0f%% [expr {100 * $share_value}]] \
      [format %.3f $outside] [format %.3f $top] [format %.3f $top_margin] \
      [format %.3f $inside] [format %.3f $partition] [format %.3f $inside_margin] \
      [format %.3f [dict get $figures_in_place inside]] [format %.3f [dict get $figures_in_place total]] \
      [expr {$early eq "" ? "-" : [format %.3f $early]}] [dict get $figures_in_place port]]
    incr budget_rows
    foreach margin [list $top_margin $inside_margin] {
      if {$budget_margin eq "" || $margin < $budget_margin} {
        set budget_margin $margin
      }
    }
    if {$top_margin < 0} {
      incr budget_breaks
      fail [format "%s %s: top side %.3f ns over its outside budget of %.3f ns (%s)" \
        $instance $group $top $outside [dict get $figures_in_place port]]
    }
    if {$inside_margin < 0} {
      incr budget_breaks
      fail [format "%s %s: partition side %.3f ns over its inside budget of %.3f ns (%s)" \
        $instance $group $partition $inside [lindex [dict get $alone $group] 1]]
    }
    if {$early ne "" && $early < 0} {
      incr budget_breaks
      fail [format "%s %s: the top needs %.3f ns below the -min of 0 ns (%s)" \
        $instance $group [expr {-$early}] $early_port]
    }
  }
}
close $budget_file
if {$budget_rows == 0} {
  fail "no partition port group is timed"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set figure_file [open $report_dir/figures.txt w]
puts $figure_file [format "%-22s %s" mode $mode]
puts $figure_file [format "%-22s %s" corner $corner]
puts $figure_file [format "%-22s %s" clocks $clocks]
dict for {name file} $inputs {
  puts $figure_file [format "%-22s %s" input_$name $file]
}
foreach {name value} $figures {
  puts $figure_file [format "%-22s %s" $name $value]
}
puts $figure_file [format "%-22s %s" drivers_loaded $drivers]
dict for {name value} $counts {
  puts $figure_file [format "%-22s %s" drivers_$name $value]
}
puts $figure_file [format "%-22s %.3f" annotation_pct $coverage]
foreach row $insertion {
  puts $figure_file [format "%-22s %s" insertion [join $row " "]]
}
puts $figure_file [format "%-22s %d" budget_rows $budget_rows]
puts $figure_file [format "%-22s %d" budget_breaks $budget_breaks]
if {$budget_margin ne ""} {
  puts $figure_file [format "%-22s %.3f" budget_margin_ns $budget_margin]
}
puts $figure_file [format "%-22s %d" failures [llength $failures]]
close $figure_file

puts [exec cat $report_dir/figures.txt]
if {[llength $failures] > 0} {
  exit 1
}
