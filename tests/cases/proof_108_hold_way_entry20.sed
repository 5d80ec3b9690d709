# -----------------------------------------------------------------------------
# proof_108_hold_way_entry20.sed : entry 20 loads retire_way in every cycle
# -----------------------------------------------------------------------------
# Sign-off's mutant 108 of sf_slice (rtl/sf_tracker.sv:381, u_bank2's
# inherit[20] stuck at 1 as the enable of 'hold_way[entry] <= retire_way').
# proof: sf_bank
s/^      else if \(inherit\[entry\]\)$/      else if (inherit[entry] || entry == 20)/
