# ----------------------------------------------------------------------------
# macros.tcl   SRAM rows of both tunnels and their keep-outs
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros by tunnel, bank and half
# ----------------------------------------------------------------------------

# Tunnel n is the last number in the buffer's instance path; the bank and
# half follow from the wrapper names u_even_low to u_odd_high.
array unset macro_of
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(.*)(even|odd)_(low|high)} $name -> prefix bank half]
      || ![regexp {([0-9]+)[^0-9]*$} $prefix -> tunnel]} {
    error "macros: no tunnel, bank and half in $name"
  }
  if {[info exists macro_of($tunnel,$bank,$half)]} {
    error "macros: $name and $macro_of($tunnel,$bank,$half) share one place"
  }
  set macro_of($tunnel,$bank,$half) $inst
}
if {[array size macro_of] != 8} {
  error "macros: [array size macro_of] of 8 $macro_master instances found"
}

# ----------------------------------------------------------------------------
# Row geometry
# ----------------------------------------------------------------------------

set master        [[ord::get_db] findMaster $macro_master]
set macro_width   [$master getWidth]
set macro_height  [$master getHeight]
set site_step     [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x0       [$core xMin]
set core_x1       [$core xMax]
set core_y0       [$core yMin]
set core_y1       [$core yMax]

# Each half is a pair whose pin edges face across the channel. The ingress
# strip in the west and the FIFO read sides in the east take fixed shares of
# the width, and the gap between the halves takes what is left.
set core_span     [expr {$core_x1 - $core_x0}]
set channel       [expr {round($macro_channel * $dbu / $site_step) * $site_step}]
set x_even_low    [expr {$core_x0 + round($ingress_share * $core_span / $site_step) * $site_step}]
set x_row_end     [expr {$core_x1 - round($east_share * $core_span / $site_step) * $site_step}]
set half_gap      [expr {(($x_row_end - $x_even_low - 4 * $macro_width - 2 * $channel) / $site_step) * $site_step}]
if {$half_gap < 2 * $macro_halo * $dbu} {
  error "macros: the core is too narrow for both halves ([expr {$half_gap / double($dbu)}] um between them)"
}
set x_of(even,low)  $x_even_low
set x_of(odd,low)   [expr {$x_even_low + $macro_width + $channel}]
set x_of(even,high) [expr {$x_of(odd,low) + $macro_width + $half_gap}]
set x_of(odd,high)  [expr {$x_of(even,high) + $macro_width + $channel}]

# The clock pin lies on an M4 track in every orientation: the macro is moved
# inwards by less than one track pitch where needed.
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

# Tunnel 0 hangs from the north edge (S, FS) and tunnel 1 stands on the south
# edge (FN, N), so that the clock and control pins of both face the centre.
set y_north [on_track [expr {$core_y1 - $macro_height}] [expr {$macro_height - $clock_offset}] \
               $track_origin $track_pitch -1]
set y_south [on_track $core_y0 $clock_offset $track_origin $track_pitch 1]

set row_of(0)            $y_north
set row_of(1)            $y_south
set orient_of(0,even)    R180
set orient_of(0,odd)     MX
set orient_of(1,even)    MY
set orient_of(1,odd)     R0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

foreach key [lsort [array names macro_of]] {
  lassign [split $key ,] tunnel bank half
  set inst $macro_of($key)
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -exact \
    -location [list [expr {$x_of($bank,$half) / double($dbu)}] [expr {$row_of($tunnel) / double($dbu)}]] \
    -orientation $orient_of($tunnel,$bank)
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_row_halo
