# Power grid of the engine

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5, which are the engine's supply pins.
# The top reaches them from its own M6 straps, so nothing of the grid lies
# above M5. The straps cross the buffers too, and a strap every 1.08 um
# leaves room on M5 for the signals.
set strap_width 0.12
set strap_pitch 2.16
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Buffers: their supply pins are M4 rails across the macro, joined to the
# straps that pass over them.
define_pdn_grid -name buffers -macro -cells [list $buffer_master] -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid buffers -layers {M4 M5}

pdngen

