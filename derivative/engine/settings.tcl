# Physical settings of the solver engine partition, tni_engine

# outline
# The die is the outline that the top's floorplan reserves, 960 sites by 278
# rows, and the top keeps its own cells away by a halo. Rows fill it to the
# west and east edges. One row is left out at the south edge, where the
# lowest row's rails would stand half outside the die, and two at the north
# edge, where the supply straps end below the pins so that the pins can take
# any M5 track.
set die_size {51.84 75.06}
set south_margin 0.27
set pin_band 0.54
set row_height 0.27
set site_width 0.054

# buffers
set macro_halo 2.0

# rows and taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# pins: every signal pin on the north edge on M5, at least two tracks apart
set pin_layer M5
set pin_pitch 0.096
set pin_depth 0.2
# Each group lists ports and buses, west to east, bus bits in rising order.
set pin_groups {
  record {rec_valid rec_last rec_ready rec_free rec_addr rec_data}
  middle {scan_in[0] scan_out[0] scan_en clk rst scan_in[1] scan_out[1]}
  result {res_valid res_ready res}
}
set clock_port clk

# routing: M5 is the top signal layer, M6 and up belong to the top
set min_route_layer M2
set max_route_layer M5
set min_clock_route_layer M4

# scan
set scan_segments 2
set scan_columns 8

# placement
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
