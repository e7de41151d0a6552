# ==============================================================================
# functional_eco_top.tcl    Functional patch of the routed trigger top
# ==============================================================================

source flow/common.tcl
source flow/report.tcl
source eco/eco_place.tcl
source eco/functional_eco_top_route.tcl

# No frozen cell is shifted to make room, unlike in the partition: new and
# resized cells take free sites only. The rows under the partitions are
# packed with window registers and their buffers, and a push there carried
# frozen cells up to 332 um along the row (trg_feco_5). Their nets then had
# to reach the partition pins on met4 again, where the route left its last
# shorts.
proc eco_pushable {inst} {
  return 0
}

set base_dir $::env(ECO_BASE)

# ECO_TOP_RESUME_AT names a checkpoint of an earlier session, by its path
# without .odb: the session reads its database and figures and goes on with
# the diode rounds after it. The nets of a pin that stopped the router
# there (listed in eco_1.clear) lose their wires first.
if {[info exists ::env(ECO_TOP_RESUME_AT)] && $::env(ECO_TOP_RESUME_AT) ne ""} {
  set resume $::env(ECO_TOP_RESUME_AT)
  read_db $resume.odb
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock met3-$::env(MAX_LAYER)
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set block [ord::get_db_block]
  source $resume.state.tcl
  if {![info exists stage]} {
    set stage route
  }
  if {$global_mode ne "full"} {
    error "a session resumes only from a full route, not from $global_mode"
  }
  set held {}
  foreach number $held_numbers {
    lappend held [find_inst ECO_HELD_ANTENNA_$number] $number
  }
  if {[file exists $resume.drc.rpt]} {
    file copy -force $resume.drc.rpt $out_dir/eco_1.drc.rpt
  }
  set clear_file $out_dir/eco_1.clear
  if {[file exists $clear_file]} {
    foreach name [split [string trim [exec cat $clear_file]] "\n"] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "net $name of $clear_file is not in the database"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "functional ECO: wires of $name removed before the route"
    }
  }
  puts "functional ECO: resumed at $resume.odb after $rounds diode rounds"
  if {$stage eq "global_route"} {
    source eco/functional_eco_top_slew.tcl
  }
  source eco/functional_eco_top_rounds.tcl
  exit
}

read_db $base_dir/6_final.odb

set min_layer $::env(MIN_LAYER)
set max_layer $::env(MAX_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock met3-$max_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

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

# ECO_TOP_GLOBAL=full routes the whole patched top again, from a global
# route of every net with the top's own layer adjustments. An incremental
# route keeps the frozen wires, which fill the spine and the channel between
# the SRAM columns, and sends the patch's nets round them at up to 18 times
# their pin box (trg_feco_17). A global route of every net placed the same
# nets within 1.3 times their pin box with no overflow. guides keeps the
# incremental route's own guides, boxes gives the detoured nets their pin box
# on met4 and met5, and direct routes the unwired nets at infinite capacity
# (trg_feco_10 to trg_feco_17).
set global_mode [expr {[info exists ::env(ECO_TOP_GLOBAL)] ? $::env(ECO_TOP_GLOBAL) : "full"}]
if {$global_mode ni {full boxes direct guides}} {
  error "ECO_TOP_GLOBAL must be full, boxes, direct or guides, not $global_mode"
}
set direct_global [expr {$global_mode eq "direct"}]
set full_global [expr {$global_mode eq "full"}]

remove_fillers
if {$global_mode in {boxes guides}} {
  global_route -start_incremental
}

# ------------------------------------------------------------------------------
# Patch references
# ------------------------------------------------------------------------------

source $::env(ECO_PATCH)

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

# Repair swaps inverters and buffers between their plain and clock flavors
# (a clkinv_1 of the synthesis is an inv_4 in the database), which keep
# their function.
proc same_function {cell_family cell} {
  set flavors {clkinv inv clkinvlp inv clkbuf buf}
  regsub {^sky130_fd_sc_hd__} $cell_family {} wanted
  if {![regexp {^sky130_fd_sc_hd__(.*)_[0-9]+$} $cell -> found]} {
    return 0
  }
  set wanted [expr {[dict exists $flavors $wanted] ? [dict get $flavors $wanted] : $wanted}]
  set found  [expr {[dict exists $flavors $found] ? [dict get $flavors $found] : $found}]
  return [expr {$wanted eq $found}]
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
      if {![same_function $cell_family [[$inst getMaster] getName]]} {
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

proc is_repeater {inst} {
  return [regexp {__(buf|clkbuf|dlygate\w*|clkdlybuf\w*)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_diode {inst} {
  return [string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]
}

# The pins that a repeater's output reaches through further repeaters,
# diodes left out
proc repeater_loads {inst} {
  set loads {}
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend loads port
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$iterm eq $output || [is_diode $load]} {
      continue
    }
    if {[is_repeater $load]} {
      lappend loads {*}[repeater_loads $load]
    } else {
      lappend loads [$load getName]/[[$iterm getMTerm] getName]
    }
  }
  return $loads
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
# Changed registers and partition pins
# ------------------------------------------------------------------------------

# The synthesis netlist has no repeaters, so a rewired pin usually hangs
# under the placement's repeaters and hold buffers. The pin's connection is
# cut at the highest repeater whose loads all take the same new value, so
# that the repeater tree to the four partitions stays as it was routed.
set groups [dict create]
foreach row $eco_rewired {
  lassign $row name pin reference
  dict lappend groups $reference $name/$pin
}
dict for {reference pins} $groups {
  set wanted [dict create]
  foreach pin $pins {
    dict set wanted $pin 1
  }
  set fresh [resolve $reference]
  set done [dict create]
  foreach pin $pins {
    if {[dict exists $done $pin]} {
      continue
    }
    regexp {^(.*)/([^/]+)$} $pin -> name pin_name
    set iterm [[find_inst $name] findITerm $pin_name]
    set reached [list $pin]
    while 1 {
      set driver [driver_inst [$iterm getNet]]
      if {$driver eq "NULL" || ![is_repeater $driver]} {
        break
      }
      set loads [repeater_loads $driver]
      set inside [expr {[llength $loads] > 0}]
      foreach load $loads {
        if {![dict exists $wanted $load]} {
          set inside 0
          break
        }
      }
      if {!$inside} {
        break
      }
      set iterm [$driver findITerm A]
      set reached $loads
    }
    foreach load $reached {
      dict set done $load 1
    }
    lappend sweep [driver_inst [$iterm getNet]]
    $iterm disconnect
    $iterm connect $fresh
  }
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
# Nets driven afresh
# ------------------------------------------------------------------------------

# A frozen net whose loads all take the new value keeps its name, repeaters
# and wires, and only its driver changes: the new cone's output net is
# merged into it and the old driver is swept.
foreach row $eco_redriven {
  lassign $row name pin cell_family reference
  set inst [find_inst $name]
  if {![same_function $cell_family [[$inst getMaster] getName]]} {
    error "$name is [[$inst getMaster] getName] in the database, not $cell_family"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set fresh [resolve $reference]
  $iterm disconnect
  lappend sweep $inst
  foreach other [$fresh getITerms] {
    $other disconnect
    $other connect $net
  }
  set position [lsearch -exact $eco_nets $fresh]
  set eco_nets [lreplace $eco_nets $position $position]
  odb::dbNet_destroy $fresh
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# Flip-flops, latches and clock gates. The delay cells (dlygate, dlymetal)
# are gates: a hold buffer left without loads is swept like any other.
proc is_sequential {inst} {
  return [regexp {__(s?e?df\w*|s?dlclkp\w*|dl[xr]\w*)_[0-9]+$} [[$inst getMaster] getName]]
}

# A gate is dead when no output reaches a port or a load other than a diode.
proc is_dead {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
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
      if {$load ne $iterm && ![is_diode [$load getInst]]} {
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
          if {$load ne $iterm && ![is_diode [$load getInst]]} {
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

# The root of a register's clock, through the tree's buffers, inverters and
# the delay cells of the top's trunk
proc clock_root {net} {
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName]]
    }
    if {![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf\w*)_[0-9]+$} [[$driver getMaster] getName]]} {
      return [list gate [$driver getName] GCLK]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The clock port behind a register, through clock gates and delay cells too.
# The top's chains are stitched one clock at a time.
proc clock_port {net} {
  for {set level 0} {$level < 64} {incr level} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {__se?df} [[$inst getMaster] getName]] && ![dict exists $eco_names [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    lappend scan_flops [list $inst [center $inst] [clock_root $clock] [clock_port $clock]]
  }
}

# The candidates nearest a point, on the same clock root or port when given
proc nearest {point flops root port count} {
  set found {}
  foreach flop $flops {
    lassign $flop inst place flop_root flop_port
    if {($root ne "" && $flop_root ne $root) || ($port ne "" && $flop_port ne $port)} {
      continue
    }
    lappend found [list [distance $place $point] $inst]
  }
  set found [lsort -integer -index 0 $found]
  set result {}
  foreach item [lrange $found 0 [expr {$count - 1}]] {
    lappend result [lindex $item 1]
  }
  return $result
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_box {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
  }
  return $points
}

# Box growth of the net's pins when a pin at point joins, in database units
proc growth {net point} {
  set points [pin_box $net]
  if {[llength $points] == 0} {
    return 0
  }
  set before [box_size $points]
  lappend points $point
  return [expr {[box_size $points] - $before}]
}

proc box_size {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A new register takes, among the nets of the twelve nearest frozen
# registers, the clock leaf that grows least by its pin and the shortest
# scan-enable net, and goes into the chain of its own clock ahead of the
# nearby scan flop where the chain's detour is shortest. Every net that it
# joins loses its wires, and a long one (scan-enable nets run up to 490 um
# on the top) costs the router most in the spine.
set file [open $out_dir/eco_scan.rpt w]
foreach row $eco_registers_created {
  lassign $row inst clock
  set root [lrange $clock 1 end]
  set point [center $inst]
  set candidates [nearest $point $scan_flops $root "" 12]
  if {[llength $candidates] == 0} {
    error "no register of the database is clocked from $root"
  }
  set leaf ""
  set enable ""
  foreach candidate $candidates {
    set net [[$candidate findITerm CLK] getNet]
    set cost [growth $net $point]
    if {$leaf eq "" || $cost < $leaf_cost} {
      set leaf $net
      set leaf_cost $cost
    }
    set net [[$candidate findITerm SCE] getNet]
    set cost [box_size [concat [pin_box $net] [list $point]]]
    if {$enable eq "" || $cost < $enable_cost} {
      set enable $net
      set enable_cost $cost
    }
  }
  [$inst findITerm [lindex $clock 0]] connect $leaf
  [$inst findITerm SCE] connect $enable

  # A scan input on a net that also runs to a partition, an SRAM or a port
  # hangs a far load on that long net (1.39 ns of slew on the window net
  # into u_corr1/win_data[81] in trg_feco_8), so such a place is taken only
  # when no other is near.
  set port [clock_port $leaf]
  set next ""
  foreach candidate [nearest $point $scan_flops "" $port 12] {
    set previous [[$candidate findITerm SCD] getNet]
    set driver [driver_inst $previous]
    set from [expr {$driver eq "NULL" ? [center $candidate] : [center $driver]}]
    set cost [expr {[distance $from $point] + [distance $point [center $candidate]] - [distance $from [center $candidate]]}]
    set far [llength [$previous getBTerms]]
    foreach iterm [$previous getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set far 1
      }
    }
    set cost [list [expr {$far > 0}] $cost]
    if {$next eq "" || [lindex $cost 0] < [lindex $next_cost 0]
        || ([lindex $cost 0] == [lindex $next_cost 0] && [lindex $cost 1] < [lindex $next_cost 1])} {
      set next $candidate
      set next_cost $cost
    }
  }
  if {$next eq ""} {
    error "no scan flop of the database is clocked from $port"
  }
  set scan_in [$next findITerm SCD]
  set previous [$scan_in getNet]
  [$inst findITerm SCD] connect $previous
  $scan_in disconnect
  $scan_in connect [[$inst findITerm Q] getNet]
  puts $file [format "%-40s %-6s clock %-44s enable %-24s ahead of %s" [$inst getName] $port \
    [$leaf getName] [$enable getName] [$next getName]]
}
close $file

global_connect

# ------------------------------------------------------------------------------
# Legalization of new cells
# ------------------------------------------------------------------------------

# The rows are legal already, so detailed_placement only checks them here.
# Every frozen cell is locked, so that nothing else moves if it does act.
set locked [lock_except $eco_names]
detailed_placement
unlock $locked

# ------------------------------------------------------------------------------
# Nets that the patch touched
# ------------------------------------------------------------------------------

proc changed_cells {} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::cell_state $name] || [dict get $::cell_state $name] ne $state} {
      dict set changed $name 1
    }
  }
  return $changed
}

proc touched_nets {changed} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched_here [expr {![dict exists $::net_state $name] || [dict get $::net_state $name] ne [net_pins $net]}]
    if {!$touched_here} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set touched_here 1
          break
        }
      }
    }
    if {$touched_here} {
      lappend touched $net
    }
  }
  return $touched
}

set patch_cells [changed_cells]
set patch_nets [touched_nets $patch_cells]
puts "functional ECO: [dict size $patch_cells] cells new, renamed, resized or moved, [llength $patch_nets] nets touched"

# ------------------------------------------------------------------------------
# Timing on the frozen extraction
# ------------------------------------------------------------------------------

read_timing
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set ::clock_tree_built 1
read_constraints
set_parasitic_estimates
set_propagated_clock [all_clocks]

# The nets that the patch touched get placement estimates, and every other
# net keeps the signed extraction. read_spef drops the estimates of every net
# of its corner, so both go into one file for each corner.
set file [open $out_dir/eco_touched_nets.txt w]
foreach net $patch_nets {
  puts $file [$net getName]
}
close $file
estimate_parasitics -placement -spef_file $out_dir/eco_estimate.spef
foreach corner {slow fast} {
  puts [exec python3 eco/keep_parasitics.py --spef $base_dir/6_final_$corner.spef \
    --estimate $out_dir/eco_estimate_$corner.spef --nets $out_dir/eco_touched_nets.txt \
    --out $out_dir/eco_patched_$corner.spef]
  read_spef -corner $corner $out_dir/eco_patched_$corner.spef
}
report_parasitic_annotation

# Nets that repair changes get Steiner estimates, and no other net loses its
# parasitics.
est::set_parasitics_src placement

proc eco_figures {} {
  dict create \
    slew_violations [sta::max_slew_violation_count] \
    cap_violations  [sta::max_capacitance_violation_count] \
    setup_slow_ns   [format %.3f [sta::worst_slack -corner slow -max]] \
    setup_tns_ns    [format %.3f [sta::total_negative_slack -corner slow -max]] \
    hold_slow_ns    [format %.3f [sta::worst_slack -corner slow -min]] \
    setup_fast_ns   [format %.3f [sta::worst_slack -corner fast -max]] \
    hold_fast_ns    [format %.3f [sta::worst_slack -corner fast -min]] \
    hold_tns_ns     [format %.3f [sta::total_negative_slack -corner fast -min]]
}

set before [eco_figures]
puts "functional ECO, patched: $before"

# ------------------------------------------------------------------------------
# Repair of the touched nets
# ------------------------------------------------------------------------------

# Every other net is kept from repair. The routed top carries some 430 slew
# pins of its own, and a repair_design over all of them resized 153 cells and
# left a route that did not converge (trg_eco_6). repair_design also stops
# with RSZ-3006 on the first kept net that it would buffer (trg_feco_1), so
# the touched nets are repaired one at a time, as repair_design repairs a
# net. Clock nets and port nets are left to the tree and the flow.
set kept_nets {}
set patch_net_set [dict create]
foreach net $patch_nets {
  dict set patch_net_set [$net getName] 1
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $patch_net_set [$net getName]]} {
    lappend kept_nets $net
    $net setDoNotTouch 1
  }
}
set delay_cells [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__dlygate*"]
set_dont_touch $delay_cells

set max_wire [sta::distance_ui_sta 600]
set net_repairs 0
foreach net $patch_nets {
  if {[catch {$net getName}] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE}} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    puts "functional ECO: net [$net getName] not found for repair"
    continue
  }
  if {[catch {rsz::repair_net_cmd $sta_net $max_wire 10 10} message]} {
    puts "functional ECO: net [$net getName] not repaired: $message"
  } else {
    incr net_repairs
  }
}
puts "functional ECO: $net_repairs touched nets through repair"

foreach command {
  {repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose}
  {repair_timing -hold -hold_margin 0.02 -skip_buffer_removal -verbose}
} {
  if {[catch {eval $command} message]} {
    puts "functional ECO: [lindex $command 0] stopped: $message"
  }
}

unset_dont_touch $delay_cells
foreach net $kept_nets {
  $net setDoNotTouch 0
}

set repaired [eco_figures]
puts "functional ECO, repaired: $repaired"

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------

set targets {}
set frozen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {![dict exists $cell_state $name] || [lindex [dict get $cell_state $name] 0] ne [[$inst getMaster] getName]} {
    lappend targets $inst [$inst getLocation]
  } else {
    dict set frozen $inst 1
  }
}
lassign [eco_place $block $targets $frozen] shifted worst worst_name
puts "functional ECO: [expr {[llength $targets] / 2}] cells placed in rows after repair, $shifted cells shifted, largest move $worst um ($worst_name)"

set movers [dict create]
foreach {inst point} $targets {
  dict set movers [$inst getName] 1
}
set locked [lock_except $movers]
detailed_placement
unlock $locked

set changed_cells [changed_cells]
puts "functional ECO: [dict size $changed_cells] cells new, renamed, resized or moved"

# ------------------------------------------------------------------------------
# Wires of changed nets
# ------------------------------------------------------------------------------

# A DRT-1231 stop of an earlier try names nets whose wires go too.
set clear_file $out_dir/eco_1.clear
set clear [list]
if {[file exists $clear_file]} {
  set clear [split [string trim [exec cat $clear_file]] "\n"]
}

# Each net that loses its wires is listed with the changed cells on it
set rerouted 0
set file [open $out_dir/eco_route_nets.txt w]
foreach net [touched_nets $changed_cells] {
  if {[$net getWire] ne "NULL"} {
    set cells {}
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        lappend cells [[$iterm getInst] getName]
      }
    }
    puts $file [list [$net getName] [$net getSigType] [llength [$net getITerms]] [lrange $cells 0 3]]
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
close $file
foreach name $clear {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of $clear_file is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

# Every other net loses its wires too for the full route
set unwired_frozen 0
if {$full_global} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired_frozen
    }
  }
  puts "functional ECO: wires of $unwired_frozen further nets removed for the full route"
}

# ------------------------------------------------------------------------------
# Diode names
# ------------------------------------------------------------------------------

# repair_antennas names its diodes ANTENNA_n from the first free n upwards,
# and crashes in setDiodeLoc when a later name is taken, which the sweep's
# removed diodes leave. The diodes above the first gap are renamed until the
# rounds end, and the new diodes are then named ECO_ANTENNA_n. The names are
# held from before the first detailed route, since a rename after it misleads
# the router's own copy of the design (DRT-1231 on every renamed diode),
# and after the wires of changed nets go, since the touched nets are found
# by the names of their pins.
set first_free 1
while {[$block findInst ANTENNA_$first_free] ne "NULL"} {
  incr first_free
}
set held {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] && $number > $first_free} {
    $inst rename ECO_HELD_ANTENNA_$number
    lappend held $inst $number
  }
}

# Without -allow_congestion the incremental global route also rips up every
# net through a gcell at capacity, which the top's spine is full of.
if {$full_global} {
  source flow/$design/route_layers.tcl
  global_route -congestion_iterations 50 -verbose -congestion_report_file $out_dir/eco_congestion.rpt
  estimate_parasitics -global_routing
  puts "functional ECO, full global route: [eco_figures]"

  # The new wires break antenna rules on nets whose frozen diodes were
  # placed for the frozen wires: 374 nets after the detailed route, and a
  # first diode round of some 900 diodes that the router had to reach again
  # (trg_feco_18, trg_feco_19). Diodes go in on the global route instead,
  # with the frozen flow's ratio margin, every placed cell locked, and the
  # touched nets routed again globally by the repair itself.
  set grt_antennas [check_antennas -report_file $out_dir/eco_1_grt_before.antenna.rpt]
  set locked [lock_except [dict create]]
  repair_antennas -iterations 5 -ratio_margin 30 -diode_only -allow_congestion
  unlock $locked
  global_connect
  set grt_left [check_antennas -report_file $out_dir/eco_1_grt.antenna.rpt]
  set grt_diodes 0
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] && $number >= $first_free} {
      incr grt_diodes
    }
  }
  puts "functional ECO, global route antennas: $grt_antennas nets over, $grt_diodes diodes, $grt_left nets left"
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "functional ECO: no estimate after the diodes: $message"
  } else {
    puts "functional ECO, global route with diodes: [eco_figures]"
  }
} elseif {$direct_global} {
  global_route -allow_congestion -infinite_cap -congestion_report_file $out_dir/eco_congestion.rpt
} else {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $out_dir/eco_congestion.rpt
}

# The incremental global route counts every frozen net at its stored guides,
# finds the spine full and sends the rerouted nets around it, 2.5 times as
# long as their pin boxes (trg_feco_7). A net whose guides reach more than
# 400 um beyond its pin box gets that box as its guide on met4 and met5
# instead, with the gcells around each pin on every routing layer to reach
# it. Boxes for every net that left its pin box (132 nets) started the
# detailed route from 13,904 violations and left 4,411 after ten passes
# (trg_feco_9, stopped), against 3,858 and 496 with the global route's
# guides. The pin access guides of the global route are kept. Clock nets
# keep the global route's guides, since their layers are held to met3 and
# above.
proc bounds {rects} {
  set x0 [tcl::mathfunc::min {*}[lmap rect $rects {$rect xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap rect $rects {$rect yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap rect $rects {$rect xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap rect $rects {$rect yMax}]]
  return [list $x0 $y0 $x1 $y1]
}

proc direct_guides {report} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set pitch [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
  set die   [$block getDieArea]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] >= [[$tech findLayer $::min_layer] getRoutingLevel]
        && [$layer getRoutingLevel] <= [[$tech findLayer $::max_layer] getRoutingLevel]} {
      lappend layers $layer
    }
  }
  set upper_layers [list [$tech findLayer met4] [$tech findLayer met5]]
  set detour [expr {400 * [$block getDbUnitsPerMicron]}]

  set output [open $report w]
  puts $output [format "%-40s %12s %12s" net "pin box um" "guides um"]
  set replaced 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] ne "NULL"
        || [llength [$net getGuides]] == 0} {
      continue
    }
    set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {[llength $pins] < 2} {
      continue
    }
    lassign [bounds $pins] x0 y0 x1 y1
    lassign [bounds [lmap guide [$net getGuides] {$guide getBox}]] g0 h0 g1 h1
    if {($g1 - $g0 + $h1 - $h0) - ($x1 - $x0 + $y1 - $y0) <= $detour} {
      continue
    }
    puts $output [format "%-40s %12.1f %12.1f" [$net getName] \
      [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}] [expr {($g1 - $g0 + $h1 - $h0) / 1000.0}]]
    foreach guide [$net getGuides] {
      if {![$guide isConnectedToTerm]} {
        odb::dbGuide_destroy $guide
      }
    }
    set box [odb::new_Rect [expr {max($x0 - $pitch, [$die xMin])}] [expr {max($y0 - $pitch, [$die yMin])}] \
      [expr {min($x1 + $pitch, [$die xMax])}] [expr {min($y1 + $pitch, [$die yMax])}]]
    foreach layer $upper_layers {
      odb::dbGuide_create $net $layer $layer $box 0
    }
    foreach pin $pins {
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set reach [odb::new_Rect [expr {max($x - $pitch, [$die xMin])}] [expr {max($y - $pitch, [$die yMin])}] \
        [expr {min($x + $pitch, [$die xMax])}] [expr {min($y + $pitch, [$die yMax])}]]
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer $reach 0
      }
    }
    incr replaced
  }
  close $output
  puts "functional ECO: guides of $replaced nets replaced by their pin boxes"
}

if {$global_mode eq "boxes"} {
  direct_guides $out_dir/eco_guides.rpt
}

# ECO_TOP_STOP=global_route ends the session here, to judge the patch and
# the guides before a detailed route
if {[info exists ::env(ECO_TOP_STOP)] && $::env(ECO_TOP_STOP) eq "global_route"} {
  write_db $out_dir/eco_1_global_route.odb
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -violators > $out_dir/eco_1_global_route.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $out_dir/eco_1_global_route.rpt
  puts "functional ECO, global route: [eco_figures]"
  exit 4
}

set rounds 0
set first_violations ""
set unrouted ""
set created [llength $eco_insts]
set swept_count [llength $swept]
set changed_count [dict size $changed_cells]

# The full route's slews are repaired on the routed estimate of the global
# route, which this session cannot give once repair_antennas has run
# (EST-0104, trg_feco_26). The session writes a checkpoint at its global
# route and ends with code 5, and the target goes on in a fresh session
# from it (functional_eco_top_slew.tcl), as the frozen flow repairs its
# slews in a session after its global route's.
if {$full_global} {
  set stage global_route
  eco_checkpoint eco_1_grt
  exit 5
}

source eco/functional_eco_top_rounds.tcl
