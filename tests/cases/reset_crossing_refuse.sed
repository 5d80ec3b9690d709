# -----------------------------------------------------------------------------
# reset_crossing_refuse.sed : register block on the synchronized clk reset
# -----------------------------------------------------------------------------
# The register block takes rst_n_sync again in place of its registered copy,
# so its refusal of an access reaches core_read_data and core_error, which
# only the pclk reset resets.
/^  sf_core_registers u_core_registers \(/,/^  \);/s/^( *\.rst_n +)\(core_rst_n\),$/\1(rst_n_sync),/
