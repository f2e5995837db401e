add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5, which are also the block's supply pins
# The strap pairs lie on M5 tracks, symmetric about the centre line, where the inner macros abut
# and a strap would find no macro stripe to join. A pair against the west or east edge would
# block the M4 window pins with its via stacks, so the pattern moves by half a pitch there.
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set strap_offset [expr {fmod($core_width / 2 - $pair_width / 2 - $strap_pitch / 2, $strap_pitch)}]
if {$strap_offset < 0.3} {
  set strap_offset [expr {fmod($strap_offset + $strap_pitch / 2, $strap_pitch)}]
}
set strap_offset [expr {round($strap_offset / 0.048) * 0.048}]
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the macros' own M4 stripes join the straps that cross them
define_pdn_grid -name register_file -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_row_gap $macro_halo $macro_row_gap]
add_pdn_connect -grid register_file -layers {M4 M5}

pdngen
