upf_version 2.1
set_design_top vcache

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports {VDD}
connect_supply_net VDD_SW -ports {VDD_SW}
connect_supply_net VSS -ports {VSS}

create_supply_set always_on -function {power VDD} -function {ground VSS}

# domains
create_power_domain CORE -include_scope
set_domain_supply_net CORE -primary_power_net VDD -primary_ground_net VSS

create_power_domain SWITCHED -elements {u_slice2 u_slice3}
set_domain_supply_net SWITCHED -primary_power_net VDD_SW -primary_ground_net VSS

# The slices are hard blocks with supply pins VDD and VSS in every copy.
connect_supply_net VDD -ports {u_slice0/VDD u_slice1/VDD}
connect_supply_net VDD_SW -ports {u_slice2/VDD u_slice3/VDD}
connect_supply_net VSS -ports {u_slice0/VSS u_slice1/VSS u_slice2/VSS u_slice3/VSS}

# power states
add_port_state VDD -state {on 0.63 0.70 0.77}
add_port_state VDD_SW -state {on 0.63 0.70 0.77} -state {off off}
add_port_state VSS -state {ground 0.0}

# Scan shift runs with both supplies on, as in func.
create_pst vcache_modes -supplies {VDD VDD_SW VSS}
add_pst_state func -pst vcache_modes -state {on on ground}
add_pst_state func_sw_off -pst vcache_modes -state {on off ground}

# clamps
# The clamps are AND gates in the RTL, between each slice pin and its boundary
# register, so these strategies describe logic that is already there.
# attr_rsp_tag has no gate of its own, because each entry select that it
# decodes is gated by the clamped attr_rsp_valid.
set_isolation clamp_slice2 -domain SWITCHED \
  -elements {u_slice2/tri_valid u_slice2/tri_slot u_slice2/tri_position \
    u_slice2/attr_rsp_valid u_slice2/attr_rsp_tag u_slice2/attr_rsp_data} \
  -applies_to outputs -isolation_signal {clamp[2]} -isolation_sense high -clamp_value 0 \
  -isolation_supply_set always_on -location parent
set_isolation clamp_slice3 -domain SWITCHED \
  -elements {u_slice3/tri_valid u_slice3/tri_slot u_slice3/tri_position \
    u_slice3/attr_rsp_valid u_slice3/attr_rsp_tag u_slice3/attr_rsp_data} \
  -applies_to outputs -isolation_signal {clamp[3]} -isolation_sense high -clamp_value 0 \
  -isolation_supply_set always_on -location parent

# scan clamps
# The scan clamp has its own enable, which scan_en also releases. Scan shift
# runs with both supplies on, so only the enable's register counts while the
# slice is off.
set_isolation scan_clamp_slice2 -domain SWITCHED -elements {u_slice2/scan_out} \
  -applies_to outputs -isolation_signal {g_boundary[2].u_boundary/scan_open} -isolation_sense low \
  -clamp_value 0 -isolation_supply_set always_on -location parent
set_isolation scan_clamp_slice3 -domain SWITCHED -elements {u_slice3/scan_out} \
  -applies_to outputs -isolation_signal {g_boundary[3].u_boundary/scan_open} -isolation_sense low \
  -clamp_value 0 -isolation_supply_set always_on -location parent

# engine ports
# The engine-side outputs leave the cache unclamped, and engines 2 and 3
# ignore them while the slice is off.
set_isolation engine_slice2 -domain SWITCHED \
  -elements {u_slice2/eng_idx_ready u_slice2/eng_req_valid u_slice2/eng_req_index \
    u_slice2/eng_req_slot u_slice2/eng_vtx_ready} \
  -no_isolation
set_isolation engine_slice3 -domain SWITCHED \
  -elements {u_slice3/eng_idx_ready u_slice3/eng_req_valid u_slice3/eng_req_index \
    u_slice3/eng_req_slot u_slice3/eng_vtx_ready} \
  -no_isolation

# no level shifters, since both supplies have the same voltage
set_level_shifter same_voltage -domain SWITCHED -applies_to both -no_shift
