# tonatiuh_ibc clocks and port budgets
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period $core_period [get_ports clk]

# Control clock, divided by two outside the block, rising edges aligned with every other core clock edge
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The integrator holds the clk and ctl_clk pins within 20 ps of each other, and paths between
# the two clocks carry that skew on top of the margin that every path has.
set_clock_uncertainty -from core_clk -to ctl_clk -setup 48
set_clock_uncertainty -from ctl_clk -to core_clk -setup 48
set_clock_uncertainty -from core_clk -to ctl_clk -hold 28
set_clock_uncertainty -from ctl_clk -to core_clk -hold 28

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have a typical view only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets for each interface, and half the clock period for every port in scan shift
set core_outside [at_mean_arrival core_clk]
set ctl_outside [at_mean_arrival ctl_clk]
if {$scan_shift} {
  set source_budget [expr {$core_period / 2.0}]
  set vector_budget [expr {$core_period / 2.0}]
  set reconstruction_budget [expr {$core_period / 2.0}]
} else {
  set source_budget 420
  set vector_budget 380
  set reconstruction_budget 610
}

# Source port, core clock
set_input_delay {*}$core_outside -max $source_budget [get_ports {src_valid src_data[*] src_sof}]
set_input_delay {*}$core_outside -min 0 [get_ports {src_valid src_data[*] src_sof}]
set_output_delay {*}$core_outside -max $source_budget [get_ports src_ready]
set_output_delay {*}$core_outside -min 0 [get_ports src_ready]

# Vector port, core clock
set_input_delay {*}$core_outside -max $vector_budget [get_ports vec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports vec_ready]
set_output_delay {*}$core_outside -max $vector_budget [get_ports {vec_valid vec_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {vec_valid vec_data[*]}]

# Reconstruction port, core clock
set_input_delay {*}$core_outside -max $reconstruction_budget [get_ports {rec_valid rec_data[*] rec_sof}]
set_input_delay {*}$core_outside -min 0 [get_ports {rec_valid rec_data[*] rec_sof}]
set_output_delay {*}$core_outside -max $reconstruction_budget [get_ports rec_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rec_ready]

# AXI4-Lite, control clock, half its period
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$ctl_outside -max [expr {$ctl_period / 2.0}] $axil_inputs
set_input_delay {*}$ctl_outside -min 0 $axil_inputs
set_output_delay {*}$ctl_outside -max [expr {$ctl_period / 2.0}] $axil_outputs
set_output_delay {*}$ctl_outside -min 0 $axil_outputs

# Control reset, control clock, half its period
set_input_delay {*}$ctl_outside -max [expr {$ctl_period / 2.0}] [get_ports ctl_rst_n]
set_input_delay {*}$ctl_outside -min 0 [get_ports ctl_rst_n]

# Core reset, test and memory BIST, core clock, half its period
set test_inputs [get_ports {rst_n test_mode scan_en scan_in[*] mbist_start}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2.0}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 2.0}] $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
