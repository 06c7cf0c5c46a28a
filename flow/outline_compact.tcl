# DIE AND CORE
# 70% starting utilization of release 3.0's netlist, frozen as a 165.24 um die
set core_side 160.92
set margin 2.16
set utilization_range {69.0 71.0}

# MACROS
# Master, instance pattern, orientation, lower-left corner in um
set halo 1.08
set macro_places {
  fakeram_256x128 *u_value0* MY 2.160 79.056
  fakeram_256x128 *u_value1* R0 35.080 79.056
  fakeram_256x64 *g_bank?0?* MY 57.800 121.056
  fakeram_256x64 *g_bank?1?* R0 90.720 121.056
  fakeram_256x64 *g_bank?2?* MY 57.800 78.576
  fakeram_256x64 *g_bank?3?* R0 90.720 78.576
  fakeram_256x128 *u_mask0* MY 113.440 79.056
  fakeram_256x128 *u_mask1* R0 146.360 79.056
}

# REGIONS
# Name, members (a macro's interface cells or cells by name), boxes in um
set region_plan {
  control cells {u_clock_control.* u_register_port.*} {{2.16 2.16 22.0 22.0}}
  feature_input cells {u_feature_input.*} {{34.0 2.16 50.0 8.0}}
  result_output cells {u_result_output.*} {{88.0 2.16 112.0 8.0}}
}



# PARTIAL BLOCKAGES
# Box in um and the largest share of it that cells may take, in percent: the ring channel, where
# the four banks' pins and the window buffer's wiring meet, and the band under the ring block,
# where the window buffer's operand selects meet the lanes
set partial_blockages {
  75.6 78.576 89.64 163.08 50
  57.8 55.0 107.36 77.5 60
}

# PINS
# Port prefixes, edge, and the span along it in um. Each interface keeps release 2.0's order.
source [file join [file dirname [info script]] pin_order_release_2_0.tcl]
set pin_plan {
  wt_ left 44.0 77.0
  cfg_ left 6.0 40.0
  {clk rst_n} bottom 2.16 4.16
  scan_ bottom 5.16 14.16
  feat_ bottom 30.0 56.0
  res_ bottom 86.0 118.0
}

# SUPPLY STRAPS
# M9 straps of alternate nets, width, spacing, pitch and offset in um
set strap_plan {width 1.6 spacing 1.1 pitch 5.4 offset 1.35}

# SPARE CELLS
# One group on each site of this pitch that is not under a macro
set spare_pitch 15.0
