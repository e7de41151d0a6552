# ==============================================================================
# functional_eco.tcl    Functional patch of a routed partition database
# ==============================================================================

source flow/common.tcl
source eco/eco_place.tcl

# The patch needs no timing. Constraints are read in the repair sessions,
# since the SDC takes a register near the mean clock arrival as the port
# reference, and the patch may remove that register.
set base_dir $::env(ECO_BASE)
read_db $base_dir/6_final.odb

set min_layer $::env(MIN_LAYER)
set max_layer $::env(MAX_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer

set db    [ord::get_db]
set block [ord::get_db_block]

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

proc is_filler {inst} {
  return [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]
}

set cell_state [dict create]
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set cell_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Every frozen cell, fillers too, for the finish script's counts and fill
set file [open $out_dir/eco_base_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
close $file

set net_state [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_state [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Patch references
# ------------------------------------------------------------------------------

source $::env(ECO_PATCH)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names $name, which the database does not hold"
  }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco_[$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend ::eco_nets $net
  } elseif {[lsearch -exact $::eco_nets $net] < 0} {
    error "net $name of the patch already exists in the database"
  }
  return $net
}

# An input port is taken after its input buffer when it has one, so that new
# loads do not hang on the port's own net.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the patch names port $name, which the database does not have"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

set ties [dict create]
proc tie_net {value} {
  if {![dict exists $::ties $value]} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] eco_tie_$value]
    lappend ::eco_insts $inst
    dict set ::eco_names [$inst getName] 1
    set net [new_net eco_tie_$value]
    [$inst findITerm [expr {$value ? "HI" : "LO"}]] connect $net
    dict set ::ties $value $net
  }
  return [dict get $::ties $value]
}

proc resolve {reference} {
  set rest [lassign $reference kind]
  switch $kind {
    net {
      return [new_net [lindex $rest 0]]
    }
    register {
      lassign $rest name pin
      return [output_net [find_inst $name] $pin]
    }
    gate {
      lassign $rest name pin cell_family
      set inst [find_inst $name]
      if {![string match ${cell_family}_* [[$inst getMaster] getName]]} {
        error "$name is [[$inst getMaster] getName] in the database, not $cell_family"
      }
      return [output_net $inst $pin]
    }
    port {
      return [port_net [lindex $rest 0]]
    }
    tie {
      return [tie_net [lindex $rest 0]]
    }
  }
  error "unknown patch reference $reference"
}

proc connect_pins {inst connections} {
  foreach {pin reference} $connections {
    set net [resolve $reference]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[[$inst getMaster] getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set eco_nets  {}
set eco_insts {}
set eco_names [dict create]
set sweep     {}

# ------------------------------------------------------------------------------
# Removed registers
# ------------------------------------------------------------------------------

# A scan load on a removed register's output, directly or through the hold
# buffers of the chain, is moved to the register's own scan input.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {__(buf|dlygate\w*|clkdlybuf\w*)_[0-9]+$} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach load [$net getITerms] {
    if {$load ne [$inst findITerm X] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

foreach row $eco_removed {
  set inst [find_inst [lindex $row 0]]
  set scan_in [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst && [scan_only $iterm]} {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $scan_in
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] eq "SIGNAL"} {
      lappend sweep [driver_inst $net]
    }
  }
  odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------------------
# Changed registers and ports
# ------------------------------------------------------------------------------

foreach row $eco_rewired {
  lassign $row name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  lappend sweep [driver_inst [$iterm getNet]]
  $iterm disconnect
  $iterm connect [resolve $reference]
}

foreach row $eco_outputs {
  lassign $row port reference
  set net [[$block findBTerm $port] getNet]
  set driver [driver_inst $net]
  if {$driver ne "NULL" && [regexp {__buf_[0-9]+$} [[$driver getMaster] getName]]} {
    set iterm [$driver findITerm A]
  } else {
    set iterm [$block findBTerm $port]
  }
  lappend sweep [driver_inst [$iterm getNet]]
  $iterm disconnect
  $iterm connect [resolve $reference]
}

# ------------------------------------------------------------------------------
# New gates and registers
# ------------------------------------------------------------------------------

foreach row $eco_gates {
  lassign $row name cell connections
  set master [$db findMaster $cell]
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name of the patch already exists in the database"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend eco_insts $inst
  dict set eco_names $name 1
  connect_pins $inst $connections
}

set eco_registers_created {}
foreach row $eco_registers {
  lassign $row name cell clock connections
  if {[$block findInst $name] ne "NULL"} {
    error "register $name of the patch already exists in the database"
  }
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  lappend eco_insts $inst
  dict set eco_names $name 1
  lappend eco_registers_created [list $inst $clock]
  connect_pins $inst $connections
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

proc is_sequential {inst} {
  return [regexp {__(s?e?df\w*|s?dlclkp\w*|dl\w*)_[0-9]+$} [[$inst getMaster] getName]]
}

# A gate is dead when no output reaches a port or a load other than a diode.
proc is_dead {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && ![string match sky130_fd_sc_hd__diode_* [[[$load getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set swept {}
while {[llength $sweep] > 0} {
  set sweep [lassign $sweep inst]
  if {$inst eq "NULL" || [lsearch -exact $swept [$inst getName]] >= 0 || [is_sequential $inst] || ![is_dead $inst]} {
    continue
  }
  lappend swept [$inst getName]
  set dead_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend dead_nets $net
    } else {
      lappend sweep [driver_inst $net]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $dead_nets {
    foreach load [$net getITerms] {
      lappend swept [[$load getInst] getName]
      odb::dbInst_destroy [$load getInst]
    }
    odb::dbNet_destroy $net
  }
}
puts "functional ECO: [llength $eco_insts] cells added, [llength $eco_removed] registers removed, [llength $swept] dead cells and diodes swept"

# A net left with loads must have a driver, and one left with no pins goes.
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    if {[dict exists $net_state [$net getName]] && [llength [dict get $net_state [$net getName]]] > 0} {
      odb::dbNet_destroy $net
    }
  } elseif {[driver_inst $net] eq "NULL"} {
    error "net [$net getName] has loads and no driver after the patch"
  }
}

# ------------------------------------------------------------------------------
# Places of new cells
# ------------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell goes to the mean of the cells that drive it and that it
# drives, over a few passes so that chains of new cells settle. Clock, scan
# and supply pins are left out, and so are the other loads of a frozen net.
set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $eco_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || $pin in {CLK SCD SCE}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set others {}
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            lappend others [$load getInst]
          }
        }
      } else {
        set others [list [driver_inst $net]]
      }
      foreach other $others {
        if {$other eq "NULL"} {
          continue
        }
        if {[dict exists $placed [$other getName]]} {
          lappend points [dict get $placed [$other getName]]
        } elseif {![dict exists $eco_names [$other getName]]} {
          lappend points [center $other]
        }
      }
    }
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set placed [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
set core [$block getCoreArea]
set targets {}
foreach inst $eco_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "new cell [$inst getName] has no placed neighbour"
  }
  lassign [dict get $placed [$inst getName]] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y - $height / 2, [$core yMax] - $height))}]
  lappend targets $inst [list $x $y]
}

set frozen [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $eco_names [$inst getName]]} {
    dict set frozen $inst 1
  }
}
lassign [eco_place $block $targets $frozen] shifted worst worst_name
puts "functional ECO: new cells placed in rows, $shifted frozen cells shifted, largest move $worst um ($worst_name)"

# ------------------------------------------------------------------------------
# Clock and scan of new registers
# ------------------------------------------------------------------------------

# The root of a register's clock, through the tree's buffers and inverters
proc clock_root {net} {
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    if {![regexp {__(clkbuf|buf|clkinv|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
      return [list gate [$driver getName] GCLK]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {__se?df} [[$inst getMaster] getName]] && ![dict exists $eco_names [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    lappend scan_flops [list $inst [center $inst] [clock_root $clock]]
  }
}

proc nearest {point flops root} {
  set best NULL
  set best_distance 0
  foreach flop $flops {
    lassign $flop inst place flop_root
    if {$root ne "" && $flop_root ne $root} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# A new register takes the clock leaf and the scan enable of the nearest
# frozen register on the same clock root, and goes into the chain just ahead
# of the nearest frozen scan flop.
foreach row $eco_registers_created {
  lassign $row inst clock
  set root [lrange $clock 1 end]
  set point [center $inst]
  set neighbour [nearest $point $scan_flops $root]
  if {$neighbour eq "NULL"} {
    error "no register of the database is clocked from $root"
  }
  [$inst findITerm [lindex $clock 0]] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]

  set next [nearest $point $scan_flops ""]
  set scan_in [$next findITerm SCD]
  set previous [$scan_in getNet]
  [$inst findITerm SCD] connect $previous
  $scan_in disconnect
  $scan_in connect [[$inst findITerm Q] getNet]
}

global_connect

# ------------------------------------------------------------------------------
# Legalization of new cells
# ------------------------------------------------------------------------------

# The rows are legal already, so detailed_placement only checks them here.
# Every frozen cell is locked, so that nothing else moves if it does act.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $eco_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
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
set removed_cells 0
dict for {name state} $cell_state {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
puts "functional ECO: [dict size $changed_cells] cells new, resized or moved, $removed_cells removed"

# ------------------------------------------------------------------------------
# Wires of changed nets
# ------------------------------------------------------------------------------

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $net_state $name] || [dict get $net_state $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} {
      break
    }
    set touched [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

global_route -end_incremental -allow_congestion \
  -congestion_report_file $out_dir/eco_congestion.rpt

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "functional ECO: $rerouted nets unwired, $unrouted nets to route"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

file delete -force $out_dir/eco_1.drc.rpt
detailed_route -output_drc $out_dir/eco_1.drc.rpt -verbose 1

# Antennas are repaired in the fresh sessions of the repair script, because
# repair_antennas crashed here in dbInst::getBBox after the sweep had
# destroyed cells under the incremental global route.
write_db $out_dir/eco_1_route.odb

# Extraction for the first repair pass, once the database is written
read_timing
foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/eco_1_route_$corner.spef
}

set report [open $out_dir/eco_1.rpt w]
foreach {name value} [list \
  cells_created   [llength $eco_insts] \
  cells_swept     [llength $swept] \
  nets_unwired    $rerouted \
  nets_to_route   $unrouted] {
  puts $report [format "%-16s %8s" $name $value]
}
close $report
