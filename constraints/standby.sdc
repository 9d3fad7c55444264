# Standby: switched region off, isolation on
set mode standby
source constraints/sram_subsystem.sdc
