# TIMING CORNERS
set modes {func constraints/rsu_compact/func.sdc shift constraints/rsu_compact/shift.sdc}

# FLOORPLAN
# The die is at most 90% of the 1.0 GHz part's at 1.25:1, so the core is fixed at
# 722 rows of 4,514 sites (243.756 x 194.940 um) and the die at 249.156 x 199.260 um
# (49,647 um2). Starting utilization follows from A0's netlist: 62.42%.
set core_outline {722 4514}
set target_utilization 0.624

# MACRO COLUMNS
# The data pair stands back to back: its outer column faces the packer channel, which
# takes the outer banks' registers, and only its inner column faces the band. The weight
# pair faces the band as in A0, since back to back its outer banks' buses crossed both
# columns on M6 and overflowed there. Widths are derived in the specification.
set store_pairs {data back_to_back weight facing}
set pair_gap 2.16                    ;# two back halos, so no row is left between the columns
set transpose_gap 0.72               ;# 46.8 + 0.72 is a whole number of 2.16 um steps
set transpose_slit_end_inset 0.0     ;# closed from macro to macro, since their pins face east only

# CHANNELS, WEST TO EAST
set ingress_band 8.64
set packer_channel 36.72
set weight_channel 7.56
set east_band 19.44
set array_band_min 66.4              ;# the band's cells at 0.62, the keep-outs inside the measured density
set port_register_depth 6.48

# PINS
# The pins keep A0's edges, order and layers, and move to the same fraction of the
# shorter edges (LAYOUT_PIN_SOURCE names A0's pin layout).
set pins_scaled 1

# POWER GRID
set power_sources_copy signoff/rsu_compact.power.toml

# PLACEMENT
# Timing-driven placement keeps none of its own buffers: in A0 they were 18,202 inverter
# and buffer pairs, and the repairs after it reach the same setup with fewer cells.
# A lower density than A0's spreads the band, whose vertical layers overflowed at 0.62.
set place_keep_resize 0
set place_density 0.60
