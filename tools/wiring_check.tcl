set wiring_faults [check_wiring]
puts "wiring check: $wiring_faults faults"
