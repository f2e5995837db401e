with_output_to_variable sdc_messages {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_messages

# A constraint that names nothing is only a warning, so any warning while reading stops the stage.
# The fast libraries lack a few arcs of the slow ones (STA-1122), which is told when the timing graph
# is first built, often while the constraints are read, and is no fault of theirs.
foreach line [split $sdc_messages "\n"] {
  if {[string match *WARNING* $line] && ![string match {*STA-1122*} $line]} {
    error "constraints: $line"
  }
}
