# ----------------------------------------------------------------------------
# macros_wide.tcl   wide SRAM banks of both tunnels and their keep-outs
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros by tunnel and bank
# ----------------------------------------------------------------------------

array unset macro_of
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(.*)u_(even|odd)\.} $name -> prefix bank]
      || ![regexp {([0-9]+)[^0-9]*$} $prefix -> tunnel]} {
    error "macros: no tunnel and bank in $name"
  }
  if {[info exists macro_of($tunnel,$bank)]} {
    error "macros: $name and $macro_of($tunnel,$bank) share one place"
  }
  set macro_of($tunnel,$bank) $inst
}
if {[array size macro_of] != 4} {
  error "macros: [array size macro_of] of 4 $macro_master instances found"
}

# ----------------------------------------------------------------------------
# Column geometry
# ----------------------------------------------------------------------------

set master        [[ord::get_db] findMaster $macro_master]
set macro_width   [$master getWidth]
set macro_height  [$master getHeight]
set site_step     [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x0       [$core xMin]
set core_x1       [$core xMax]
set core_y0       [$core yMin]
set core_y1       [$core yMax]

proc site_round {length} {
  return [expr {round($length / $::site_step) * $::site_step}]
}

# Each tunnel's banks face each other across a channel that holds the write
# register, the read multiplexer and the read slots. The two pairs stand back
# to back, separated by their keep-outs alone.
set core_span     [expr {$core_x1 - $core_x0}]
set channel       [site_round [expr {$bank_channel * $dbu}]]
set back_gap      [site_round [expr {2 * $macro_halo * $dbu}]]
set x_pair0       [expr {$core_x0 + [site_round [expr {$ingress_share * $core_span}]]}]
set x_pair1       [expr {$x_pair0 + 2 * $macro_width + $channel + $back_gap}]
set east_strip    [expr {$core_x1 - $x_pair1 - 2 * $macro_width - $channel}]
if {$east_strip < $east_strip_min * $dbu} {
  error "macros: [expr {$east_strip / double($dbu)}] um left east of the banks"
}

set x_of(0,even)  $x_pair0
set x_of(0,odd)   [expr {$x_pair0 + $macro_width + $channel}]
set x_of(1,even)  $x_pair1
set x_of(1,odd)   [expr {$x_pair1 + $macro_width + $channel}]

# The clock pin lies on an M4 track in every orientation.
set clock_box     [[lindex [[$master findMTerm clk] getMPins] 0] getBBox]
set clock_offset  [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set m4_tracks     [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_origin  [lindex $m4_tracks 0]
set track_pitch   [expr {[lindex $m4_tracks 1] - $track_origin}]

proc on_track {y pin_offset origin pitch direction} {
  set shift [expr {($y + $pin_offset - $origin) % $pitch}]
  if {$shift == 0} {
    return $y
  }
  if {$direction > 0} {
    return [expr {$y + $pitch - $shift}]
  }
  return [expr {$y - $shift}]
}

# Tunnel 0 hangs from the north edge (S, FS), its read data at the north end
# beside its re-pacer, and tunnel 1 stands on the south edge (FN, N). The even
# bank has its pins on its east edge and the odd bank on its west edge.
set row_of(0)           [on_track [expr {$core_y1 - $macro_height}] [expr {$macro_height - $clock_offset}] \
                           $track_origin $track_pitch -1]
set row_of(1)           [on_track $core_y0 $clock_offset $track_origin $track_pitch 1]

# A core too low for bands of use above and below edge rows takes both pairs
# in the middle of its height, with the same orientations.
if {[info exists bank_rows] && $bank_rows eq "centred"} {
  set middle_row [expr {$core_y0 + ($core_y1 - $core_y0 - $macro_height) / 2}]
  set row_of(0)  [on_track $middle_row [expr {$macro_height - $clock_offset}] $track_origin $track_pitch 1]
  set row_of(1)  [on_track $middle_row $clock_offset $track_origin $track_pitch 1]
}
set orient_of(0,even)   R180
set orient_of(0,odd)    MX
set orient_of(1,even)   MY
set orient_of(1,odd)    R0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

foreach key [lsort [array names macro_of]] {
  lassign [split $key ,] tunnel bank
  set inst $macro_of($key)
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -exact \
    -location [list [expr {$x_of($key) / double($dbu)}] [expr {$row_of($tunnel) / double($dbu)}]] \
    -orientation $orient_of($key)
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_row_halo
