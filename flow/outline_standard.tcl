# DIE AND CORE
# 54% starting utilization of release 1.0's netlist, frozen as a 189.00 um die
set core_side 184.68
set margin 2.16
set utilization_range {53.0 54.5}

# MACROS
# Master, instance pattern, orientation, lower-left corner in um
set halo 1.08
set macro_places {
  fakeram_256x128 *u_value0* MY 17.948 102.816
  fakeram_256x128 *u_value1* R0 50.868 102.816
  fakeram_256x128 *u_mask0* MY 67.588 102.816
  fakeram_256x128 *u_mask1* R0 100.508 102.816
  fakeram_256x64 *g_bank?0?* MY 137.200 104.208
  fakeram_256x64 *g_bank?1?* R0 170.120 104.208
  fakeram_256x64 *g_bank?2?* MY 137.200 61.728
  fakeram_256x64 *g_bank?3?* R0 170.120 61.728
}

# REGIONS
# Name, members (a macro's interface cells or cells by name), boxes in um
set region_plan {
  mask_channel interface {*u_mask0* *u_mask1*} {{85.388 98.496 99.428 186.840}}
  value_channel interface {*u_value0* *u_value1*} {{35.748 98.496 49.788 186.840}}
  ring_channel interface {*g_bank*} {{155.000 57.408 169.040 150.528}}
  window_buffer cells {u_window_buffer.*} {{124.777 61.728 136.120 146.208}}
  decoder cells {u_weight_decoder.*} {{2.160 98.496 16.868 186.840}}
  lanes_high cells {*lane*?[4-7]?.u_lane.*} {{118.308 147.288 157.341 186.840}}
  lanes_low cells {*lane*?[0-3]?.u_lane.*} {{86.186 61.728 124.777 101.736}}
  control cells {u_sequencer.* u_clock_control.* u_register_port.*} {{2.160 2.160 50.750 50.750}}
  feature_input cells {u_feature_input.*} {{78.072 2.160 94.500 12.960}}
  result_output cells {u_result_output.*} {{94.500 2.160 125.058 12.960}}
}

# PINS
# Port prefixes, edge, and the span along it in um
set pin_plan {
  wt_ left 96.5 185.0
  cfg_ left 4.0 92.5
  {clk rst_n} bottom 2.16 4.16
  scan_ bottom 5.16 14.16
  feat_ bottom 16.16 93.5
  res_ bottom 95.5 175.0
}

# SUPPLY STRAPS
# M9 straps of alternate nets, width, spacing, pitch and offset in um
set strap_plan {width 1.6 spacing 1.1 pitch 5.4 offset 1.35}

# SPARE CELLS
# No spare groups in this outline
set spare_pitch 0
