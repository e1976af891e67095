source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable is held low in this mode. The place-and-route flow leaves it
# free (SCAN_EN_FREE) so that hold is repaired on the shift paths as well.
# There it changes only between shift and capture, at the 100 MHz test
# clock, so its setup gets ten cycles.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 250 [current_design]

set outside [at_mean_arrival clk]

# requests, through the top's north port strip
set_input_delay {*}$outside -max 500 [get_ports {req_valid req_index* req_mask* req_tag*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_index* req_mask* req_tag*}]
set_output_delay {*}$outside -max 600 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# updates, through the top's west port strip
set_input_delay {*}$outside -max 450 [get_ports {upd_valid upd_addr* upd_data*}]
set_input_delay {*}$outside -min 0 [get_ports {upd_valid upd_addr* upd_data*}]
set_output_delay {*}$outside -max 600 [get_ports upd_ready]
set_output_delay {*}$outside -min 0 [get_ports upd_ready]

# grant and update write, over the top's M7 to the replicas' E3 registers
set_output_delay {*}$outside -max 600 [get_ports {gnt_* wr_*}]
set_output_delay {*}$outside -min 0 [get_ports {gnt_* wr_*}]

# beat to the top's return register, status to the ring node
set_output_delay {*}$outside -max 600 [get_ports {beat_* stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {beat_* stat_*}]

# reset, update hold, scan and spare inputs, from the top's south strip
set_input_delay {*}$outside -max 600 [get_ports {rst_n ctl_update_hold scan_en scan_in* spare_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n ctl_update_hold scan_en scan_in* spare_in*}]
# rst_n keeps 50 ps more: the top times it from a register of another
# partition, and the derates of the top's 330 ps of clock insertion before
# the allocator's pin (0.95 early, 1.05 late) fall outside this block's own
# run. Flat timing of the top rebuilt at d2ef258 read -21.0 ps from rst_n
# to grant_select[157], with 175 ps of top wiring (within the 200 ps kept
# for it) and the capture clock 77 ps before the launch reference, against
# 28 ps in this block alone.
set_input_delay {*}$outside -max 650 [get_ports rst_n]

# scan and spare outputs
# A scan output leaves straight from a flip-flop and runs about 250 um to
# the top's scan port in the south strip, whose own output delay is 550 ps,
# so the allocator keeps only 220 ps for it.
set_output_delay {*}$outside -max 750 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
set_output_delay {*}$outside -max 600 [get_ports {spare_out*}]
set_output_delay {*}$outside -min 0 [get_ports {spare_out*}]
