# Slice top, functional mode (ps, fF)

set core_period 1111
set ras_period 4000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ras_clk -period $ras_period [get_ports ras_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The tag SRAMs and the register file have typical views only, so their own
# delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# mode
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# fanout
# At most 32 loads a net: 32 kit inputs of about 0.6 fF and 30 um of wire
# are about 25 fF, which a BUFx4 drives with about 95 ps of slew at SS, under
# a third of the 320 ps limit (about 170 ps at 64 loads). Repair splits wider
# data nets, and the tree builder fills its leaf clusters up to the same count.
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ras_outside [at_mean_arrival ras_clk]

# mesh ports
set mesh_inputs [get_ports {req_valid req_header[*] req_data[*] rsp_credit}]
set mesh_outputs [get_ports {req_credit req_link_ready rsp_valid rsp_header[*] rsp_data[*] rsp_squash}]
set_input_delay {*}$core_outside -max 500 $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max 445 $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs

# RAS port
set ras_inputs [get_ports ras_err_ready]
set ras_outputs [get_ports {ras_err_valid ras_err_data[*]}]
set_input_delay {*}$ras_outside -max 2000 $ras_inputs
set_input_delay {*}$ras_outside -min 0 $ras_inputs
set_output_delay {*}$ras_outside -max 2000 $ras_outputs
set_output_delay {*}$ras_outside -min 0 $ras_outputs

# scan ports
# They carry nothing in functional mode, and each gets the budget of the
# ports of its clock so that its flops stay timed. The top's own chains come
# first and the last of them is on ras_clk; the banks' chains follow.
set bank_chains [llength [get_pins {u_bank*/scan_in[*]}]]
set ras_chain [expr {[llength [get_ports {scan_in[*]}]] - $bank_chains - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne "scan_in\[$ras_chain\]"} {
    lappend core_scan_inputs $port
  }
}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne "scan_out\[$ras_chain\]"} {
    lappend core_scan_outputs $port
  }
}
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 445 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ras_outside -max 2000 [get_ports "scan_in\[$ras_chain\]"]
set_input_delay {*}$ras_outside -min 0 [get_ports "scan_in\[$ras_chain\]"]
set_output_delay {*}$ras_outside -max 2000 [get_ports "scan_out\[$ras_chain\]"]
set_output_delay {*}$ras_outside -min 0 [get_ports "scan_out\[$ras_chain\]"]

# reset inputs
set reset_inputs [get_ports {rst_n ras_rst_n}]
# The resets count from their clocks' sources, not from the tree's mean
# arrival, so that the bound below holds from the pins. rst_n also gates
# rsp_squash, which the mean arrival alone would put 25 ps over its budget.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ras_clk 0 [get_ports ras_rst_n]
# rst_n and ras_rst_n are asynchronous to both clocks and enter through
# synchronizers, so their paths to the first stages are bounded to one core
# cycle.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# Asynchronous inputs have no hold relation to either clock.
set_false_path -hold -from $reset_inputs

# error-record FIFO between clk and ras_clk
set core_pointer [get_cells {u_ras.write_gray*}]
set ras_pointer [get_cells {u_ras.ras_read_gray*}]
set records [get_cells {u_ras.memory*}]
set core_pointer_sync [get_pins {u_ras.u_write_pointer_sync.stage1*/D}]
set ras_pointer_sync [get_pins {u_ras.u_read_pointer_sync.stage1*/D}]
set record_reads [get_pins {u_ras.ras_entry*/D}]
# The write pointer crosses in Gray code into a two-stage synchronizer on
# ras_clk, so one bit moves at a time; it must arrive within one core cycle.
set_max_delay 1000 -ignore_clock_latency -from $core_pointer -to $core_pointer_sync
# The synchronizer resolves the crossing, so no hold check applies.
set_false_path -hold -from $core_pointer -to $core_pointer_sync
# The read pointer crosses back to clk in Gray code in the same way.
set_max_delay 1000 -ignore_clock_latency -from $ras_pointer -to $ras_pointer_sync
# The synchronizer resolves the crossing, so no hold check applies.
set_false_path -hold -from $ras_pointer -to $ras_pointer_sync
# A record word is read on ras_clk only after the synchronized write pointer
# shows it written two ras_clk edges earlier; it still has one core cycle.
set_max_delay 1000 -ignore_clock_latency -from $records -to $record_reads
# The word stands still while it is read, so no hold check applies.
set_false_path -hold -from $records -to $record_reads
# Each side's FIFO reset register crosses to the other side through a
# two-stage synchronizer, which tells that side when it may clear what the
# first side reads. It must arrive within one core cycle, like the pointers.
set core_frozen [get_cells {u_ras.fifo_rst_n*}]
set ras_frozen [get_cells {u_ras.ras_fifo_rst_n*}]
set core_frozen_sync [get_pins {u_ras.u_fifo_frozen_sync.stage1*/D}]
set ras_frozen_sync [get_pins {u_ras.u_ras_frozen_sync.stage1*/D}]
set_max_delay 1000 -ignore_clock_latency -from $core_frozen -to $core_frozen_sync
set_false_path -hold -from $core_frozen -to $core_frozen_sync
set_max_delay 1000 -ignore_clock_latency -from $ras_frozen -to $ras_frozen_sync
set_false_path -hold -from $ras_frozen -to $ras_frozen_sync
