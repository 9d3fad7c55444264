# sram_subsystem power intent

# Domains
create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_switched}

# Supplies: VDD always on, VDD_SW switched on the board, VSS common
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports {VDD}
connect_supply_net VDD_SW -ports {VDD_SW}
connect_supply_net VSS -ports {VSS}
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# Power states
add_port_state VDD -state {on 1.2}
add_port_state VDD_SW -state {on 1.2} -state {off off}
add_port_state VSS -state {ground 0.0}
create_pst sram_subsystem_pst -supplies {VDD VDD_SW VSS}
add_pst_state active -pst sram_subsystem_pst -state {on on ground}
add_pst_state standby -pst sram_subsystem_pst -state {on off ground}

# Isolation
# The clamps already stand in the RTL: one iso_clamp (sg13g2_and2_1) for each
# output of u_switched, on VDD in the top level. The layout gives a clamp with
# a far reader the sg13g2_and2_2. This strategy describes them, and no tool is
# to add cells for it. clamp_enable is low while iso_en is
# high, or while the region is not open outside scan test, and the clamped
# outputs then read 0.
set_isolation sw_outputs -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal clamp_enable -isolation_sense low -location parent
map_isolation_cell sw_outputs -domain PD_SW -lib_cells {sg13g2_and2_1 sg13g2_and2_2}
