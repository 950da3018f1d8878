# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# The bank row draws about 2.8 W/mm2, which is 4 uA/um2 at 0.7 V. Each rail may drop 0.8% (5.6 mV).
# With the load spread evenly along each strap and fed from both ends, a strap drops i r L^2 / 8.
#   M1/M2 rails, 0.54 um of row each, M5 every 5.4 um:   0.22 mV
#   M2 to M5 via stack at each crossing:                 about 0.5 mV
#   M5 straps, 0.12 um wide, M6 every 5.4 um:             0.30 mV
#   M6 straps, 0.288 um wide, M7 of one net every 10.8 um: 0.42 mV
# The sum, about 1.5 mV, leaves room for the workload's own peaks and the SRAM pin straps.
# M7 carries the block pins, so its pitch also sets the width of the outline.

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7} {
  lassign $::env(FXC_${layer}_STRAPS) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the deck asks for 45, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM PINS
# The SRAM supply pins are M4 bars across the whole macro, which the core M5 straps cross.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
