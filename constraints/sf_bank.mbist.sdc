# -----------------------------------------------------------------------------
# sf_bank.mbist.sdc : bank partition constraints, mbist mode
# -----------------------------------------------------------------------------

set ::sdc_mode mbist
source [file join [file dirname [info script]] sf_bank.sdc]
