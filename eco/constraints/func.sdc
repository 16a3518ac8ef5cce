# lpm_top functional mode of the ECO revision (ps, fF)

# Port budgets of the ECO revision
set key_input_delay 550
set result_output_delay 500
source constraints/lpm_top/func.sdc

# core_clk: input ready
# The base's file gives in_ready the result bus's budget. in_ready stays on
# the west edge, so it keeps the base's 400 ps.
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]
