# Physical settings of tni, read by the flow and by check_floorplan.py

# outline
set core_utilization 0.63
set aspect_ratio 2.0
set core_margin 2.16
set row_height 0.27
set site_width 0.054

# The outline was fixed at RTL freeze from that netlist: 12,511 um2 of cells,
# 1,272 um2 of scan allowance and 15,730 um2 of macros at 63% give this core.
# Later netlists keep it, and the floorplan reports their utilization.
set frozen_core {306.18 153.09}

# macros
set macro_halo 2.0
set pin_channel 8.0
set macro_x_step 0.432
set macro_y_step 2.16
set macro_track_y 0.048

# rows and taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  west  {s_axis_re_*}
  east  {m_axis_res_*}
  north {s_axil_* ctl_phase}
  south {rst_n scan_en test_mode scan_in* scan_out* clk}
}
set clock_port clk
set clock_corner_reach 30.0

# routing
set min_route_layer M2
set max_route_layer M7
set min_clock_route_layer M4

# scan
set scan_chains 16
set divider_gate {*u_divider*}
set reset_sync {u_clk_rst.u_reset_sync.*}

# placement
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
