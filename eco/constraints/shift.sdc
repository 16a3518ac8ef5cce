# lpm_top scan shift mode of the ECO revision: the base's, unchanged
source constraints/lpm_top/shift.sdc
