# Result partition, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The result and member macros have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Test controls
# Shift is off in this mode: the scan muxes and the clock gates' test enables pass functional data.
set_case_analysis 0 [get_ports scan_en]

# Port environment
# Timing models are written without a driver, which would otherwise be counted into every arc.
if {!([info exists ::timing_model] && $::timing_model)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# The partition launches its outputs within 200 ps of its clock, so 800 ps of
# every cycle lie outside. The candidate and slot inputs get 300 ps: they
# enable the edge-8 clock gates, whose copies at the leaves are clocked about
# 50 ps ahead of their registers and need 41 ps of setup at the slow corner.
set outside [at_mean_arrival core_clk]

# Candidates from the four banks
set cand_ports [get_ports {cand0_* cand1_* cand2_* cand3_*}]
set_input_delay {*}$outside -max 700 $cand_ports
set_input_delay {*}$outside -min 0 $cand_ports

# Slot side band from the top's delay line
set slot_ports [get_ports {slot_*}]
set_input_delay {*}$outside -max 700 $slot_ports
set_input_delay {*}$outside -min 0 $slot_ports

# Reset, from a top register and synchronous here
set_input_delay {*}$outside -max 800 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Result interface to the top's output register
set res_ports [get_ports {res_*}]
set_output_delay {*}$outside -max 800 $res_ports
set_output_delay {*}$outside -min 0 $res_ports

# Scan chains, idle in this mode
set_input_delay {*}$outside -max 800 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 800 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
