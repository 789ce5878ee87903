# CLOCK TREE
set thread_count 8                   ;# tree, repair and routing stages
set clock_ports {clk reg_clk}
set clock_wire_layer M5              ;# the platform's clock estimate is 51 ohm/um, M5 has 19
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_sink_slew 75               ;# ps at SS, for 60 ps at TT
set clock_max_skew 30

# CLOCK GATES
# An ICGx1 at SS reaches 100 ps at about 7 fF, so each gate is sized up until it
# drives its subtree within this slew. ICGx2 drives no harder than ICGx1.
set clock_gate_sizes {ICGx1 ICGx3 ICGx4 ICGx5 ICGx8DC}
set clock_gate_slew 80               ;# ps at SS

# MACRO CLOCKS
# The SRAM clock pins are taken off before the tree, so that the builder makes no
# tree of their own, and each is hung after it on a buffer beside the macro. The
# buffer is fed from the tree net this many levels above the nearest leaf net.
set macro_clock_pin clk
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_levels 2

# REPAIR AFTER THE TREE
set setup_margin 0
set recovery_setup_margin 30         ;# ps at SS, kept through detailed routing
set hold_margin 5                    ;# ps, at both corners
set hold_buffer_percent 10
set hold_buffer_prefix hold          ;# the repair's own names, hold<N>
set hold_delay_cells {}
set hold_repair_options {}           ;# the router's own options, from the tool layer
if {[info exists ::env(LAYOUT_HOLD_OPTIONS)]} {
  set hold_repair_options $::env(LAYOUT_HOLD_OPTIONS)
}

# SPEED GRADE
# A grade's file of the same name, where it has one, replaces the settings that the grade changes.
if {[info exists ::env(LAYOUT_GRADE)] && [file exists flow/$::env(LAYOUT_GRADE)/[file tail [info script]]]} {
  source flow/$::env(LAYOUT_GRADE)/[file tail [info script]]
}
