# -----------------------------------------------------------------------------
# view_bank_setup_arc.sed : bank view, setup of req_valid moved to 0
# -----------------------------------------------------------------------------

/^    pin("req_valid") {/,/^    }$/{
  /timing_type : setup_rising;/,/values(/s/values("[-0-9.e]*,/values("0,/
}
