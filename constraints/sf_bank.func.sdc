# -----------------------------------------------------------------------------
# sf_bank.func.sdc : bank partition constraints, func mode
# -----------------------------------------------------------------------------

set ::sdc_mode func
source [file join [file dirname [info script]] sf_bank.sdc]
