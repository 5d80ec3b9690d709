# -----------------------------------------------------------------------------
# view_bank_hold_arc.sed : bank view, hold of snp_credit moved to 0
# -----------------------------------------------------------------------------

/^    pin("snp_credit") {/,/^    }$/{
  /timing_type : hold_rising;/,/values(/s/values("[-0-9.e]*,/values("0,/
}
