# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# The block pins are the M7 straps, which feed every point of the core grid from above. In round 4
# (M5 every 5.4 um) sign-off's drop was 1.56% against 0.8% (runs/fxc-signoff-1.rst): at most 0.2% on
# most of the core, but 0.85% at the clock root buffers and 1.56% at the staging register files.
#   Logic: a strong cell between two via stacks is fed along M1 and M2 rails 18 nm wide, about
#   28 ohm/um together, and each M2 to M5 stack is three single cuts of 12 to 17 ohm. M5 every
#   2.7 um halves both the rail run and the current of each stack.
#   Staging register files: each draws about 11 mA over 8.4 x 28 um through M4 bars that only one
#   or two core M5 straps cross, and its current then runs sideways on M6 to the M7 straps. Their
#   own grid puts M5 over them every 0.86 um and M6 every 1.5 um, joined to the M7 straps above.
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
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

# STAGING REGISTER FILES
# The floorplan puts an M7 strap of each net over each file, and their own M6 meets it there.
define_pdn_grid -name staging -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0 0 0 0}
foreach layer {M5 M6} {
  lassign $::env(FXC_STAGING_${layer}_STRAPS) width spacing pitch offset
  add_pdn_stripe -grid staging -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}
add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch {0.078 0.078}
