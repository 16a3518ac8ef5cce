# lpm_bank: the eco stage's edits are fixed by name and read no parasitics
# before them (flow/lpm_bank/eco.tcl)
lpm_bank_eco_SPEF :=
