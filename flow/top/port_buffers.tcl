# Every data port keeps a buffer between it and the logic, which timing repair can take out when
# it removes buffers. A port that lost it gets a new one.
proc restore_port_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set restored {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer
      lappend restored [$bterm getName]
    }
  }
  puts "port buffers: [llength $restored] restored [join $restored]"
}
