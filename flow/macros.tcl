# ============================================================================
# macros.tcl  SRAM rows, halos and hold-cell keep-outs
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $::env(BUILD_DIR)/macros
file mkdir $stage_dir
set_thread_count $threads

read_db $::env(BUILD_DIR)/floorplan/$top_module.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc to_dbu {microns} {
  return [expr {int(round($microns * $::dbu))}]
}

# ----------------------------------------------------------------------------
# Orientation from the pin edge in the LEF
# ----------------------------------------------------------------------------

# Edge of the master that holds every signal pin, in R0
proc pin_edge {master} {
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      lappend edges south
    } elseif {[$box yMax] == [$master getHeight]} {
      lappend edges north
    } else {
      lappend edges other
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1 || $edges eq "other"} {
    error "[$master getName] has signal pins on edges {$edges}, not on one horizontal edge"
  }
  return $edges
}

proc orientation_facing {master side} {
  return [expr {[pin_edge $master] eq $side ? "R0" : "MX"}]
}

# Edge that the pins of a placed macro face
proc pins_facing {inst} {
  set edge [pin_edge [$inst getMaster]]
  if {[$inst getOrient] eq "MX"} {
    return [expr {$edge eq "south" ? "north" : "south"}]
  }
  return $edge
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Place one row on the north or south core edge: each anchored group is
# packed from the core edge that anchors it
proc place_row {groups level pins_facing} {
  global block core site_width macro_gap channel_width
  foreach {anchor names} $groups {
    set items {}
    set span 0
    set previous ""
    foreach name $names {
      if {$name eq "channel"} {
        set span [expr {$span + [to_dbu $channel_width]}]
      } else {
        set inst [find_macro $name]
        if {$previous ne "" && $previous ne "channel"} {
          set span [expr {$span + [to_dbu $macro_gap]}]
        }
        lappend items $inst $span
        set span [expr {$span + [[$inst getMaster] getWidth]}]
      }
      set previous $name
    }
    if {$anchor eq "west"} {
      set start [$core xMin]
    } else {
      set start [expr {[$core xMax] - $span}]
      set site [to_dbu $site_width]
      set start [expr {[$core xMin] + (($start - [$core xMin]) / $site) * $site}]
    }
    foreach {inst offset} $items {
      set master [$inst getMaster]
      if {$level eq "north"} {
        set y [expr {[$core yMax] - [$master getHeight]}]
      } else {
        set y [$core yMin]
      }
      $inst setOrient [orientation_facing $master $pins_facing]
      $inst setLocation [expr {$start + $offset}] $y
      $inst setPlacementStatus FIRM
    }
  }
}

set site [core_site]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

place_row $north_row north south
place_row $south_row south north

check_macros

# ----------------------------------------------------------------------------
# Halos and keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The pin side gets a deeper hard halo for pin access, ending on a row
# boundary. Beyond it lies a soft keep-out of whole rows that global
# placement leaves empty, so that the hold delay cells of the SRAM inputs
# can be legalized there later.
set pin_edge_length 0
foreach inst [macro_instances] {
  set pin_edge_length [expr {$pin_edge_length + [[$inst getBBox] getDX]}]
}
set pin_edge_length [expr {double($pin_edge_length) / $dbu}]
set hold_rows  [expr {int(ceil($hold_reserve_um2 / $pin_edge_length / $row_height))}]
set hold_depth [to_dbu [expr {$hold_rows * $row_height}]]
set row        [to_dbu $row_height]

set soft_area 0.0
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] - [to_dbu $macro_halo], [$core xMin])}]
  set x2 [expr {min([$box xMax] + [to_dbu $macro_halo], [$core xMax])}]
  if {[pins_facing $inst] eq "south"} {
    set edge  [$box yMin]
    set sense -1
  } else {
    set edge  [$box yMax]
    set sense 1
  }

  set rows_out [expr {double($edge + $sense * [to_dbu $pin_side_halo] - [$core yMin]) / $row}]
  set rows_out [expr {int($sense > 0 ? ceil($rows_out) : floor($rows_out))}]
  set halo_end [expr {[$core yMin] + $rows_out * $row}]
  set hold_end [expr {$halo_end + $sense * $hold_depth}]

  odb::dbBlockage_create $block $x1 [expr {min($edge, $halo_end)}] $x2 [expr {max($edge, $halo_end)}]
  set keep_out [odb::dbBlockage_create $block $x1 [expr {min($halo_end, $hold_end)}] $x2 [expr {max($halo_end, $hold_end)}]]
  $keep_out setSoft
  set soft_area [expr {$soft_area + double($x2 - $x1) * $hold_depth / $dbu / $dbu}]
}

puts [format "hold keep-outs: %d rows deep, %.0f um2 in total" $hold_rows $soft_area]
if {$soft_area < $hold_reserve_um2} {
  error "hold keep-outs hold $soft_area um2, less than $hold_reserve_um2 um2"
}

write_db $stage_dir/$top_module.odb
