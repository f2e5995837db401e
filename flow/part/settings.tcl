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

# spares
set spare_share 0.02
set spare_anchor {^g_lane\\?\[(\d+)\\?\]\.u_lane/u_scaler}

# placement
set column_density 0.7
set column_pattern {^g_lane\\?\[%d\\?\]\.u_lane/u_cmac/}
set place_density 0.65
set route_layer_top M5
