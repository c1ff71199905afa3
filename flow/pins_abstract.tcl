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
