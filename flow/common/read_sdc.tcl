# a constraint that names nothing, or any other warning while reading, stops the stage
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_messages
if {[regexp -line {^.*WARNING.*$} $sdc_messages warning]} {
  error "constraints: $warning"
}
