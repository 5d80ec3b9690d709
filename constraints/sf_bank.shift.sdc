# -----------------------------------------------------------------------------
# sf_bank.shift.sdc : bank partition constraints, shift mode
# -----------------------------------------------------------------------------

set ::sdc_mode shift
source [file join [file dirname [info script]] sf_bank.sdc]
