# GRID PATTERN
# Shared by the power grid and the pin placer, which keeps south pins off the M5 straps. Lengths in microns, offsets
# from the core's lower left corner.
set grid_m5_width 0.12
set grid_m5_spacing 0.072
set grid_m5_pitch 5.4
set grid_m5_offset 0.3

set grid_m6_width 0.288
set grid_m6_spacing 0.096
set grid_m6_pitch 5.4
set grid_m6_offset 0.513

# The deck caps M7 at 0.64 um and bars widths that are even multiples of 32 nm, so M7 takes 0.608 um straps three
# times as often as the 1.9 um ones that broke the cap, for about the same metal.
set grid_m7_width 0.608
set grid_m7_spacing 1.192
set grid_m7_pitch 3.6
set grid_m7_offset 2.0

# M7 to M9 have no more than M4's sheet resistance in this kit, so the upper straps are as wide as the rules allow
# (2.0 um on M8 and M9) and twice as dense as a plain mesh.
set grid_m8_width 2.0
set grid_m8_spacing 1.0
set grid_m8_pitch 6.0
set grid_m8_offset 3.0

set grid_m9_width 2.0
set grid_m9_spacing 1.0
set grid_m9_pitch 6.0
set grid_m9_offset 3.0
