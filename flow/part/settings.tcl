# floorplan
set core_utilization 0.54
set core_aspect 2.0
set core_margin 0.27
set macro_master fakeregfile_128x64
set macro_halo 1.08
set macro_row_gap 0.27
set tap_distance 25

# power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.064

# pins
set pin_layer_north M5
set pin_layer_side M4
set north_pins_per_pitch 17
set win_pin_pitch 0.192
set win_pin_gap 1.5

# scan
set scan_chains 8

# spares: blocks in a grid of rows and columns below the macros, a row of columns above them and
# one beside each lane's result registers, with a margin in um inside the keep-out of a pin channel
set spare_share 0.02
set spare_field_rows 5
set spare_columns 4
set spare_anchor {^g_lane\\?\[(\d+)\\?\]\.u_lane/u_scaler\.result\\?\[}
set spare_channel_margin 0.5

# free tracks at the pin channels' mouths: every fourth M3 and M5 track clear of the straps, over a
# band below and above the macros' south edge, in um
set mouth_layers {M3 M5}
set mouth_track_step 4
set mouth_band {2.16 2.16}

# placement
set column_density 0.7
set column_pattern {^g_lane\\?\[%d\\?\]\.u_lane/u_cmac/}
set place_density 0.65
set route_layer_top M5
