add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The margins repeat the copies' own M5, M6 and M7 pattern, which the ports' tracks already avoid.
# Over the copies pdngen leaves these layers to the abstracts, and M8 and M9 run across everything.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $::env(FXC_PAIR_${layer}_STRAPS) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the deck's cut spacing, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# COPIES
# Each copy's supply pins are its M7 straps, which the chip grid's M8 straps cross.
define_pdn_grid -name copies -macro -cells fxc -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid copies -layers {M7 M8} -cut_pitch {0.078 0.078}
