# -----------------------------------------------------------------------------
# sf_slice.mbist.sdc : slice top-level constraints, mbist mode
# -----------------------------------------------------------------------------

set ::sdc_mode mbist
source [file join [file dirname [info script]] sf_slice.sdc]
