# ============================================================================
# pin_order.tcl : port order on the south and west edges
# ============================================================================

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Bit b of each of the four words, then bit b + 1.
proc interleaved_bits {name word_width} {
  set bits {}
  for {set bit 0} {$bit < $word_width} {incr bit} {
    for {set word 0} {$word < 4} {incr word} {
      lappend bits "$name\[[expr {$word * $word_width + $bit}]\]"
    }
  }
  return $bits
}

# ---------------------------------------------------------------- south, west to east
set input_bus_pins [concat \
  in_valid in_start in_dir [bus_bits in_tag 16] \
  [interleaved_bits in_data 16]]

set output_bus_pins [concat \
  out_valid out_ready [bus_bits out_lane 2] out_header out_last \
  [interleaved_bits out_data 32]]

# ---------------------------------------------------------------- west, south to north
# Each chain's input and output stand side by side.
set scan_pins {test_mode scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set clock_pins {rst_n clk aclk aresetn}

set register_pins [concat \
  [bus_bits axi_awaddr 12] axi_awvalid axi_awready \
  [bus_bits axi_wdata 32] [bus_bits axi_wstrb 4] axi_wvalid axi_wready \
  [bus_bits axi_bresp 2] axi_bvalid axi_bready \
  [bus_bits axi_araddr 12] axi_arvalid axi_arready \
  [bus_bits axi_rdata 32] [bus_bits axi_rresp 2] axi_rvalid axi_rready]
