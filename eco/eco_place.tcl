# ==============================================================================
# eco_place.tcl    Row placement of new and resized ECO cells
# ==============================================================================

# The frozen rows hold their free sites in gaps of a few sites each, so a
# new flip-flop or an upsized cell rarely fits where it is wanted. With the
# frozen cells locked, detailed_placement then carried such cells up to
# 262 um away. eco_place puts every cell into the row site nearest its target
# and shifts the few frozen neighbours in its way along the row instead. A
# shifted neighbour costs as much as eco_shift_cost_um of displacement, so a
# free gap nearby is still taken first.

set eco_shift_cost_um 10.0
set eco_rows_around   4
set eco_window_um     40.0
set eco_shift_net_um  200.0
set eco_keep_clocked  0
set eco_shift_cells   1

proc eco_padding {inst} {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    return 460
  }
  return 0
}

# A shifted cell loses the wires of all its nets, and near the load bus
# corner the incremental route took such nets to several times their length
# (a port net from 100 um to 885 um). Cells on a port net, which repair
# cannot buffer, or on a net longer than eco_shift_net_um stay where they
# are. With eco_keep_clocked set, so do registers, clock gates and clock
# buffers, whose clock nets no later pass would repair. With eco_shift_cells
# cleared, no cell moves and the movers take free sites only.
proc eco_pushable {inst} {
  if {!$::eco_shift_cells || [$inst getPlacementStatus] ni {PLACED LOCKED}
      || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {$::eco_keep_clocked && ([$iterm getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK")} {
      return 0
    }
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $::eco_shift_net_um * 1000} {
      return 0
    }
  }
  return 1
}

# Each row entry is {left right inst pushable padding}, with the padding
# inside left and right, sorted by left edge.
proc eco_build_rows {block movers} {
  set ::eco_row_orient [dict create]
  set ::eco_row_span   [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set ::eco_row_orient [$box yMin] [$row getOrient]
    dict set ::eco_row_span   [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set ::eco_row_base [tcl::mathfunc::min {*}[dict keys $::eco_row_span]]
  set ::eco_site [[[lindex [$block getRows] 0] getSite] getWidth]
  set ::eco_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set skip [dict create]
  foreach inst $movers {
    dict set skip $inst 1
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $skip $inst] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set pad [eco_padding $inst]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] \
      $inst [eco_pushable $inst] $pad]
  }
  set ::eco_rows [dict create]
  dict for {y entries} $rows {
    dict set ::eco_rows $y [lsort -integer -index 0 $entries]
  }
}

# Shifts that clear a row from edge onwards. The entries are given in the
# direction of the push as {left right index pushable frozen}, and a cell
# that would overlap a fixed one (a tap) goes just past it. Returns the cost
# and then {index shift} pairs, or an empty list where the mover itself
# meets a fixed cell or the row ends.
proc eco_push {entries edge limit} {
  set mover_end $edge
  set placed {}
  foreach entry $entries {
    lassign $entry left right index pushable frozen
    if {$left >= $edge} {
      break
    }
    if {$pushable} {
      lappend placed [list $index $edge [expr {$right - $left}] $left $frozen]
      set edge [expr {$edge + $right - $left}]
      continue
    }
    if {$mover_end > $left} {
      return {}
    }
    set jumped {}
    while {[llength $placed] > 0} {
      lassign [lindex $placed end] other_index new_left width
      if {$new_left + $width <= $left} {
        break
      }
      set jumped [linsert $jumped 0 [lindex $placed end]]
      set placed [lrange $placed 0 end-1]
    }
    set edge $right
    foreach item $jumped {
      lassign $item other_index new_left width old_left other_frozen
      lappend placed [list $other_index $edge $width $old_left $other_frozen]
      set edge [expr {$edge + $width}]
    }
  }
  if {$edge > $limit} {
    return {}
  }
  set cost 0
  set shifts {}
  foreach item $placed {
    lassign $item index new_left width old_left frozen
    set cost [expr {$cost + $new_left - $old_left + ($frozen ? $::eco_shift_cost_um * 1000 : 0)}]
    lappend shifts $index [expr {$new_left - $old_left}]
  }
  return [list $cost {*}$shifts]
}

# Cost and shifts of putting a cell of padded width $width at $x in row $y,
# or an empty list. The cell's own entry is absent from the row.
proc eco_try {y x width target_x target_y frozen} {
  lassign [dict get $::eco_row_span $y] row_left row_right
  if {$x < $row_left || $x + $width > $row_right} {
    return {}
  }
  set entries [expr {[dict exists $::eco_rows $y] ? [dict get $::eco_rows $y] : {}}]
  set middle [expr {$x + $width / 2.0}]
  set split 0
  foreach entry $entries {
    if {([lindex $entry 0] + [lindex $entry 1]) / 2.0 >= $middle} {
      break
    }
    incr split
  }

  # Right of the cell as it is, left of it mirrored
  set ahead {}
  for {set i $split} {$i < [llength $entries]} {incr i} {
    lassign [lindex $entries $i] left right inst pushable
    lappend ahead [list $left $right $i $pushable [dict exists $frozen $inst]]
  }
  set behind {}
  for {set i [expr {$split - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $entries $i] left right inst pushable
    lappend behind [list [expr {-$right}] [expr {-$left}] $i $pushable [dict exists $frozen $inst]]
  }
  set right_side [eco_push $ahead [expr {$x + $width}] $row_right]
  set left_side  [eco_push $behind [expr {-$x}] [expr {-$row_left}]]
  if {[llength $right_side] == 0 || [llength $left_side] == 0} {
    return {}
  }
  set shifts [lrange $right_side 1 end]
  foreach {index shift} [lrange $left_side 1 end] {
    lappend shifts $index [expr {-$shift}]
  }
  set cost [expr {abs($x - $target_x) + abs($y - $target_y) + [lindex $right_side 0] + [lindex $left_side 0]}]
  return [list $cost $split $shifts]
}

# Candidate left edges in a row: the target, and every place where the cell
# abuts a neighbour within the window, on the site grid.
proc eco_candidates {y target_x width window} {
  lassign [dict get $::eco_row_span $y] row_left row_right
  set snap [expr {$row_left + round(double($target_x - $row_left) / $::eco_site) * $::eco_site}]
  set points [list $snap]
  if {[dict exists $::eco_rows $y]} {
    foreach entry [dict get $::eco_rows $y] {
      lassign $entry left right
      if {$right < $target_x - $window || $left > $target_x + $window} {
        continue
      }
      lappend points $right [expr {$left - $width}]
    }
  }
  return [lsort -integer -unique $points]
}

# Places each mover near its target {x y} (lower left, database units).
# frozen holds the cells whose shift counts as a change of the frozen
# layout. Returns the number of them shifted, the largest displacement of a
# mover in um and that mover's name.
proc eco_place {block targets frozen} {
  set movers {}
  foreach {inst point} $targets {
    lappend movers $inst
  }
  eco_build_rows $block $movers
  set shifted [dict create]
  set worst 0
  set worst_name ""

  # Wide cells first, since they need the longest gaps
  set order {}
  foreach {inst point} $targets {
    lappend order [list $inst $point [[$inst getMaster] getWidth]]
  }
  set order [lsort -integer -decreasing -index 2 $order]

  foreach item $order {
    lassign $item inst point
    lassign $point target_x target_y
    set pad [eco_padding $inst]
    set width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
    set target_x [expr {$target_x - $pad}]
    set best {}
    set rows_around $::eco_rows_around
    set window [expr {int($::eco_window_um * 1000)}]
    while {[llength $best] == 0} {
      set row_index [expr {round(double($target_y - $::eco_row_base) / $::eco_row_height)}]
      for {set offset -$rows_around} {$offset <= $rows_around} {incr offset} {
        set y [expr {$::eco_row_base + ($row_index + $offset) * $::eco_row_height}]
        if {![dict exists $::eco_row_span $y]} {
          continue
        }
        foreach x [eco_candidates $y $target_x $width $window] {
          set result [eco_try $y $x $width $target_x $target_y $frozen]
          if {[llength $result] > 0 && ([llength $best] == 0 || [lindex $result 0] < [lindex $best 0])} {
            set best [list {*}$result $y $x]
          }
        }
      }
      if {[llength $best] == 0} {
        if {$rows_around > 100} {
          error "no row place found for [$inst getName]"
        }
        set rows_around [expr {$rows_around * 2}]
        set window [expr {$window * 2}]
      }
    }

    lassign $best cost split shifts y x
    set entries [expr {[dict exists $::eco_rows $y] ? [dict get $::eco_rows $y] : {}}]
    foreach {index shift} $shifts {
      lassign [lindex $entries $index] left right other pushable other_pad
      set left  [expr {$left + $shift}]
      set right [expr {$right + $shift}]
      lset entries $index [list $left $right $other $pushable $other_pad]
      set status [$other getPlacementStatus]
      $other setPlacementStatus PLACED
      $other setLocation [expr {$left + $other_pad}] $y
      $other setPlacementStatus $status
      if {[dict exists $frozen $other]} {
        dict set shifted $other 1
      }
    }
    set distance [expr {(abs($x - $target_x) + abs($y - $target_y)) / 1000.0}]
    if {$distance > $worst} {
      set worst $distance
      set worst_name [$inst getName]
    }
    $inst setOrient [dict get $::eco_row_orient $y]
    $inst setLocation [expr {$x + $pad}] $y
    $inst setPlacementStatus PLACED
    lappend entries [list $x [expr {$x + $width}] $inst 1 $pad]
    dict set ::eco_rows $y [lsort -integer -index 0 $entries]
  }
  return [list [dict size $shifted] $worst $worst_name]
}
