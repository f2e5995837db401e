# 1228.8 MHz grade, in ps
set clk_period 813.8

# partition ports, outside shares from the mean clock arrival: the strip registers take 500 ps of
# the broadcast and read-out paths, and the window link leaves 430 ps from clk to win_out and 210 ps
# from win_in to the window registers, after the setup uncertainty
set part_strip_delay 500
set part_win_out_delay 358.8
set part_win_in_delay 578.8

# scan outputs, 40% of the period outside as the other scan ports
set part_scan_out_delay [expr {0.4 * $clk_period}]
