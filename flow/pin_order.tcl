source flow/config.tcl

puts "# south-edge pin order, west to east, written by flow/pin_order.tcl from $interface_doc"
puts [join [south_pin_order $interface_doc] \n]
