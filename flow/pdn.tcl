source [file join [file dirname [info script]] grid.tcl]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over cells and macros alike, and a mesh on M8 and M9 for the bumps, joined
# to M6 through M7. The M8 and M9 straps reach the die edge, so the bumps of the outer rows land on them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing -pitch $grid_m5_pitch \
  -offset $grid_m5_offset
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing -pitch $grid_m6_pitch \
  -offset $grid_m6_offset
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing -pitch $grid_m7_pitch \
  -offset $grid_m7_offset
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -spacing $grid_m8_spacing -pitch $grid_m8_pitch \
  -offset $grid_m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $grid_m9_width -spacing $grid_m9_spacing -pitch $grid_m9_pitch \
  -offset $grid_m9_offset -extend_to_boundary

# Sparse cuts for the router's sake. It keeps each worker's copy of the fixed shapes until a batch of a quarter of the
# die's workers ends, so its memory follows the cut count: with pdngen's dense arrays (V1 every 36 nm along each row,
# up to 306 cuts at a strap crossing) it passed 45 GB. The drop through these vias is small beside the rails' own.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and pdngen puts them 34 nm apart. V8 cuts must be at least 0.114 um apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.312
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.342

# MACRO GRIDS
# The SRAMs' supply pins run on M4 under the core's M5 straps, which take them with V4. A regfile is only 8.4 um
# wide, so the core's straps cross it once or twice, and the one in the south-west corner, farthest from a VSS bump,
# dropped most. The regfiles get M5 straps of their own every 1.08 um. No pin slot lies over them.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}
