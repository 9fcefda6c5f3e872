upf_version 2.1
set_design_top vcache_slice

# supplies
create_supply_port VDD -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VSS

connect_supply_net VDD -ports {VDD}
connect_supply_net VSS -ports {VSS}

# one domain, whose supply the top ties to VDD or VDD_SW
create_power_domain CORE -include_scope
set_domain_supply_net CORE -primary_power_net VDD -primary_ground_net VSS

add_port_state VDD -state {on 0.63 0.70 0.77} -state {off off}
add_port_state VSS -state {ground 0.0}
