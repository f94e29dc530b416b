# ==========================================================================
# floorplan.tcl : outline, macros, pins, taps, grid and scan flops
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design sre_top
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ==========================================================================
# Outline
# ==========================================================================
# The core is fixed in the settings. The scan-swapped standard cells and
# the macros are summed only to report the utilization of that core.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $fp(site)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_sites [expr {int(round($fp(core_width) / $site_width))}]
set core_rows  [expr {int(round($fp(core_height) / $row_height))}]
if {abs($core_sites * $site_width - $fp(core_width)) > 1e-3 || abs($core_rows * $row_height - $fp(core_height)) > 1e-3} {
  error "floorplan: the core of $fp(core_width) x $fp(core_height) um is not a whole number of sites and rows"
}
set margin $fp(core_margin)

initialize_floorplan -site $fp(site) -rows $core_rows -sites $core_sites -core_space $margin
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $fp(signal_layers) -clock $fp(clock_layers)

set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $core_w $core_h [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]]

# ==========================================================================
# Macros
# ==========================================================================
# Columns run west to east in the order of the data flow, each stacked
# down from the north edge. A macro is found by its master and by the
# instance name of its wrapper.
proc find_macro {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

set halo $fp(macro_halo)
set x    [expr {$core_x + $fp(west_band)}]
set channels {}
foreach {column gap master stack} $fp(macro_columns) {
  if {$gap >= $fp(channel_min)} { lappend channels $x [expr {$x + $gap}] }
  set x [expr {$x + $gap}]
  set y [expr {$core_y + $core_h - $halo}]
  set width 0.0
  foreach {pattern orientation} $stack {
    set inst   [find_macro $block $master $pattern]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set y      [expr {$y - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y - $fp(stack_gap)}]
  }
  set bottom [expr {$y + $fp(stack_gap)}]
  if {$bottom - $core_y < $fp(south_band)} {
    error [format "floorplan: column %s leaves a south band of %.1f um" $column [expr {$bottom - $core_y}]]
  }
  set x [expr {$x + $width}]
}
set east_band [expr {$core_x + $core_w - $x}]
puts [format "floorplan: east band %.1f um" $east_band]
if {$east_band < $fp(east_band)} {
  error [format "floorplan: east band of %.1f um is under %.1f um" $east_band $fp(east_band)]
}

# Each macro keeps its halo free of standard cells.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# ==========================================================================
# M7 reservation
# ==========================================================================
# Chip buses cross the block on M7, so one third of its tracks is blocked
# in evenly spaced vertical stripes over the whole height. The stripes are
# shifted, in whole tracks, to cover as little of the channels between
# macro columns as they can, because the merge logic there routes upwards.
set m7       [$tech findLayer M7]
set m7_pitch [expr {[$m7 getPitch] / double($dbu)}]
set die      [$block getDieArea]
set die_w    [expr {[$die dx] / double($dbu)}]
set stripes  [expr {max(1, int(round($die_w / $fp(m7_stripe_period))))}]
set period   [expr {$die_w / $stripes}]
set tracks   [expr {int(round($period / $m7_pitch / 3.0))}]
set stripe_w [expr {$tracks * $m7_pitch}]

set best_shift 0.0
set best_cover inf
for {set shift 0.0} {$shift < $period} {set shift [expr {$shift + $m7_pitch}]} {
  set cover 0.0
  for {set i 0} {$i < $stripes} {incr i} {
    set left  [expr {fmod($i * $period + $shift, $die_w)}]
    set right [expr {$left + $stripe_w}]
    foreach {low high} $channels {
      set cover [expr {$cover + max(0.0, min($right, $high) - max($left, $low))}]
    }
  }
  if {$cover < $best_cover - 1e-6} {
    set best_cover $cover
    set best_shift $shift
  }
}

for {set i 0} {$i < $stripes} {incr i} {
  set left [expr {fmod($i * $period + $best_shift, $die_w)}]
  set left [expr {min(round($left / $m7_pitch) * $m7_pitch, $die_w - $stripe_w)}]
  odb::dbObstruction_create $block $m7 [expr {round($left * $dbu)}] [$die yMin] \
    [expr {round(($left + $stripe_w) * $dbu)}] [$die yMax]
}
puts [format "floorplan: %d M7 stripes of %d tracks (%.2f um) every %.2f um, %.2f um over channels" \
  $stripes $tracks $stripe_w $period $best_cover]

# ==========================================================================
# Taps
# ==========================================================================
tapcell -distance $fp(tap_distance) -tapcell_master $fp(tap_cell) -endcap_master $fp(tap_cell) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 0

# ==========================================================================
# Pins
# ==========================================================================
# Flow pipeline on the west edge, HA link on the east, the rest south.
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}
set west_ports  [port_names {ev_* ord_* upd_*}]
set east_ports  [port_names {ha_*}]
set south_ports {}
foreach port [port_names *] {
  if {$port ni $west_ports && $port ni $east_ports} { lappend south_ports $port }
}
set_io_pin_constraint -region left:*   -pin_names $west_ports
set_io_pin_constraint -region right:*  -pin_names $east_ports
set_io_pin_constraint -region bottom:* -pin_names $south_ports
place_pins -hor_layers $fp(pin_layer_h) -ver_layers $fp(pin_layer_v) -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# ==========================================================================
# Scan ports under their strips
# ==========================================================================
# Each chain runs up one vertical strip of the core and back down, so its
# scan_in and scan_out are moved to the south edge under that strip, in
# its west and east quarters. The last chain ends in the TAP and takes the
# strip over the TAP pins; the others take the rest in order, west to
# east. The other pins keep the places given above, and a scan port takes
# the nearest track that lies two tracks clear of every other pin.
proc pin_centre_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc nearest_free_track {x tracks taken clearance} {
  set best ""
  foreach track $tracks {
    if {$best ne "" && abs($track - $x) >= abs($best - $x)} continue
    set free 1
    foreach other $taken {
      if {abs($track - $other) < $clearance} { set free 0; break }
    }
    if {$free} { set best $track }
  }
  return $best
}

set die_y  [[$block getDieArea] yMin]
set tracks [[$block findTrackGrid [$tech findLayer $fp(pin_layer_v)]] getGridX]
set taken  {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box yMin] == $die_y} { lappend taken [expr {([$box xMin] + [$box xMax]) / 2}] }
}
set clearance [expr {2 * ([lindex $tracks 1] - [lindex $tracks 0])}]

set strip_w   [expr {$core_w / $scan(chains)}]
set tap_x     [expr {([pin_centre_x tms] + [pin_centre_x tdi] + [pin_centre_x tdo]) / 3.0 / $dbu}]
set tap_strip [expr {min($scan(chains) - 1, int(($tap_x - $core_x) / $strip_w))}]
set strips    {}
for {set strip 0} {$strip < $scan(chains)} {incr strip} {
  if {$strip != $tap_strip} { lappend strips $strip }
}
lappend strips $tap_strip

for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set left [expr {$core_x + [lindex $strips $chain] * $strip_w}]
  foreach {port quarter} [list "scan_in\[$chain\]" 0.25 "scan_out\[$chain\]" 0.75] {
    set x [nearest_free_track [expr {round(($left + $quarter * $strip_w) * $dbu)}] $tracks $taken $clearance]
    lappend taken $x
    place_pin -pin_name $port -layer $fp(pin_layer_v) -pin_size $fp(pin_size) \
      -location [list [expr {$x / double($dbu)}] [expr {$die_y / double($dbu)}]] -force_to_die_boundary
  }
}
puts [format "floorplan: scan ports under %d strips of %.2f um, the last chain's under strip %d" \
  $scan(chains) $strip_w $tap_strip]

# ==========================================================================
# Pins of an earlier release
# ==========================================================================
# A release that drops into an earlier one's place takes every signal pin
# exactly as that release has it, from a list made off its routed DEF.
if {[info exists fp(pin_file)]} {
  source $fp(pin_file)
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
  }
  if {[llength $fp(pins)] != $signal_ports} {
    error "floorplan: $fp(pin_file) places [llength $fp(pins)] of $signal_ports signal pins"
  }
  foreach pin $fp(pins) {
    lassign $pin name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: no port $name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
      expr {round($value * $dbu)}
    }]
    $bpin setPlacementStatus PLACED
  }
  puts "floorplan: [llength $fp(pins)] pins from $fp(pin_file)"
}

# ==========================================================================
# Power grid and scan flops
# ==========================================================================
source [file join [file dirname [info script]] pdn.tcl]
swap_scan_flops $block

# ==========================================================================
# Results
# ==========================================================================
write_db  $out/floorplan.odb
write_def $out/floorplan.def
