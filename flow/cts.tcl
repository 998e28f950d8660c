# ============================================================================
# cts.tcl  Clock trees, SRAM clocks and timing repair at two corners
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] figures.tcl]
set stage_dir $::env(BUILD_DIR)/cts
file mkdir $stage_dir
set_thread_count $threads

read_db $::env(BUILD_DIR)/scan/$top_module.odb

# ----------------------------------------------------------------------------
# Corners and constraints
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_constraints $::env(SDC_FUNC)
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock trunks route on Metal4 and Metal5 only, so clock wires are
# estimated with those layers' resistance and capacitance in place of the
# platform's clock value, which is about four times as resistive
set_wire_rc -clock -layers {Metal4 Metal5}

set repair_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdfbbp_1
}
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the build
# and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {clk_core clk_ring}} {
      continue
    }
    lappend sram_clocks $iterm [$net getName]
    $iterm disconnect
  }
}
puts "[expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the clock nets"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_fishbone.tcl]

# clk_ring keeps the tool's tree. The library's fanout limit of 8 binds
# clock nets too, so leaf clusters hold at most 8 sinks. The trunk rule is
# assigned before routing, since repair on nets that carry a rule has
# failed (ODB-0445). Long-wire repair is left off, because it buffers the
# long runs of the clk_core tree and breaks its level count.
set cts_buffers  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size 8
set cluster_diameter 60
set buffer_distance  100

clock_tree_synthesis \
  -clk_nets clk_ring \
  -root_buf sg13g2_buf_16 \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance \
  -balance_levels \
  -apply_ndr none \
  -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Clock nets over the fanout limit
# ----------------------------------------------------------------------------

# The tree builder leaves the first level under some clock gates with 16
# loads, and repair_design does not touch clock nets. Such a net gets one
# buffer for every 8 loads, west to east, so that each load keeps the same
# number of levels.
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x [$iterm getName]]
    }
  }
  if {[llength $loads] <= $cluster_size} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set start 0} {$start < [llength $loads]} {incr start $cluster_size} {
    set group [lrange $loads $start [expr {$start + $cluster_size - 1}]]
    set pins [get_pins [lmap item $group {lindex $item 1}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_split_buffer -net_name clock_split_net
    [[$block findITerm [lindex $group 0 1]] getNet] setSigType CLOCK
  }
  incr split_nets
}
puts "$split_nets clock nets split to $cluster_size loads each"

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

set scan_masters [dict values $scan_twins]

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

# The net at the top of the buffer chain above a net
proc root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Leaf buffers under one root net: buffers that drive register clock pins
proc leaf_buffers {root_name} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set drives_sink 0
    foreach iterm [$output getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $::scan_masters} {
        set drives_sink 1
      }
    }
    if {$drives_sink && [[root_net $output] getName] eq $root_name} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# A buffer of the leaf's own size, beside the macro pin, driven by the net
# that drives the nearest leaf buffer with room on that net
set index 0
foreach {iterm net_name} $sram_clocks {
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set ranked {}
  foreach leaf [leaf_buffers $net_name] {
    lassign [$leaf getLocation] x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  set chosen ""
  foreach item [lsort -integer -index 0 $ranked] {
    set leaf [lindex $item 1]
    set parent [[$leaf findITerm A] getNet]
    if {[input_count $parent] < $cluster_size} {
      set chosen $leaf
      break
    }
  }
  if {$chosen eq ""} {
    error "no leaf buffer under $net_name with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set macro_buffer [odb::dbInst_create $block [$chosen getMaster] sram_clock_buffer_$index]
  $macro_buffer setLocation $pin_x $pin_y
  $macro_buffer setPlacementStatus PLACED
  [$macro_buffer findITerm A] connect $parent
  set macro_net [odb::dbNet_create $block sram_clock_$index]
  $macro_net setSigType CLOCK
  [$macro_buffer findITerm X] connect $macro_net
  $iterm connect $macro_net
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] hangs on [$parent getName] beside [$chosen getName]"
  incr index
}

global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated branches brought level with the free tree
# ----------------------------------------------------------------------------

# The tree builder balances the clock gates' own pins, not the registers
# behind them, which leaves the shallow gated branches early. A buffer
# ahead of such a gate delays its whole branch, one step per pass, until
# every branch starts within the goal of the latest register.

# The clock gate above a register clock pin, or "free" where there is none
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    if {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      error "clock path of [$iterm getName] passes [$driver getName] ([[$driver getMaster] getName])"
    }
    set net [$input getNet]
  }
  return free
}

proc branch_arrivals {} {
  set branches [dict create]
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set gate [gate_above [sta::sta_to_db_pin $pin]]
    dict lappend branches $gate [get_property $pin arrival_max_rise]
  }
  return $branches
}

set skew_goal    0.40
set buffer_delay 0.10
set skew_buffers 0
for {set pass 0} {$pass < 8} {incr pass} {
  set branches [branch_arrivals]
  set latest 0.0
  set earliest inf
  dict for {gate times} $branches {
    set latest   [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
    set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$times])}]
  }
  puts [format "pass %d: register clock arrivals %.3f to %.3f ns" $pass $earliest $latest]
  set raised 0
  dict for {gate times} $branches {
    if {$gate eq "free"} {
      continue
    }
    set first [tcl::mathfunc::min {*}$times]
    set last  [tcl::mathfunc::max {*}$times]
    if {$first < $latest - $skew_goal && $last + $buffer_delay <= $latest} {
      set clock_pin [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$clock_pin getName]] \
        -buffer_name skew_buffer_$skew_buffers -net_name skew_net_$skew_buffers
      [$clock_pin getNet] setSigType CLOCK
      incr skew_buffers
      incr raised
    }
  }
  if {!$raised} {
    break
  }
  estimate_parasitics -placement
}
puts "$skew_buffers buffers added ahead of clock gates"

detailed_placement
estimate_parasitics -placement

tee -file $stage_dir/clock_tree.txt {report_clock_skew -digits 3}
tee -file $stage_dir/clock_tree.txt -append {report_clock_latency -digits 3}

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis $test_ports
estimate_parasitics -placement
write_db $stage_dir/${top_module}_tree.odb

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Each setup move costs seconds on this block, and the worst paths wait
# for the RTL, so repair works on the worst path alone, for a few passes.
# Setup is repaired in func mode, with the test ports held off, so that
# the shift paths do not compete at the func clock. Hold is repaired with
# them free, which times the shift paths too, at both corners in one pass.
# The SRAM inputs need their hold at the slow corner, where the macros ask
# the most.
set hold_margin 0.08

repair_design
set_case_analysis 0 $test_ports
repair_timing -setup -repair_tns 0 -max_passes 5 -verbose
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
estimate_parasitics -placement

write_db $stage_dir/$top_module.odb

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set_case_analysis 0 $test_ports
write_figures $stage_dir/figures.txt

set reports {
  {report_clock_skew -digits 3}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -scenes slow -group_path_count 5 -format end}
  {report_checks -path_delay min -scenes slow -group_path_count 5 -format end}
  {report_checks -path_delay min -scenes fast -group_path_count 5 -format end}
}
file delete $stage_dir/timing.txt
foreach report $reports {
  tee -file $stage_dir/timing.txt -append $report
}
