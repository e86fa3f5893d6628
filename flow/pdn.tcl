# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, straps over the whole core, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_M8_PITCH) -offset $::env(PDN_M8_OFFSET) -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_M9_PITCH) -offset $::env(PDN_M9_OFFSET) -extend_to_boundary

# a stacked via from a rail to M9 cannot pass an M8 strap of the other net, so the rails rise to M7 straps
# laid under the M9 straps, where the stacks block M3 to M7 anyway
set landing_offset [expr {$::env(PDN_M9_OFFSET) + ($::env(PDN_STRAP_WIDTH) - $::env(PDN_M7_WIDTH)) / 2}]
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M9_PITCH) -offset $landing_offset -extend_to_boundary

# vias, with the cut pitches that V6 and V8 spacing needs
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $::env(PDN_CUT_PITCH_V6) -max_columns $::env(PDN_RAIL_VIA_COLUMNS)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_V8)

# macro grid: the turned macros' M4 stripes run north to south under the M8 straps
set sram_cells [lsort -unique [lmap inst [find_macros] { [$inst getMaster] getName }]]
# a halo of 0.1 um leaves out only the stripe of each abutting macro that stands 48 nm from the other's, where
# two stacks would break M4 spacing. The stacks keep few enough cut rows that their M6 pads stay under the
# deck's 640 nm height and off even multiples of 64 nm.
define_pdn_grid -macro -name sram -cells $sram_cells -voltage_domains CORE -halo $::env(PDN_SRAM_HALO)
add_pdn_connect -grid sram -layers {M4 M8} -cut_pitch $::env(PDN_CUT_PITCH_V6) -max_rows $::env(PDN_SRAM_VIA_ROWS)

# the rows beside the macros end up to a strap pitch past their last landing strap, so extra landing straps
# feed those ends. The flow calls pdngen again after this script, so the finished grid is then kept as it is.
pdngen -feed_rail_ends
pdngen -reset
define_pdn_grid -existing
