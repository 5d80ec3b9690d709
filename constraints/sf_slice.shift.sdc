# -----------------------------------------------------------------------------
# sf_slice.shift.sdc : slice top-level constraints, shift mode
# -----------------------------------------------------------------------------

set ::sdc_mode shift
source [file join [file dirname [info script]] sf_slice.sdc]
