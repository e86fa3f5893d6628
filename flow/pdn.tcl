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

# a stacked via from a rail to M9 cannot pass an M8 strap of the other net, so the rails rise to M5
# landing straps under every second M9 strap pair, which rise to the M8 straps where they cross. The rail
# stacks then stop below M6, whose lengthwise tracks carry the operand buses.
set landing_offset [expr {$::env(PDN_M9_OFFSET) + ($::env(PDN_STRAP_WIDTH) - $::env(PDN_LANDING_WIDTH)) / 2}]
set landing_spacing [expr {$::env(PDN_M9_PITCH) / 2 - $::env(PDN_LANDING_WIDTH)}]
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_LANDING_WIDTH) -pitch $::env(PDN_LANDING_PITCH) \
  -spacing $landing_spacing -offset $landing_offset -extend_to_boundary

# vias, with the cut pitches that V6 and V8 spacing needs. The stacks from M5 to M8 keep few enough cut
# rows that their M6 pads stay under the deck's 640 nm height and off even multiples of 64 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns $::env(PDN_RAIL_VIA_COLUMNS)
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $::env(PDN_CUT_PITCH_V6) -max_rows $::env(PDN_STACK_VIA_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_V8)

# macro grid. The banks' M4 stripes run east to west under M5 straps of their own at every second M9
# pitch, since one landing strap pair a bank would feed a 16.7 um bank from one side. A halo of 0.1 um
# keeps the macro grid's stacks off the stripes at the macro's outline.
set macro_cells [lsort -unique [lmap inst [find_macros] { [$inst getMaster] getName }]]
define_pdn_grid -macro -name sram -cells $macro_cells -voltage_domains CORE -halo $::env(PDN_SRAM_HALO)
add_pdn_stripe -grid sram -layer M5 -width $::env(PDN_LANDING_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -offset $::env(PDN_SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $::env(PDN_CUT_PITCH_V6) -max_rows $::env(PDN_STACK_VIA_ROWS)

# the rows beside the macros end up to a strap pitch past their last landing strap, so extra landing straps
# feed those ends. The flow calls pdngen again after this script, so the finished grid is then kept as it is.
source $::env(ROUTER_TCL)
router_feed_rail_ends
pdngen -reset
define_pdn_grid -existing
