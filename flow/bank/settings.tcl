# Bank layout settings, by stage

# floorplan
set core_utilization 0.53
set site asap7sc7p5t
set row_height 0.27
set macro_halo 0.54
set min_row_width 14.0
set through_track_use 0.6
set channel_track_use 0.8
set macro_grid_x 0.108
set outline_grid_x 0.432
set core_margin 0.54
set macro_pin_grid 0.048

# pins
set pin_side east
set pin_layer M4
set pin_pitch 0.096

# routing
set min_signal_layer M2
set max_signal_layer M5
set min_clock_layer M4
set route_adjustment 0.0

# power grid
set supply_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_clocks {clk}
set scan_max_flops 1000
set scan_band_height 10.0
set scan_tail_exclude {*.stage1*}
set scan_port_buffer BUFx4_ASAP7_75t_R

# placement
set place_density 0.60
set port_band 12.0
set max_placed_utilization 0.70
set slice_bits 128
set slice_density 0.6
set slice_write_pins {wd_in*}
set slice_bit_registers {{^u_wbuf\.g_entry\[\d+\]\.line_q\[(\d+)\]}}
set slice_fanin_registers {{^raw_line\[(\d+)\]}}
set slice_pair_registers {^u_wbuf\.g_pair\[(\d+)\]\.}
set band_keepouts {175.40 0.54 176.76 40.50 196.60 37.80 198.40 40.50}

# clock tree and repair
set sram_masters fakeram_*
set sram_clock_pins clk
set clock_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
set sram_group_span 15.0
set sram_mouth_buffer BUFx16f_ASAP7_75t_L
set sram_spine_buffer BUFx16f_ASAP7_75t_L
set sram_clock_advance 100
set sram_spine sram_clock_spine
set clock_root clk
set setup_margin 30
set hold_margin 6
set tree_hold_margin 15
set route_hold_repair 1
set route_repair_passes 3
set route_read_constraints_again 1
set repair_design_late 1
set scan_order_script flow/bank/scan_order.tcl
set channel_cells_script flow/bank/channel_cells.tcl

# detailed route
set detail_route_time_limit 2400

# fillers
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
