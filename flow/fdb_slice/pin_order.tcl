# Slice pin order on the spine edge

# The input and output pins of one ring bit sit side by side, flit bits
# from the top bit down, then valid, reservation and credit.
proc ring_pins {ring width} {
  set pins {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend pins "${ring}_in_flit\[$bit\]" "${ring}_out_flit\[$bit\]"
  }
  lappend pins ${ring}_in_valid ${ring}_out_valid
  for {set bit 3} {$bit >= 0} {incr bit -1} {
    lappend pins "${ring}_in_reserve\[$bit\]" "${ring}_out_reserve\[$bit\]"
  }
  lappend pins ${ring}_in_credit ${ring}_out_credit
  return $pins
}

proc bus_pins {name width} {
  set pins {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

# Return the pins north of clk and south of it, each listed from north to south
proc slice_pin_order {} {
  set north [concat client_req_valid client_req_ready [bus_pins client_req_data 80] \
    [ring_pins reqring 96]]
  set south [ring_pins respring 40]
  lappend south client_resp_valid client_resp_ready
  set south [concat $south [bus_pins client_resp_data 24]]
  lappend south scan_enable
  for {set chain 3} {$chain >= 0} {incr chain -1} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  lappend south rst_n
  set south [concat $south [bus_pins slice_id 3]]
  return [list $north $south]
}
