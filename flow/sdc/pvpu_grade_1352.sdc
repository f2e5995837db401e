# 1351.68 MHz grade, in ps
set clk_period 739.8

# partition ports, outside shares from the mean clock arrival. The strips' side of the broadcast and
# read-out paths took at most 300 ps of release 2.0's layout and the link's other partition about
# 200 ps, while win_wrap needs 490 ps to reach u_part0 (r30-gap-1), so the shares move inside.
set part_strip_delay 440
set part_win_out_delay 300
set part_win_in_delay 500

# A scan output reaches the next partition's lockup latch in the top, which opens half a cycle after
# the top's mean arrival. With 25 ps of uncertainty, about 75 ps for the hop between two partitions
# and 20 ps in hand, the bit must leave by 250 ps after the mean arrival, so the outside takes 490 ps.
# Release 3.0 gave 296 ps (40%), and the hop into chain 7 of u_part2 borrowed from its latch.
set part_scan_out_delay 490
