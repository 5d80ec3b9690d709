# -----------------------------------------------------------------------------
# mutant_014_bist_stage_data.sed : egress SRAM 3 takes an inverted background
# -----------------------------------------------------------------------------
# Sign-off's mutant 14 of sf_slice (rtl/sf_bist_stage.sv:38, bist_data of
# g_egress[3].u_bist_stage inverted). It is planted at the stage's input of
# that instance alone, which gives the same register value one cycle later.
# Write and compare both flip, so no fail bit is set.
# run: test=mbist
# expect: ^ERROR.*March C- not run exactly at .*g_egress.3.\.u_egress_ram\.u_macro
/g_egress/,/endmodule/ s/\.bist_data_in  \(bist_data\),/.bist_data_in  (bist_data ^ (egress == 3)),/
