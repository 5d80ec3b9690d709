# -----------------------------------------------------------------------------
# sf_slice.func.sdc : slice top-level constraints, func mode
# -----------------------------------------------------------------------------

set ::sdc_mode func
source [file join [file dirname [info script]] sf_slice.sdc]
