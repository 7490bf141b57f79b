# scan shift clock
create_clock -name clk -period 10000 [get_ports clk]

# No axi_clk is created: with scan_en high the AXI clock gate passes every
# clk edge, so clk itself reaches the AXI registers through it.

# margins
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAM views are typical only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Shift mode holds scan_en high, so every scan flop takes its SI input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# scan chains
set_input_delay {*}$clk_reference -max 2000 [get_ports scan_in*]
set_input_delay {*}$clk_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_reference -max 2000 [get_ports scan_out*]
set_output_delay {*}$clk_reference -min 0 [get_ports scan_out*]

# functional ports keep their budgets, against clk, so that no endpoint is
# left untimed while shifting
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$clk_reference -max 400 $fabric_inputs
set_input_delay {*}$clk_reference -min 0 $fabric_inputs
set_output_delay {*}$clk_reference -max 400 $fabric_outputs
set_output_delay {*}$clk_reference -min 0 $fabric_outputs

set_input_delay {*}$clk_reference -max 550 [get_ports occ_level*]
set_input_delay {*}$clk_reference -min 0 [get_ports occ_level*]

set seam_inputs [get_ports -filter "direction == input" seam_*]
set seam_outputs [get_ports -filter "direction == output" seam_*]
set_input_delay {*}$clk_reference -max 500 $seam_inputs
set_input_delay {*}$clk_reference -min 0 $seam_inputs
set_output_delay {*}$clk_reference -max 500 $seam_outputs
set_output_delay {*}$clk_reference -min 0 $seam_outputs

set copy_inputs [get_ports -filter "direction == input" cpy_*]
set copy_outputs [get_ports -filter "direction == output" cpy_*]
set_input_delay {*}$clk_reference -max 500 $copy_inputs
set_input_delay {*}$clk_reference -min 0 $copy_inputs
set_output_delay {*}$clk_reference -max 500 $copy_outputs
set_output_delay {*}$clk_reference -min 0 $copy_outputs

set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$clk_reference -max 900 $axi_inputs
set_input_delay {*}$clk_reference -min 0 $axi_inputs
set_output_delay {*}$clk_reference -max 900 $axi_outputs
set_output_delay {*}$clk_reference -min 0 $axi_outputs

set_input_delay {*}$clk_reference -max 300 [get_ports clk_axi_en]
set_input_delay {*}$clk_reference -min 0 [get_ports clk_axi_en]

set_output_delay {*}$clk_reference -max 400 [get_ports irq]
set_output_delay {*}$clk_reference -min 0 [get_ports irq]

# resets
# rst_n and rst_axi_n are asynchronous and enter only the first flop of their
# two-stage synchronizers. Their wires are held within one functional clk period.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]
# The synchronizer takes a reset edge at any time, so it has no hold check.
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
