# -----------------------------------------------------------------------------
# sf_bank_formal.sed : bank copies for the miter, one clock and no assertions
# -----------------------------------------------------------------------------
# Applied to both copies of the bank miter. The clock gate latches its enable
# while clk is low, so the gated flop loads exactly when the enable is high at
# the rising edge of clk, and the payload flops take that enable instead.
s/^    always_ff @\(posedge payload_clock\)$/    always_ff @(posedge clk) if (payload_enable[entry] || test_mode)/

# The design's own assertions would be further properties of the miter
/^  assert property/{
  :more
  /;$/!{
    N
    b more
  }
  d
}
