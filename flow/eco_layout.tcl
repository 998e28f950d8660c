# ============================================================================
# eco_layout.tcl  Functional ECO: placement, scan, clock, repair and route
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] trunk_wiring.tcl]
package require json

# The first round places and joins the patch on the start parasitics, and
# each later round repairs on the round before's extraction
set eco_round   $::env(ECO_ROUND)
set base_dir    $::env(BASE_BUILD_DIR)
set round_dirs  {0 patch 1 eco 2 eco_repair 3 eco2}
set earlier_dir $::env(BUILD_DIR)/[dict get $round_dirs [expr {$eco_round - 1}]]
set input_db    $earlier_dir/$top_module.odb
set stage_dir   $::env(BUILD_DIR)/[dict get $round_dirs $eco_round]
file mkdir $stage_dir
set_thread_count $threads

read_db $input_db
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set stream [open $::env(BUILD_DIR)/patch/patch.json]
set patch [json::json2dict [read $stream]]
close $stream

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

# Every cell of the start database is locked and kept from repair. Only the
# patch's cells and the repair's own buffers move or change size.
remove_fillers

set patch_cells {}
foreach name [dict get $patch cells_added] {
  dict set patch_cells $name 1
}

proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# The cells of earlier rounds stay free to move and change size
if {$eco_round > 1} {
  set stream [open $earlier_dir/added_cells.txt]
  foreach name [split [string trim [read $stream]] "\n"] {
    dict set patch_cells $name 1
  }
  close $stream
}
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $patch_cells [$inst getName]]} {
    continue
  }
  dict set start_cells [$inst getName] 1
  if {[$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
set placed_before [placement_state]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock: new sinks on leaf buffers with free inputs
# ----------------------------------------------------------------------------

set fanout_limit 8
set touched {}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
}

# Leaf nets of a root: nets behind clock buffers that reach a register,
# latch or clock gate clock pin
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    if {[$net getNonDefaultRule] ne "NULL"} {
      set leaf -1
    }
    foreach iterm [loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && $leaf == 0} {
        set leaf 1
      }
    }
    if {$leaf == 1 && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

if {$eco_round == 1} {
  set free_inputs {}
  foreach root {clk_core clk_ring} {
    set room 0
    foreach net [leaf_nets [[$block findBTerm $root] getNet]] {
      set free [expr {$fanout_limit - [llength [loads $net]]}]
      if {$free > 0} {
        dict set free_inputs $root [$net getName] $free
        incr room $free
      }
    }
    puts "$root: $room free leaf inputs"
  }

  # New sinks of each root share its free leaf inputs so that the sum of
  # the distances to the leaf buffers is least, tried in full for a few
  # sinks. A new clock gate then moves beside its leaf buffer and takes its
  # registers along, so that the gated branch is as short as the leaf nets
  # of the release tree, and its data nets stretch instead.
  proc assignment {sinks slots distances} {
    if {![llength $sinks]} {
      return [list 0 {}]
    }
    set sink [lindex $sinks 0]
    set best ""
    foreach slot [lsort -unique $slots] {
      set rest [lreplace $slots [lsearch -exact $slots $slot] [lsearch -exact $slots $slot]]
      lassign [assignment [lrange $sinks 1 end] $rest $distances] cost chosen
      set cost [expr {$cost + [dict get $distances $sink $slot]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost [linsert $chosen 0 $slot]]
      }
    }
    return $best
  }

  foreach root {clk_core clk_ring} {
    set sinks {}
    dict for {name source} [dict get $patch clock_sources] {
      if {$source eq $root} {
        lappend sinks $name
      }
    }
    set slots {}
    dict for {net_name free} [dict get $free_inputs $root] {
      for {set slot 0} {$slot < $free} {incr slot} {
        lappend slots $net_name
      }
    }
    if {[llength $sinks] > [llength $slots]} {
      error "$root has [llength $slots] free leaf inputs for [llength $sinks] new sinks"
    }
    set distances {}
    foreach name $sinks {
      lassign [[$block findInst $name] getLocation] x y
      foreach net_name [lsort -unique $slots] {
        lassign [driver_location [$block findNet $net_name]] leaf_x leaf_y
        dict set distances $name $net_name [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      }
    }
    if {[llength [lsort -unique $slots]] ** [llength $sinks] <= 100000} {
      set chosen [lindex [assignment $sinks $slots $distances] 1]
    } else {
      set chosen {}
      foreach name $sinks {
        set best ""
        foreach net_name $slots {
          if {$best eq "" || [dict get $distances $name $net_name] < [dict get $distances $name $best]} {
            set best $net_name
          }
        }
        lappend chosen $best
        set slots [lreplace $slots [lsearch -exact $slots $best] [lsearch -exact $slots $best]]
      }
    }

    foreach name $sinks net_name $chosen {
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      [$inst findITerm CLK] connect $net
      dict set touched $net_name 1
      set distance [expr {[dict get $distances $name $net_name] / double($dbu)}]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp_* $master]} {
        lassign [driver_location $net] leaf_x leaf_y
        $inst setLocation $leaf_x $leaf_y
        foreach iterm [loads [[$inst findITerm GCLK] getNet]] {
          [$iterm getInst] setLocation $leaf_x $leaf_y
        }
        puts [format "clock: %s joins %s and moves %.0f um to it" $name $net_name $distance]
      } else {
        puts [format "clock: %s joins %s, %.0f um from its buffer" $name $net_name $distance]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan: new flops stitched into a chain of their own clock
# ----------------------------------------------------------------------------

# The next flop of a chain, past the hold buffers that repair put on the
# shift path
proc scan_successor {flop} {
  set queue [list [[$flop findITerm Q] getNet]]
  for {set visited 0} {$visited < 256 && [llength $queue]} {incr visited} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $flop || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [$iterm getInst]
      }
      if {[regexp {^sg13g2_(buf_|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# The scan enable net nearest to a flop among those below the fanout limit
proc scan_enable_net {flop} {
  global scan_enable_nets fanout_limit
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach net $scan_enable_nets {
    if {[llength [loads $net]] >= $fanout_limit} {
      continue
    }
    lassign [driver_location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan enable net has a free input for [$flop getName]"
  }
  return $best
}

if {$eco_round == 1} {
  set scan_enable_nets {}
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdfrb* [[[$iterm getInst] getMaster] getName]]} {
        lappend scan_enable_nets $net
        break
      }
    }
  }

  # Chains as listed by the release, walked from their first flop
  set chain_of {}
  set chain_lines {}
  set stream [open $base_dir/scan/chains.txt]
  # Names are read as written, with the database's escapes
  while {[gets $stream line] >= 0} {
    lassign [split $line " "] index clock length first last
    set flop [$block findInst $first]
    set count 0
    while {$flop ne ""} {
      dict set chain_of [$flop getName] $index
      incr count
      if {[$flop getName] eq $last} {
        break
      }
      set flop [scan_successor $flop]
    }
    if {$count != $length} {
      error "chain $index walks $count flops, the list says $length"
    }
    dict set chain_lines $index [list $index $clock $length $first $last]
  }
  close $stream

  # Ring flops go to chain 7, core flops to the core chain nearest to them.
  # A flop goes in after the nearest chain flop that is not a chain's end.
  foreach name [dict get $patch registers_added] {
    set flop [$block findInst $name]
    set clock [expr {[dict get $patch clock_sources $name] eq "clk_ring" ? "clk_ring" : "clk_core"}]
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 0
    dict for {member index} $chain_of {
      lassign [dict get $chain_lines $index] index chain_clock length first last
      if {$chain_clock ne $clock || $member eq $last} {
        continue
      }
      lassign [[$block findInst $member] getLocation] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
    }
    set previous [$block findInst $best]
    set following [scan_successor $previous]
    set index [dict get $chain_of $best]
    set link [[$following findITerm SCD] getNet]
    set enable [scan_enable_net $flop]
    set own_q [[$flop findITerm Q] getNet]
    [$following findITerm SCD] disconnect
    [$following findITerm SCD] connect $own_q
    [$flop findITerm SCD] connect $link
    [$flop findITerm SCE] connect $enable
    foreach net [list $link $own_q $enable] {
      dict set touched [$net getName] 1
    }
    dict set chain_of $name $index
    lassign [dict get $chain_lines $index] index chain_clock length first last
    dict set chain_lines $index [list $index $chain_clock [expr {$length + 1}] $first $last]
    puts [format "scan: %s into chain %d after %s" $name $index $best]
  }

  file mkdir $::env(BUILD_DIR)/scan
  set stream [open $::env(BUILD_DIR)/scan/chains.txt w]
  foreach index [lsort -integer [dict keys $chain_lines]] {
    puts $stream [join [dict get $chain_lines $index] " "]
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Corners, constraints and parasitics
# ----------------------------------------------------------------------------

# Read once every new register has its clock
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set_propagated_clock [all_clocks]

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# Nets that the patch removed are missing from the start parasitics, and
# the new and changed nets are estimated from placement
if {$eco_round == 1} {
  set spef_dir $base_dir/final
} else {
  set spef_dir $earlier_dir
}
foreach corner {slow fast} {
  set spef $spef_dir/${top_module}_$corner.spef
  if {![file exists $spef]} {
    set spef $spef_dir/$top_module.spef
  }
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# A start cell that repair resized keeps its new size only where it
# overlaps no locked cell or macro, so that it needs no move. Otherwise its
# old size comes back.
proc restore_start_sizes {} {
  global placed_before start_cells
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set kept 0
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    set old_master [lindex [dict get $placed_before $name] 0]
    if {[[$inst getMaster] getName] eq $old_master} {
      continue
    }
    set box [$inst getBBox]
    set clash 0
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x_min x_max other
      if {$other ne $inst && $x_min < [$box xMax] && [$box xMin] < $x_max \
          && ([dict exists $start_cells [$other getName]] || [[$other getMaster] isBlock])} {
        set clash 1
      }
    }
    if {$clash} {
      $inst swapMaster [[ord::get_db] findMaster $old_master]
      $inst setDoNotTouch 1
      incr restored
    } else {
      incr kept
    }
  }
  puts "start cells resized by repair: $kept kept in place, $restored restored"
  return $restored
}

proc moved_start_cells {} {
  global placed_before start_cells
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    set now [list {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed_before $name] || [lrange [dict get $placed_before $name] 1 end] ne $now} {
      lappend moved $name
    }
  }
  foreach name [dict keys $placed_before] {
    if {[dict exists $start_cells $name] && [$::block findInst $name] eq "NULL"} {
      lappend moved $name
    }
  }
  return $moved
}

detailed_placement -max_displacement {400 100}

# The registers of a new gate land where the rows have room, up to 80 um
# from the gate, and the single-size gate's output slew follows the length
# of its net (152 ps at typical for 218 um on the first ECO layout, against
# 150). Each gate therefore moves to the centre of its registers.
if {$eco_round == 1} {
  foreach name [dict get $patch clock_gates_added] {
    set gate [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [loads [[$gate findITerm GCLK] getNet]] {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count} {
      $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
  detailed_placement -max_displacement {400 100}
}

# ----------------------------------------------------------------------------
# Gated clock nets
# ----------------------------------------------------------------------------

# A new gate is a single-size cell, and its 8 registers on 250 um of net saw
# 152 ps of clock slew at typical on run R15 (limit 150). Its output slew
# rises about 4.5 ps for each fF of load. The gate keeps its 3 nearest
# registers, and a clock buffer beside it drives the rest. With half of the
# registers on a buffer at their own centre (run R16b), the gated net still
# spanned the group and carried up to 41 fF (174 ps). Double spacing on the
# gated nets, tried on run R16, gave 223 ps, because sign-off's extraction
# then grounds the whole capacitance, so a rule left by that run is taken
# off.
set gated_registers 3
set gated_buffer    sg13g2_buf_4
set split 0
foreach name [dict get $patch clock_gates_added] {
  set gate  [$block findInst $name]
  set gated [[$gate findITerm GCLK] getNet]
  if {[$gated getNonDefaultRule] ne "NULL"} {
    $gated setNonDefaultRule NULL
    dict set touched [$gated getName] 1
  }
  lassign [$gate getLocation] gate_x gate_y
  set registers {}
  foreach iterm [loads $gated] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lassign [[$iterm getInst] getLocation] x y
      lappend registers [list $iterm [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    }
  }
  if {[llength $registers] <= $gated_registers} {
    continue
  }
  set registers [lsort -integer -index 1 $registers]

  set buffer_name [regsub {\.u_cell$} $name .u_buffer]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gated_buffer] $buffer_name]
  set buffered [odb::dbNet_create $block [regsub {\.u_cell$} $name .buffered_clock]]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $buffered
  foreach entry [lrange $registers $gated_registers end] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $buffered
  }
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  dict set touched [$gated getName] 1
  dict set touched [$buffered getName] 1
  incr split
  puts "clock: $buffer_name drives [expr {[llength $registers] - $gated_registers}] of the $name registers"
}
if {$split} {
  global_connect
  detailed_placement -max_displacement {400 100}
}

check_placement -verbose
if {[llength [moved_start_cells]]} {
  error "start cells moved: [lrange [moved_start_cells] 0 9]"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Long-life data transition limit, and the repair's margin below it
set max_slew      0.8
set repair_margin 20

# Start nets that no step changed are kept from buffering. Start cells
# are not marked, since the resizer then refuses a buffer at their pins;
# a start cell that repair resized or removed stops the run below.
# A later round repairs the nets that the earlier ones changed
if {$eco_round == 1} {
  foreach name [dict get $patch nets_touched] {
    dict set touched $name 1
  }
} else {
  set stream [open $earlier_dir/changed_nets.txt]
  foreach name [split [string trim [read $stream]] "\n"] {
    dict set touched $name 1
  }
  close $stream

  # The first round's long nets run beside start nets, and their coupling
  # took start nets from 0.56 to 0.88 ns of slew at sign-off on run R15
  # with neither net changed. Every net over the repair's own target on
  # the first round's extraction is opened to repair. The extraction is
  # nominal, and sign-off's slow corner reads about 10% more.
  set slew_target [expr {$max_slew * (1 - $repair_margin / 100.0)}]
  set_max_transition $slew_target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set_max_transition $max_slew [current_design]
  set lines [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report]
  if {[llength $lines] / 2 != [regexp -all {\(VIOLATED\)} $report]} {
    error "unread lines in the slew and load report"
  }
  set opened 0
  foreach {- pin_name} $lines {
    set pin [get_pins $pin_name]
    set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    if {![dict exists $touched $net]} {
      dict set touched $net 1
      incr opened
    }
  }
  puts "$opened start nets over [format %.2f $slew_target] ns of slew opened to repair"
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "[dict size $touched] nets open to repair"

repair_design -slew_margin $repair_margin -cap_margin $repair_margin

set_case_analysis 0 $test_ports
repair_timing -setup -repair_tns 0 -max_passes 3
unset_case_analysis $test_ports
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

# A restored cell keeps its old size, so its nets are buffered instead
if {[restore_start_sizes]} {
  if {[catch {repair_design -slew_margin $repair_margin -cap_margin $repair_margin} message]} {
    puts "repair round on restored cells stopped: $message"
  }
  restore_start_sizes
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

detailed_placement -max_displacement {400 100}
check_placement -verbose
if {[llength [moved_start_cells]]} {
  error "start cells moved or removed: [lrange [moved_start_cells] 0 9]"
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# Nets of new and resized cells, nets whose pins the patch changed, and
# nets that the clock and scan steps joined lose their wires. In the second
# round only the nets of its own new and resized cells do. A trunk net
# never does.
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set rewired {}
if {$eco_round == 1} {
  set rewired $touched
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
      dict set rewired [$net getName] 1
    }
  }
}

set trunk_rule [$block findNonDefaultRule clock_trunk]
set rerouted 0
foreach name [dict keys $rewired] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    error "trunk net $name was changed"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }

  # A net that the patch made before this session, and that no step here
  # touched, is unknown to the incremental global route until one of its
  # pins is joined again
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
puts "$rerouted nets rerouted"

# Every net that this round opened to repair, for the next round
set stream [open $stage_dir/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $stream $name
  }
}
close $stream

global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# Some nets that the patch made get no guides from the incremental global
# route, even with their pins joined again in its window, and the detailed
# router then leaves them open (97 on run R15a). Each gets guides of its
# own, its pins' bounding box and 5 um round it on every signal layer.
set tech [ord::get_db_tech]
set die  [$block getDieArea]
set margin [expr {5 * $dbu}]
set guided 0
foreach name [dict keys $rewired] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"
      || [llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set x_min {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set rect [odb::Rect]
  $rect init [expr {max([$die xMin], $x_min - $margin)}] [expr {max([$die yMin], $y_min - $margin)}] \
    [expr {min([$die xMax], $x_max + $margin)}] [expr {min([$die yMax], $y_max + $margin)}]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set tech_layer [$tech findLayer $layer]
    odb::dbGuide_create $net $tech_layer $tech_layer $rect 0
  }
  incr guided
}
puts "$guided nets given guides of their own"

# ----------------------------------------------------------------------------
# Detailed routing, antennas and fill
# ----------------------------------------------------------------------------

# The trunks are held as in the release's own rounds. A round that
# changed no net routes nothing.
if {$rerouted} {
  set held {}
  foreach net [trunk_nets $block] {
    if {[$net getWire] ne "NULL"} {
      lappend held $net
    }
  }
  set held [hold_trunk_wiring $held]

  set_routing_layers -signal $signal_layers
  detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
  }
  release_trunk_wiring $held
}
check_antennas -report_file $stage_dir/antennas.txt

# Start cells go back to their release status before the fill
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $stage_dir/$top_module.odb

# Extraction for the next round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $stage_dir/$top_module.spef

set markers 0
if {[file exists $stage_dir/route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $stage_dir/route_drc.rpt]]
}
set added 0
set stream [open $stage_dir/added_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
    continue
  }
  puts $stream [$inst getName]
  if {![dict exists $placed_before [$inst getName]]} {
    incr added
  }
}
close $stream
set stream [open $stage_dir/figures.txt w]
puts $stream [format "%-24s %8d" "cells added"    $added]
puts $stream [format "%-24s %8d" "rerouted nets"  $rerouted]
puts $stream [format "%-24s %8d" "router markers" $markers]
close $stream
puts [exec cat $stage_dir/figures.txt]
