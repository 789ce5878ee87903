set design rsu

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set site asap7sc7p5t
set thread_count 4

# TIMING CORNERS
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
set report_corner slow
set modes {func constraints/func.sdc shift constraints/shift.sdc}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# FLOORPLAN
set aspect 1.25                      ;# width over height, of the core and of the die
set target_utilization 0.56          ;# cells after the scan swap plus macros, over the core
set core_margin {2.70 2.16}          ;# core to die edge in x and y, in the same ratio

# The outline was sized from the netlist of the RTL freeze (commit 6e3b9b2) and is fixed
# since: 762 rows of 4,766 sites, die 262.764 x 210.060 um. A later netlist keeps it.
set core_outline {762 4766}
set row_halo {0.54 1.08}             ;# rows kept clear of macro sides and ends

# MACRO GROUPS
set transpose_master fakeram7_64x256
set store_master fakeram_256x128
set data_store_pattern {*data_store*}
set weight_store_pattern {*weight_store*}

# CHANNELS, WEST TO EAST
# Widths are derived in the specification (floorplan). The array band takes what is left.
set ingress_band 12.96               ;# pins to the transpose column, port registers
set packer_channel 34.56             ;# transpose pins to the first data column
set data_channel 8.64                ;# behind the inner data column
set weight_channel 10.80             ;# behind the inner weight column
set east_band 19.44                  ;# last weight column to the pins, port registers
set array_band_min 68.1              ;# every cell placed in the band, at the placement density
set transpose_gap 2.16               ;# two row halos, so no row is left between them
set transpose_slit_layers {M1 M2 M3 M4}
set transpose_slit_inset 0.288       ;# um, six M4 pitches
set transpose_slit_end_inset 0.288   ;# um, from the macros' ends
set store_gap 23.76                  ;# between stacked store macros, derived in the specification
set store_pairs {data facing weight facing}  ;# or back_to_back, the outer column facing away from the band
set pair_gap 0.0                     ;# between a back-to-back pair's columns

# PORT REGISTERS
# Registers of the port skid buffers stay in a strip along their edge.
set port_registers {
  west {u_packer.u_ingress.*}
  east {u_challenge_port.u_ingress.* u_result_port.u_egress.*}
}
set port_register_depth 10.8

# MACRO HALOS
# The pin edge keeps global placement out of a strip that holds each output's
# read register and five hold buffers an input at half density, so that later
# repair and the ECO find room beside the pins.
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_R
set read_register_cell SDFHx1_ASAP7_75t_R
set pin_edge_density 0.5
set back_halo 1.08                   ;# keep-out on the three other edges

# PINS
set pins_west {col_*}
set pins_east {chal_* res_*}
set pins_north {reg_* scan_* clk reg_clk rst_core_n rst_reg_n}
set pin_layers_west_east {M4 M6}
set pin_layers_north {M5 M7}
set pin_spacing 0.5                  ;# um, spreads each bus along its edge
set pins_scaled 0                    ;# 1: LAYOUT_PIN_SOURCE's pins moved to the same fraction of this die's edges
set clock_pin clk
set clock_pin_layer M5

# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7
set supply_layers {M8 M9}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25                  ;# well taps at most 30 um from any cell

# POWER GRID
set ir_volts 0.70                    ;# typical corner
set macro_power_w 0.006              ;# each SRAM, estimate
set ir_limit_pct 3.0
set bump_pitch 50.0
set bump_origin {12.5 12.5}          ;# first VDD pad centre
set bump_size 16.0
set bump_points_per_strap 4
set bump_point_size 1.5              ;# one strap width
set power_sources_copy signoff/rsu.power.toml
set strap_m5 {0.12 2.7 0.300}        ;# width pitch offset
set strap_m6 {0.288 5.4 0.513}
set strap_m7 {0.544 5.4 2.0}
set strap_m8 {1.6 5.4 1.0}
set strap_m9 {1.5 5.0 0.7}           ;# 1.0 um apart, as M9 needs between wide straps
set macro_strap_m5 {0.12 2.7 0.6}    ;# joins every macro supply pin
set macro_strap_m6 {0.288 21.6 0.6}  ;# M6 is the only horizontal signal layer over a macro
set macro_strap_m7 {0.544 5.4 1.0}
set macro_grid_halo 0.54
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set layer_resistance_m8 8.4e-3       ;# extraction rules, ohm per um
set layer_resistance_m9 8.9e-3

# SCAN
set scan_swap_cells {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains 8
set scan_chain_clocks {clk clk clk clk clk clk clk reg_clk}
set scan_out_cell AND2x2_ASAP7_75t_R
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24
set sync_first_stage_patterns {*sync.stage1*}  ;# rsu_sync first stage, also in rsu_reset_sync

# PLACEMENT
set place_density 0.62
set store_gap_density 10            ;# percent, in channels that cross the store columns
set store_gap_entry 6.48            ;# um, the cap's reach beyond the columns
set store_channel_density {}        ;# store pattern and percent, for the channel behind its inner column
set place_seed 1
set place_keep_resize {}             ;# overflow below which timing-driven placement keeps its buffers, {} for the default

# SPEED GRADE
# A grade's file of the same name follows and replaces the settings that the grade changes.
if {[info exists ::env(LAYOUT_GRADE)] && $::env(LAYOUT_GRADE) ne ""} {
  source flow/$::env(LAYOUT_GRADE)/[file tail [info script]]
}
