source flow/common/spares.tcl
set spare_share 0.02
set spare_groups {
  sequencer {^u_sequencer\.}
  reduction {^u_reduce\.}
  samples {^u_smp_fifo\.}
  results {^u_res_fifo\.}
}
set spare_blocks_per_group 4

# the size is taken before the first placement, whose repair adds buffers that the spares' share
# does not count
set block [ord::get_db_block]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr logic_cells
  }
}
set spare_count [expr {round($spare_share * $logic_cells / [dict size $spare_groups] / $spare_blocks_per_group)}]
