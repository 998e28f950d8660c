# ============================================================================
# check_floorplan.tcl  Placed design held to floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization_pct 52.0
set utilization_margin_pct 0.5
set target_aspect          4.0
set aspect_margin          0.005
set minimum_halo           20.0
set hold_reserve_target    20000.0
set channel_target         80.0
set top_signal_layer       Metal5
set top_supply_layer       TopMetal1

set failures 0
proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

# The placed database, unless the session already holds one
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(PLACED_DB)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Utilization at floorplan
# ----------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set instance_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $instance_area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
result [expr {abs($utilization - $target_utilization_pct) <= $utilization_margin_pct}] \
  utilization [format "%.2f%% at floorplan, target %.1f%%" $utilization $target_utilization_pct]
result [expr {abs(100.0 * $target_utilization - $target_utilization_pct) < 1e-6}] \
  utilization_setting "flow sizes the core for [expr {100.0 * $target_utilization}]%"
odb::dbDatabase_destroy $floorplan_db

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach {name box} [list core_outline $core die_outline $die] {
  set aspect [expr {double([$box dx]) / [$box dy]}]
  result [expr {abs($aspect - $target_aspect) <= $aspect_margin * $target_aspect}] $name \
    [format "%.2f x %.2f um, %.3f:1, long edges north and south" [microns [$box dx]] [microns [$box dy]] $aspect]
}

# ----------------------------------------------------------------------------
# Macro rows and orientation
# ----------------------------------------------------------------------------

# Edge that the signal pins face once the macro is placed
proc pins_face {inst} {
  set master [$inst getMaster]
  set south 0
  set north 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      incr south
    } elseif {[$box yMax] == [$master getHeight]} {
      incr north
    } else {
      return other
    }
  }
  if {$south && $north} {
    return other
  }
  set edge [expr {$south ? "south" : "north"}]
  switch -- [$inst getOrient] {
    R0 - MY  { return $edge }
    MX - R180 { return [expr {$edge eq "south" ? "north" : "south"}] }
    default  { return other }
  }
}

proc macro_box {name} {
  return [[find_macro $name] getBBox]
}

set rows {
  north {u_snap0 u_snap1 u_steer u_cov_re u_cov_im}    south
  south {u_factor0 u_factor1 u_white0 u_white1}        north
}
foreach {row names facing} $rows {
  set previous ""
  foreach name $names {
    if {[catch {find_macro $name} inst]} {
      result 0 macro_$name $inst
      continue
    }
    set box [$inst getBBox]
    set faces [pins_face $inst]
    result [expr {$faces eq $facing}] orientation_$name "[$inst getOrient], pins face $faces, want $facing"
    switch -- $row {
      north  { set ok [expr {[$box yMax] == [$core yMax]}]; set where "top [microns [$box yMax]] um" }
      south  { set ok [expr {[$box yMin] == [$core yMin]}]; set where "bottom [microns [$box yMin]] um" }
    }
    if {$previous ne "" && [$box xMin] <= [[[find_macro $previous] getBBox] xMax]} {
      set ok 0
      append where ", not east of $previous"
    }
    result $ok row_$name "$row row, $where"
    set previous $name
  }
}

foreach {west east} {u_snap0 u_snap1 u_factor1 u_white0} {
  set gap [microns [expr {[[macro_box $east] xMin] - [[macro_box $west] xMax]}]]
  result [expr {abs($gap - $channel_target) < 0.5}] channel_$west [format "%.2f um between %s and %s" $gap $west $east]
}


# ----------------------------------------------------------------------------
# Halos and keep-outs
# ----------------------------------------------------------------------------

set soft_area 0.0
set pin_side_depth inf
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set halo [expr {int($minimum_halo * $dbu)}]
  set x1 [expr {[$box xMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set y2 [expr {[$box yMax] + $halo}]

  set intruders 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && $x1 < [$rbox xMax] && [$rbox yMin] < $y2 && $y1 < [$rbox yMax]} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] halo_[$inst getName] "$intruders rows within $minimum_halo um"

  # Hard strip on the pin edge, then the soft strip beyond it
  set pin_edge [expr {[pins_face $inst] eq "south" ? [$box yMin] : [$box yMax]}]
  set hard_depth 0
  set far_edge $pin_edge
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$blockage isSoft] || [$bbox xMin] > [$box xMin] || [$bbox xMax] < [$box xMax]} {
      continue
    }
    if {[$bbox yMax] == $pin_edge} {
      set hard_depth [$bbox getDY]
      set far_edge [$bbox yMin]
    } elseif {[$bbox yMin] == $pin_edge} {
      set hard_depth [$bbox getDY]
      set far_edge [$bbox yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {![$blockage isSoft] || [$bbox xMin] > [$box xMin] || [$bbox xMax] < [$box xMax]} {
      continue
    }
    if {$far_edge != $pin_edge && ([$bbox yMax] == $far_edge || [$bbox yMin] == $far_edge)} {
      set soft_area [expr {$soft_area + double([$bbox getDX]) * [$bbox getDY] / $dbu / $dbu}]
    }
  }
  set pin_side_depth [expr {min($pin_side_depth, [microns $hard_depth])}]
}
result [expr {$pin_side_depth > $minimum_halo}] pin_side_halo [format "at least %.2f um on every pin side" $pin_side_depth]
result [expr {$soft_area >= $hold_reserve_target}] hold_keep_outs [format "%.0f um2 beside the pin sides, target %.0f um2" $soft_area $hold_reserve_target]

# ----------------------------------------------------------------------------
# Block pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [lindex [$bpin getBoxes] 0]
}

set north_west [[macro_box u_snap0] xMax]
set north_east [[macro_box u_snap1] xMin]
set south_west [[macro_box u_factor1] xMax]
set south_east [[macro_box u_white0] xMin]
set middle     [expr {([$die yMin] + [$die yMax]) / 2}]
set clock_window [expr {[$die dy] / 10}]

set misplaced {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend misplaced $name
    continue
  }
  set box [pin_box $bterm]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3}} {
    lappend wrong_layer "$name on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match sample_* $name]} {
    set ok [expr {[$box yMax] == [$die yMax] && $x > $north_west && $x < $north_east}]
  } elseif {[string match report_* $name]} {
    set ok [expr {[$box yMin] == [$die yMin] && $x > $south_west && $x < $south_east}]
  } elseif {$name in {clk_core clk_ring}} {
    set ok [expr {[$box xMin] == [$die xMin] && abs($y - $middle) <= $clock_window}]
  } else {
    set ok [expr {[$box xMin] == [$die xMin]}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] pins off their edge or channel[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
result [expr {![llength $wrong_layer]}] pin_layers "[llength $wrong_layer] pins off Metal2 and Metal3[expr {[llength $wrong_layer] ? ": [lrange $wrong_layer 0 9]" : ""}]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# A placed database has no wires, and a routed one (the ECO's) is read
# through the path iterator, the only way Tcl reaches its shapes
set top_signal [[$tech findLayer $top_signal_layer] getRoutingLevel]
set above_top {}
set path_iterator [odb::new_dbWirePathItr]
set path          [odb::new_dbWirePath]
set path_shape    [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set above 0
  odb::dbWirePathItr_begin $path_iterator $wire
  while {!$above && [odb::dbWirePathItr_getNextPath $path_iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        set above 1
        break
      }
    }
  }
  if {$above} {
    lappend above_top [$net getName]
  }
}
set layer_range [split $signal_layers -]
set settings_ok [expr {$max_layer eq $top_signal_layer && [[$tech findLayer [lindex $layer_range 1]] getRoutingLevel] <= $top_signal && [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel] <= $top_signal}]
result $settings_ok routing_layers "signal $signal_layers, clock $clock_layers, top $max_layer"
result [expr {![llength $above_top]}] signal_wires "[llength $above_top] signal nets above $top_signal_layer"

set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        # A routed grid also holds the kit's own vias
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      lappend supply_layers [$layer getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {"TopMetal2" ni $supply_layers && $top_supply_layer in $supply_layers}] supply_layers "grid on {$supply_layers}"

set supply_pin_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend supply_pin_layers none
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pin_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
result [expr {$supply_pin_layers eq $top_supply_layer}] supply_pins "VDD and VSS pins on {$supply_pin_layers}"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Trace a net back through buffers to the block pin that drives it
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set plain_flops {}
set loose_enable {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master] || [string match sg13g2_dlh* $master]} {
    lappend plain_flops [$inst getName]
  }
  if {[string match sg13g2_sdfrbp* $master]} {
    incr scan_flops
    if {[driving_port [[$inst findITerm SCE] getNet]] ne $scan_enable_port} {
      lappend loose_enable [$inst getName]
    }
  }
}
result [expr {![llength $plain_flops] && $scan_flops > 0}] scan_flops "$scan_flops scan flops, [llength $plain_flops] registers without scan[expr {[llength $plain_flops] ? ": [lrange $plain_flops 0 4]" : ""}]"
result [expr {![llength $loose_enable]}] scan_enable "[llength $loose_enable] scan flops whose SCE is not driven from $scan_enable_port"
puts "NOTE  scan_chains            not judged: the chains are stitched in a later stage"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "floorplan and scan targets met"
