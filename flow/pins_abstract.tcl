# ----------------------------------------------------------------------------
# pins_abstract.tcl   every signal pin where a released abstract has it
# ----------------------------------------------------------------------------

# A grade that replaces a release in place keeps that release's pins: each
# signal pin gets the layer and rectangle that the release's LEF abstract
# gives it, and the pin placer does not run. Supply pins come from the power
# grid. A port that the abstract lacks, or a pin that the design lacks, stops
# the run.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc abstract_pins {path} {
  set stream [open $path r]
  set pins {}
  set name {}
  set use SIGNAL
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        if {$name eq ""} {
          set ::abstract_size [list [lindex $words 1] [lindex $words 3]]
        }
      }
      PIN {
        set name  [lindex $words 1]
        set use   SIGNAL
        set layer {}
        set rects {}
      }
      USE {
        set use [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$name eq ""} {
          continue
        }
        if {$layer eq "" || [llength $words] != 6} {
          close $stream
          error "pins: unreadable rectangle in $path: $line"
        }
        lappend rects [list $layer {*}[lrange $words 1 4]]
      }
      END {
        if {$name ne "" && [lindex $words 1] eq $name} {
          if {$use eq "SIGNAL" || $use eq "CLOCK"} {
            if {[llength $rects] != 1} {
              close $stream
              error "pins: $name has [llength $rects] rectangles in $path, expected 1"
            }
            dict set pins $name [lindex $rects 0]
          }
          set name {}
        }
      }
    }
  }
  close $stream
  if {[dict size $pins] == 0} {
    error "pins: no signal pin in $path"
  }
  return $pins
}

set reference_pins [abstract_pins $pin_abstract]

# Scaled pins
# Each pin keeps its edge, layer and size and takes the same fraction of its
# edge on this die, on the nearest track of its layer. Along each edge the
# pins keep their order, at least two tracks apart.
if {[info exists pins_scaled_from_abstract]} {
  if {![info exists ::abstract_size]} {
    error "pins: no SIZE in $pin_abstract"
  }
  lassign $::abstract_size old_width old_height
  set die        [$block getDieArea]
  set new_width  [expr {[$die xMax] / double($dbu)}]
  set new_height [expr {[$die yMax] / double($dbu)}]

  set on_edge {}
  dict for {name rect} $reference_pins {
    lassign $rect layer_name x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set gaps [list west $x east [expr {$old_width - $x}] south $y north [expr {$old_height - $y}]]
    set edge west
    foreach {side gap} $gaps {
      if {$gap < [dict get $gaps $edge]} {
        set edge $side
      }
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    dict lappend on_edge $edge [list $along $name]
  }

  # End of each pin's group along its edge, as a fraction of the edge
  proc group_end {name} {
    foreach group $::pin_groups {
      lassign $group side from to patterns
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          return $to
        }
      }
    }
    error "pins: $name is in no pin group"
  }

  dict for {edge entries} $on_edge {
    set placed_pins {}
    set previous {}
    foreach entry [lsort -real -index 0 $entries] {
      lassign $entry along name
      lassign [dict get $reference_pins $name] layer_name x0 y0 x1 y1
      set grid [$block findTrackGrid [$tech findLayer $layer_name]]
      if {$edge in {west east}} {
        set tracks [$grid getGridY]
        set length $new_height
        set scale  [expr {$new_height / $old_height}]
      } else {
        set tracks [$grid getGridX]
        set length $new_width
        set scale  [expr {$new_width / $old_width}]
      }
      set origin [lindex $tracks 0]
      set pitch  [expr {[lindex $tracks 1] - $origin}]
      set track  [expr {round(($along * $scale * $dbu - $origin) / double($pitch))}]
      if {$previous ne "" && $track < $previous + 2} {
        set track [expr {$previous + 2}]
      }
      set previous $track
      set last_track [expr {int(floor(([group_end $name] * $length * $dbu - $origin) / double($pitch)))}]
      lappend placed_pins [list $name $track $last_track $origin $pitch]
    }

    # A dense run that the two-track rule pushed past the end of its group
    # moves back, pin by pin, two tracks apart.
    set next {}
    for {set index [expr {[llength $placed_pins] - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $placed_pins $index] name track last_track origin pitch
      set limit $last_track
      if {$next ne "" && $next - 2 < $limit} {
        set limit [expr {$next - 2}]
      }
      if {$track > $limit} {
        set track $limit
        lset placed_pins $index 1 $track
      }
      set next $track
    }

    foreach placed $placed_pins {
      lassign $placed name track last_track origin pitch
      lassign [dict get $reference_pins $name] layer_name x0 y0 x1 y1
      set centre [expr {($origin + $track * $pitch) / double($dbu)}]

      set half_x [expr {($x1 - $x0) / 2.0}]
      set half_y [expr {($y1 - $y0) / 2.0}]
      switch -- $edge {
        west  { set rect [list $layer_name 0 [expr {$centre - $half_y}] [expr {$x1 - $x0}] [expr {$centre + $half_y}]] }
        east  { set rect [list $layer_name [expr {$new_width - ($x1 - $x0)}] [expr {$centre - $half_y}] $new_width [expr {$centre + $half_y}]] }
        south { set rect [list $layer_name [expr {$centre - $half_x}] 0 [expr {$centre + $half_x}] [expr {$y1 - $y0}]] }
        north { set rect [list $layer_name [expr {$centre - $half_x}] [expr {$new_height - ($y1 - $y0)}] [expr {$centre + $half_x}] $new_height] }
      }
      dict set reference_pins $name $rect
    }
  }
}

set missing {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $reference_pins $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $reference_pins $name] layer_name x0 y0 x1 y1
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pins: no layer $layer_name for $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus PLACED
  dict unset reference_pins $name
  incr placed
}
if {$missing ne ""} {
  error "pins: no pin in $pin_abstract for [join $missing { }]"
}
if {[dict size $reference_pins]} {
  error "pins: $pin_abstract has pins that the design lacks: [join [dict keys $reference_pins] { }]"
}
puts "pins: $placed pins placed from $pin_abstract"
