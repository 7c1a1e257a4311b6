source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Instances of one master, in name order
proc macros_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set named [$inst getName] $inst
    }
  }
  if {![dict size $named]} {
    error "floorplan: no instance of $master_name"
  }
  return [lmap name [lsort -dictionary [dict keys $named]] {dict get $named $name}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macro pins sit on M4 every 0.288 um from 0.048 up, so a bottom edge on the 0.048 um M4 track grid puts each pin on
# a track.
proc track_floor {y} { return [expr {floor($y / 0.048 + 1e-6) * 0.048}] }
proc track_ceil {y} { return [expr {ceil($y / 0.048 - 1e-6) * 0.048}] }

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# MACROS
# Each row runs west to east: the transform's regfile with its pins east, four face-to-face pairs of profile macros,
# and a reorder buffer with its pins west. A pair's two macros face one channel, where the read mux takes the pair's
# word, and pairs meet back to back. Six channels of equal width remain: four pair channels and one on each side of
# the row.
lassign [master_size fakeram_256x64] profile_width profile_height
lassign [master_size fakeregfile_128x64] regfile_width
lassign [master_size fakeram7_256x32] reorder_width reorder_height
set channel [expr {($core_x1 - $core_x0 - $regfile_width - $reorder_width - 8 * $profile_width) / 6.0}]
if {$channel < 8.0} {
  error "floorplan: channels of [format %.2f $channel] um are too narrow for the profile rows"
}

set north_y [track_floor [expr {$core_y1 - $profile_height}]]
set south_y [track_ceil $core_y0]

foreach inst [macros_of fakeram_256x64] {
  if {![regexp {g_row\\?\[(\d)\\?\].*g_macro\\?\[(\d)\\?\]} [$inst getName] -> half slot]} {
    error "floorplan: [$inst getName] names no row and slot"
  }
  set pair [expr {$slot / 2}]
  set left [expr {$core_x0 + $regfile_width + $channel + $pair * (2 * $profile_width + $channel)}]
  if {$slot % 2 == 0} {
    set x $left
    set orientation MY
  } else {
    set x [expr {$left + $profile_width + $channel}]
    set orientation R0
  }
  set y [expr {$half == 0 ? $north_y : $south_y}]
  place_fixed $inst $x $y $orientation
}

lassign [macros_of fakeregfile_128x64] delay_128
lassign [master_size fakeregfile_128x64] regfile_width regfile_128_height
place_fixed $delay_128 $core_x0 [track_floor [expr {$core_y1 - $regfile_128_height}]] MY
lassign [macros_of fakeregfile_64x64] delay_64
place_fixed $delay_64 $core_x0 $south_y MY

lassign [macros_of fakeram7_256x32] reorder_0 reorder_1
set reorder_x [expr {$core_x1 - $reorder_width}]
place_fixed $reorder_0 $reorder_x [track_floor [expr {$core_y1 - $reorder_height}]] R0
place_fixed $reorder_1 $reorder_x $south_y R0

# The track store sits in the middle of the block with its pins west, toward the fitter. A second macro, present
# above 16 tracks, goes back to back east of the first.
lassign [master_size fakeram7_64x256] track_width track_height
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set track_x [expr {($core_x0 + $core_x1) / 2.0 - $track_width / 2.0}]
set track_y [track_floor [expr {$middle_y - $track_height / 2.0}]]
set orientation R0
foreach inst [macros_of fakeram7_64x256] {
  place_fixed $inst $track_x $track_y $orientation
  set track_x [expr {$track_x + $track_width}]
  set orientation MY
}

# PINS
# Pins go in ordered groups on fixed slots. West and east pins use M4 in the middle band between the macro rows.
# South pins use M5, which passes over the macros, on slots clear of the M5 straps.
set band_y0 [expr {$south_y + $profile_height}]
set band_y1 $north_y
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]

proc layer_width {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  return [expr {[$layer getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_side_pins {pins layer x y_center pitch} {
  set width [layer_width $layer]
  set y [expr {$y_center - ([llength $pins] - 1) * $pitch / 2.0}]
  set y [expr {floor(($y - 0.012) / 0.048) * 0.048 + 0.012}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list [format %.3f $x] [format %.3f $y]] \
      -pin_size [list 0.3 $width] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set estimate_pins [concat est_valid est_ready est_last [bus est_antenna 3] [bus est_context 2] [bus est_data 32]]
place_side_pins $estimate_pins M4 0.0 $band_middle 0.48
set reconstruction_pins [concat rec_valid rec_ready rec_last [bus rec_antenna 3] [bus rec_context 2] [bus rec_data 32]]
place_side_pins $reconstruction_pins M4 $die_x1 $band_middle 0.48

# South slots every 0.24 um on the M5 tracks, less those within 0.1 um of a strap pair
set south_slots {}
set strap_span [expr {2 * $grid_m5_width + $grid_m5_spacing}]
for {set x [expr {$core_x0 + 0.5}]} {$x < $core_x1 - 0.5} {set x [expr {$x + 0.24}]} {
  set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
  set phase [expr {fmod($x - $core_x0 - $grid_m5_offset, $grid_m5_pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $grid_m5_pitch}] }
  if {$phase < $strap_span + 0.1 || $phase > $grid_m5_pitch - 0.1} continue
  lappend south_slots $x
}

proc take_south_slot {pin target} {
  upvar south_slots slots
  set best -1
  set distance 1e9
  for {set i 0} {$i < [llength $slots]} {incr i} {
    set d [expr {abs([lindex $slots $i] - $target)}]
    if {$d < $distance} {
      set distance $d
      set best $i
    }
  }
  set x [lindex $slots $best]
  set slots [lreplace $slots $best $best]
  place_pin -pin_name $pin -layer M5 -location [list [format %.3f $x] 0.0] \
    -pin_size [list [layer_width M5] 0.3] -force_to_die_boundary
  return $x
}

# The clock enters at the south centre, with the descriptor port to its west and the register port to its east.
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set descriptor_pins [concat desc_valid desc_ready [bus desc_data 32]]
set control_pins {rst_core_n clk_core clk_reg rst_reg_n scan_en test_mode}
set register_pins [concat reg_req reg_write reg_ack [bus reg_addr 12] [bus reg_wdata 32] [bus reg_rdata 32]]
set centre_pins [concat $descriptor_pins $control_pins $register_pins]
set clock_index [lsearch $centre_pins clk_core]
set clock_slot [lsearch -real -sorted -bisect $south_slots $centre_x]
set first_slot [expr {$clock_slot - $clock_index}]
set centre_slots [lrange $south_slots $first_slot [expr {$first_slot + [llength $centre_pins] - 1}]]
foreach pin $centre_pins x $centre_slots {
  take_south_slot $pin $x
}

# Core chain i runs in the i-th of 15 strips from west to east, so its ports sit at the strip's foot. The clk_reg
# chain's ports sit beside the register port.
set core_chains 15
set strip [expr {($core_x1 - $core_x0) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set target [expr {$core_x0 + ($chain + 0.5) * $strip}]
  set x [take_south_slot "scan_in\[$chain\]" $target]
  take_south_slot "scan_out\[$chain\]" $x
}
set register_end [lindex $centre_slots end]
set x [take_south_slot "scan_in\[15\]" [expr {$register_end + 1.0}]]
take_south_slot "scan_out\[15\]" $x
