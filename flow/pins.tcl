# ----------------------------------------------------------------------------
# pins.tcl   port groups on their edges
# ----------------------------------------------------------------------------

# A grade that replaces a release in place takes that release's pins, and a
# derivative in an outline of its own takes them scaled to its edges.
if {$pin_abstract eq "" && ([info exists pins_from_abstract] || [info exists pins_scaled_from_abstract])} {
  error "pins: PIN_ABSTRACT names no released abstract"
}
if {$pin_abstract ne ""} {
  source $flow_dir/pins_abstract.tcl
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Edge regions
# ----------------------------------------------------------------------------

set placed_ports {}
foreach group $pin_groups {
  lassign $group edge from to patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq ""} {
    error "pins: no port matches $patterns"
  }
  if {$edge in {left right}} {
    set length $die_height
  } else {
    set length $die_width
  }
  set region [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
  set_io_pin_constraint -pin_names $names -region $region
  lappend placed_ports {*}$names
}

set free_ports {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_ports} {
    lappend free_ports [get_full_name $port]
  }
}
if {$free_ports ne ""} {
  error "pins: no edge for [join $free_ports { }]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance $pin_corner_gap
