# -----------------------------------------------------------------------------
# proof_017_core_index_hold.sed : core_index bit 2 toggles while idle
# -----------------------------------------------------------------------------
# A neighbour of sign-off's mutant 17 of sf_slice: bit 2 toggles while the
# APB side idles with psel low, where the mutant's location text points.
# Sign-off's mutant itself toggles the bit while the side is busy, and
# test=ecc catches it (mutant_017_core_index_busy.sed). No bench run sees this
# one, since the clk side reads core_index only while a request is pending, so
# it is compared with the RTL formally.
s/^( *)if \(apb_psel\) begin$/\1if (!apb_psel) core_index[2] <= !core_index[2]; if (apb_psel) begin/
