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

# SPARE CELLS
# The base layers carry spares for fixes in metal. Each unit's logic gets clusters where its
# cells stand, and each port strip one at its pins' middle. The mixes follow the fixes
# expected there (derived in the specification): control logic takes inverters, NAND, NOR,
# AND-OR and a flop, datapaths more XOR. Spare flops are on clk, the register port's on reg_clk.
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_port_depth 4.32
set spare_mixes {
  control {
    {INVx1_ASAP7_75t_R 2} {BUFx2_ASAP7_75t_R 1} {NAND2x1_ASAP7_75t_R 2} {NOR2x1_ASAP7_75t_R 2}
    {AND2x2_ASAP7_75t_R 1} {OR2x2_ASAP7_75t_R 1} {AOI21x1_ASAP7_75t_R 1} {OAI21x1_ASAP7_75t_R 1}
    {AO21x1_ASAP7_75t_R 1} {AO22x1_ASAP7_75t_R 1} {XOR2x1_ASAP7_75t_R 1} {XNOR2x1_ASAP7_75t_R 1}
    {SDFHx1_ASAP7_75t_R 1 clk}
  }
  register {
    {INVx1_ASAP7_75t_R 2} {BUFx2_ASAP7_75t_R 1} {NAND2x1_ASAP7_75t_R 2} {NOR2x1_ASAP7_75t_R 2}
    {AND2x2_ASAP7_75t_R 1} {OR2x2_ASAP7_75t_R 1} {AOI21x1_ASAP7_75t_R 1} {OAI21x1_ASAP7_75t_R 1}
    {AO21x1_ASAP7_75t_R 1} {AO22x1_ASAP7_75t_R 1} {XOR2x1_ASAP7_75t_R 1} {XNOR2x1_ASAP7_75t_R 1}
    {SDFHx1_ASAP7_75t_R 1 reg_clk}
  }
  datapath {
    {INVx1_ASAP7_75t_R 2} {NAND2x1_ASAP7_75t_R 1} {NOR2x1_ASAP7_75t_R 1} {AND2x2_ASAP7_75t_R 1}
    {AO22x1_ASAP7_75t_R 1} {XOR2x1_ASAP7_75t_R 2} {XNOR2x1_ASAP7_75t_R 2} {SDFHx1_ASAP7_75t_R 1 clk}
  }
}
set spare_clusters {
  {ingress port col_data* control}
  {challenge port chal_data* control}
  {result port res_data* control}
  {register port reg_wdata* register}
  {packer_south unit {u_packer.* {0.5 0.25}} control}
  {packer_north unit {u_packer.* {0.5 0.75}} control}
  {sequencer unit {u_sequencer.* {0.5 0.5}} control}
  {data_store unit {u_data_store.* {0.5 0.5}} datapath}
  {array_south unit {u_array.* {0.5 0.25}} datapath}
  {array_north unit {u_array.* {0.5 0.75}} datapath}
  {weight_store unit {u_weight_store.* {0.5 0.5}} datapath}
  {expander unit {u_expander.* {0.5 0.5}} datapath}
  {sumcheck_south unit {u_sumcheck.* {0.5 0.25}} datapath}
  {sumcheck_north unit {u_sumcheck.* {0.5 0.75}} datapath}
}
set spare_bin 4.32                   ;# um, about the width of a cluster in one row
set spare_search 8.64                ;# um, how far a cluster may stand from its point
