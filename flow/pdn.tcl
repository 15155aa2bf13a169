# Power grid of the umq block

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 follow the rows, M5 and M6 spread the current over the logic, M7 joins M6 to the
# M8/M9 mesh, and the mesh carries the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 1.0 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 1.0 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array puts cuts 34 nm apart, under the 45 nm that the kit's rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.12 0.12}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.2 0.2}

# Register files
# Their supply rails run along M4, so M5 straps cross each macro and meet the core's M6. The
# core grid keeps 3 um from each macro, so that no core strap and its via stacks stand in the
# 2 um halo's reach of a pin edge.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {3.0 3.0 3.0 3.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
