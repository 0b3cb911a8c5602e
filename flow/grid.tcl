# tonatiuh_ibc power grid
source [file join [file dirname [info script]] library.tcl]
read_stage 2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps at the M6 pitch, in the widest width of the layer's table
# Signals use few M7 tracks, and the first grid lost a tenth of its drop on thinner M7 straps.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0

# Wide M8 and M9 straps over two thirds of each layer, power only
# M8 and M9 carried four fifths of the first grid's drop. Straps of 1.8 um stay below the width that needs
# two cuts, and 1.0 um is the spacing of wide parallel straps. Each 16 um bump pad then covers at least
# two straps of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0

# Vias between the layers
# V6 cuts from the default rule stand 34 nm apart and V8 cuts too close for the GDS check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the SRAM M4 stripes from M5 straps over each macro
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

check_supplies

write_stage 3_grid.odb
