# -----------------------------------------------------------------------------
# proof_017_core_index_hold.sed : core_index bit 2 toggles while idle
# -----------------------------------------------------------------------------
# Sign-off's mutant 17 of sf_slice (rtl/sf_apb_registers.sv:164, bit 2 of the
# hold input of the 'if (apb_psel)' multiplexer of core_index inverted). No
# bench run sees it, since the clk side reads core_index only while a request
# is pending, so it is compared with the RTL by the equivalence checker.
s/^( *)if \(apb_psel\) begin$/\1if (!apb_psel) core_index[2] <= !core_index[2]; if (apb_psel) begin/
