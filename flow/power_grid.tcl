source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOORPLAN_DIR)/$::env(TOP).odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row and straps on M9, which are the block's supply pins. Each
# crossing of an M9 strap and an M2 rail is a via stack through M3 to M8, and no straps stand
# on M5 to M7.
# The straps alternate between VDD and VSS every 2.7 um, so that no rail runs more than 5.4 um
# to a stack of its own net. Where a row starts under a strap beside a macro, that strap's
# stacks fail, and at a 10.8 um pitch the row then hung 10 um from the next one.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
source $::env(OUTLINE_FILE)
add_pdn_stripe -grid core -layer M9 -width [dict get $strap_plan width] -spacing [dict get $strap_plan spacing] \
  -pitch [dict get $strap_plan pitch] -offset [dict get $strap_plan offset] -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# MACRO GRID
# The macros' M4 supply stripes reach the M9 straps by via stacks, and M8 carries no strap.
# Straps on M8 over the macros ran out to the M9 straps beside the macro edges, where their
# V8 cuts clashed with the core grid's stacks.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}

pdngen -failed_via_report $::env(PDN_DIR)/failed_vias.rpt

check_supplies

write_db $::env(PDN_DIR)/$::env(TOP).odb
write_def $::env(PDN_DIR)/$::env(TOP).def
write_verilog -remove_cells {TAPCELL*} $::env(PDN_DIR)/$::env(TOP).v
