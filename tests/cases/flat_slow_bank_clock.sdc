# -----------------------------------------------------------------------------
# flat_slow_bank_clock.sdc : func constraints, one bank's clock root slowed
# -----------------------------------------------------------------------------

set ::sdc_mode func
source [file join [file dirname [info script]] ../../constraints/sf_slice.sdc]

# Bank 2's clock root buffer is given 400 ps, so every sink of that bank
# arrives late by far. Flat timing must fail insertion and skew.
set_assigned_delay -cell -from [get_pins u_bank2/clkbuf_0_clk/A] -to [get_pins u_bank2/clkbuf_0_clk/Y] 400
