# Ayutthaya-MFE power intent
upf_version 2.1
set_design_top mfe_top

# Domains
create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_slice0 u_slice1 u_slice2 u_slice3}

# Supply ports and nets
create_supply_port VDD_AON
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD_AON -domain PD_AON
create_supply_net VDD_SW -domain PD_AON
create_supply_net VSS -domain PD_AON
create_supply_net VDD_SW -domain PD_SW -reuse
create_supply_net VSS -domain PD_SW -reuse
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# Supply states
add_port_state VDD_AON -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst mfe_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state RUN -pst mfe_pst -state {ON ON GND}
add_pst_state STANDBY -pst mfe_pst -state {ON OFF GND}

# Isolation of slice outputs
# VDD_SW is cut by the board's load switch, so no power switch is placed on the die.
# The clamps already stand in the RTL as sg13g2_and2_1 gates (u_clamp_out0 to
# u_clamp_out3) on VDD_AON, enabled by the sequencer's clamp enable, which is low
# while the slices are off. This strategy names them so that no tool adds more.
set_isolation iso_slice_out -domain PD_SW \
    -applies_to outputs \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 \
    -isolation_signal u_power/clamp_en -isolation_sense low \
    -location parent
use_interface_cell iso_slice_out_cells -strategy iso_slice_out -domain PD_SW \
    -lib_cells {sg13g2_and2_1}

# Slice inputs are held low by the input gates u_iso_in0 to u_iso_in3 from before
# pwr_en falls until pwr_ok returns, so no input drives an unpowered slice. Both rails
# are 1.2 V, so no level shifter is needed.
