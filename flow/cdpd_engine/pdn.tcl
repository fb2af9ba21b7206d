# Engine power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the block's supply pins on the M6 straps
# The top reaches the engine only through these M6 pins. Most of the engine's own drop is in
# the M1 and M2 rails between M5 straps, so the M5 straps stand 2.7 um (ten rows) apart. An
# early analysis of the placed engine at 0.3 input activity read 0.25% of drop that way,
# against 0.5% with the straps 5.4 um apart, and the engine's share is 0.7%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAM's supply pins are M4 bars across its width, and the core's M5 straps stop at its
# halo. Its own M5 straps join the bars to the M6 straps that pass over it. They stand at half
# the core's pitch: E6's drop peaked at the coefficient SRAM (0.54% of the engine's 0.7% share),
# whose 2 mW enter through these straps, and the denser engine draws more.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
