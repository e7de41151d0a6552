# ==============================================================================
# result_budget_probe.tcl    Result budget trial on the routed top
# ==============================================================================

# A trial, not a stage: it writes no database. It asks whether the top alone
# can take the result budget of the partition SDC (80% outside, -min 0) by
# clocking the result capture branches later and repairing hold against a
# partition output that changes at the mean clock edge. The figures are
# measured as flat timing measures them, with the partition's registers at
# the clk pin's arrival plus the view's insertion delay.

source flow/common.tcl

open_checkpoint 6_final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final_$corner.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir build/budget
file mkdir $report_dir
set report [open $report_dir/probe.rpt w]

proc note {line} {
  puts $line
  puts $::report $line
}

# ------------------------------------------------------------------------------
# Budget
# ------------------------------------------------------------------------------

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
lassign [dict get $table func] period - - - result_share
set outside [expr {$result_share * $period}]
set target_margin 0.15
note [format "results: %.0f%% of %.3f ns outside, %.3f ns, aim %.3f ns" \
  [expr {100 * $result_share}] $period $outside [expr {$outside - $target_margin}]]

# Insertion delay midway between the views' clock tree paths
set insertion {}
foreach {corner view} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  foreach lib $::env(MACRO_LIBS) {
    if {[string match *pastor_corr_$view.lib $lib]} {
      set text [read [set file [open $lib]]]
      close $file
      if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> low]
          || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> high]} {
        error "$lib gives no clock tree path of clk"
      }
      dict set insertion $corner [expr {($low + $high) / 2.0}]
    }
  }
  if {![dict exists $insertion $corner]} {
    error "no $view view of pastor_corr in MACRO_LIBS"
  }
}

# ------------------------------------------------------------------------------
# Both sides at each result pin
# ------------------------------------------------------------------------------

proc clock_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\^$side clk \\^ \\(clock prop\\)" [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no $side arrival of clk at [get_full_name $pin] at $corner"
  }
  return $found
}

# Top side: period + registers' clock - required at the pin - setup
# uncertainty, at ss. Early: registers' clock + hold uncertainty - required at
# the pin, at each corner, where a negative value is what the top needs
# below the -min of 0. Arc: the pin's arrival after the clk pin.
set test_ports [get_ports {scan_en test_mode}]
proc pin_figures {} {
  set_case_analysis 0 $::test_ports
  set figures {}
  foreach instance [get_cells -filter "ref_name == pastor_corr" *] {
    set name [get_full_name $instance]
    set clock_pin [get_pins $name/clk]
    foreach pin [get_pins $name/res_*] {
      set row [dict create pin [get_full_name $pin]]
      set path [lindex [find_timing_paths -through $pin -path_delay max -corner slow \
        -group_path_count 1 -endpoint_path_count 1] 0]
      set slack [get_property $path slack]
      set arrival [get_property [lindex [get_property $path points] 0] arrival]
      set mean [expr {[clock_arrival $clock_pin slow max] + [dict get $::insertion slow]}]
      dict set row top [expr {$::period + $mean - ($arrival + $slack) - 0.40}]
      dict set row top_end [get_full_name [get_property $path endpoint]]
      foreach corner {slow fast} {
        set path [lindex [find_timing_paths -through $pin -path_delay min -corner $corner \
          -group_path_count 1 -endpoint_path_count 1] 0]
        set slack [get_property $path slack]
        set arrival [get_property [lindex [get_property $path points] 0] arrival]
        set clock [clock_arrival $clock_pin $corner min]
        dict set row early_$corner [expr {$clock + [dict get $::insertion $corner] + 0.05 - ($arrival - $slack)}]
        dict set row arc_$corner [expr {$arrival - $clock}]
      }
      lappend figures $row
    }
  }
  unset_case_analysis $::test_ports
  return $figures
}

proc summary {label figures} {
  set worst_top [lindex [lsort -real -decreasing -index 1 \
    [lmap row $figures {list [dict get $row pin] [dict get $row top] [dict get $row top_end]}]] 0]
  set line [format "%-20s top side %.3f ns (%s to %s)" $label [lindex $worst_top 1] [lindex $worst_top 0] [lindex $worst_top 2]]
  foreach corner {slow fast} {
    set early [tcl::mathfunc::min {*}[lmap row $figures {dict get $row early_$corner}]]
    set short [llength [lmap row $figures {expr {[dict get $row early_$corner] < 0 ? 1 : [continue]}}]]
    append line [format ", early %s %.3f ns (%d pins below 0)" $corner $early $short]
  }
  append line [format ", setup ss %.3f ns, hold ss %.3f ns, hold ff %.3f ns" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  note $line
}

set figures [pin_figures]
summary "routed top" $figures

# ------------------------------------------------------------------------------
# Later clock on the result branches
# ------------------------------------------------------------------------------

# Branch roots are the tree's clkbuf_clk_result* buffers. Each branch gets
# delay cells at its root's input, as the tree's own padding does, until its
# worst top side is under the aim.
proc branch_registers {root} {
  set found {}
  set todo [list [$::block findInst $root]]
  while {[llength $todo]} {
    set inst [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        set sink_inst [$sink getInst]
        if {[$sink isOutputSignal]} {
          continue
        } elseif {[regexp {^clkbuf_} [$sink_inst getName]]} {
          lappend todo $sink_inst
        } elseif {[[$sink getMTerm] getName] eq "CLK"} {
          lappend found [string map {\\ {}} [$sink_inst getName]]
        }
      }
    }
  }
  return $found
}

set branches {}
set branch_of {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_clk_(result(side)?[0-9])[0-9]+$} [$inst getName] -> branch]} {
    dict set branches $branch [$inst getName]
    foreach register [branch_registers [$inst getName]] {
      dict set branch_of $register $branch
    }
  }
}

set needs {}
foreach row $figures {
  regsub {/[A-Z_]+$} [dict get $row top_end] {} register
  if {![dict exists $branch_of $register]} {
    continue
  }
  set branch [dict get $branch_of $register]
  set need [expr {[dict get $row top] - ($outside - $target_margin)}]
  if {![dict exists $needs $branch] || $need > [dict get $needs $branch]} {
    dict set needs $branch $need
  }
}

set pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.90
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.48
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.33
  sky130_fd_sc_hd__clkbuf_4        0.20
}
set pads 0
dict for {branch need} $needs {
  set root [dict get $branches $branch]
  note [format "branch %-12s %3d registers, top side %.3f ns over the aim" \
    $branch [llength [branch_registers $root]] $need]
  while {$need > 0.05} {
    set cell [lindex $pad_cells end-1]
    set delay [lindex $pad_cells end]
    foreach {candidate candidate_delay} $pad_cells {
      if {$candidate_delay <= $need + 0.06} {
        set cell $candidate
        set delay $candidate_delay
        break
      }
    }
    lassign [[$block findInst $root] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $root/A] \
      -buffer_name clkbuf_clk_${branch}_budget$pads -net_name clk_${branch}_budget$pads \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu + 3.0}]]
    note "  $cell at the root's input"
    incr pads
    set need [expr {$need - $delay}]
  }
}

set figures [pin_figures]
summary "later branches" $figures

# ------------------------------------------------------------------------------
# Hold against the -min of 0
# ------------------------------------------------------------------------------

# The partitions' output arcs are derated early until every result pin
# changes no later than the registers' clock, less 0.1 ns, at both corners.
# The instance derate takes the place of the SDC's 0.95.
set factor ""
foreach row $figures {
  foreach corner {slow fast} {
    set value [expr {0.95 * ([dict get $insertion $corner] + 0.05 - 0.10) / [dict get $row arc_$corner]}]
    if {$factor eq "" || $value < $factor} {
      set factor $value
    }
  }
}
set partitions [get_cells -filter "ref_name == pastor_corr" *]
set_timing_derate -early -cell_delay $factor $partitions
note [format "early derate of the partitions' arcs %.3f: hold ss %.3f ns, hold ff %.3f ns, %d endpoints below 0" \
  $factor [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] [sta::endpoint_violation_count min]]

set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.0 -setup_margin 0.5
note "hold repair: [expr {[llength [$block getInsts]] - $cells}] cells added,\
  [sta::endpoint_violation_count min] endpoints below 0 under the derate"

set_timing_derate -early -cell_delay 0.95 $partitions
set figures [pin_figures]
summary "after hold repair" $figures
close $report
