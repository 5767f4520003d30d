# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and vertical M9 straps that drop onto every rail by via stacks. M3 to M7 carry only those stacks.
# The M8 straps are added after this grid, because pdngen takes M8 for the rails' strap layer and then reports every gap between M8 straps as an unconnected channel.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.96 -spacing 1.2 -pitch 10.8 -offset 2.4

add_pdn_connect -grid core -layers {M1 M2}
# Cut pitch of 0.114 um, the deck's spacing for V8 and above that of V6.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114

# SRAM GRID
# The macros draw several times the logic's current density, so the M9 straps over them are four times denser and land on their M4 supply bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_boundary \
  -cells {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M9 -width 0.48 -spacing 0.6 -pitch 2.7 -offset 0.4
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114
