# Conch-DEMOD settings for the clock tree, routing and finishing stages

# clock trees
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# taps: 2^levels clusters of equal weight, half of them west of the centre
set clock_tap_levels 4
set clock_tree_options {}
# buffers between a tap and each SRAM clock pin
set sram_clock_stages 4
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_4
# repeaters on the trunk, in um
set trunk_step 1200.0
set clock_cluster_size 30
set clock_cluster_diameter 100

# tree balance: a buffer goes in front of a tree whose middle arrival at ss is this far before
# the latest tree's, for at most this many rounds
set balance_buffer sky130_fd_sc_hd__clkbuf_4
set balance_threshold 0.15
set balance_rounds 4

# repair after the tree, in ns
set setup_margin 0.05
set hold_margin 0.08

# global routing: share of each layer's tracks kept free for the detailed router
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set diode_master sky130_fd_sc_hd__diode_2

# detailed routing
set droute_iterations 64
set antenna_rounds 2
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# electrical repair on routed estimates keeps this share, in percent, under the slew and
# capacitance limits, for the difference from extracted wires
set slew_margin 20
set cap_margin 20

# repair on the routed database: extraction rules for the slow and fast corners
set rcx_max $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_min $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
# delay cell at the clk_reg root, and the most that may go in
set reg_clock_delay sky130_fd_sc_hd__clkdlybuf4s50_2
set reg_clock_cells 16
