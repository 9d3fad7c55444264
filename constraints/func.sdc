# Functional mode
set mode func
source constraints/sram_subsystem.sdc
