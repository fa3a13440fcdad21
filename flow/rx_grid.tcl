# Receiver partition power grid

source $::env(FLOW_DIR)/open_stage.tcl
source $::env(SETTINGS)

# Route signals on the partition's layers only
set_routing_layers -signal $signal_layers

# Connect the cells' and the SRAMs' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 stripes, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset \
  -spacing [expr {$stripe_pitch / 2 - $stripe_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across each SRAM's Metal4 supply pins, joined to the stripes, one grid for each master
foreach master $ram_masters {
  define_pdn_grid -macro -name $master -cells $master -voltage_domains CORE -starts_with POWER -grid_over_boundary
  add_pdn_stripe -grid $master -layer Metal5 -width $ram_strap_width -pitch $ram_strap_pitch \
    -offset [dict get $ram_strap_offsets $master] -spacing [expr {$ram_strap_pitch / 2 - $ram_strap_width}]
  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/save_stage.tcl
