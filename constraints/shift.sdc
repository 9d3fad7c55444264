# Scan shift, both clocks at 50 ns
set mode shift
source constraints/sram_subsystem.sdc
