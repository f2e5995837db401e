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

    # timing repair can take out the buffer between a port and the logic when it removes buffers, so
    # a port that lost it gets a new one
    if {$bare} {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer
      lappend restored [$bterm getName]
    }
  }
  puts "port buffers: [llength $restored] restored [join $restored]"
}
