# -----------------------------------------------------------------------------
# apb_pend_no_request.sed : PEND moves to WAIT without a request
# -----------------------------------------------------------------------------
# A clk register access that finds the last acknowledge still high waits in
# PEND. Here it leaves PEND without raising the request, so the access hangs.
# Only a read that follows another without an idle pclk cycle reaches PEND.
# run: test=ecc
# expect: ^ERROR.*reads at every gap and phase.*never completed
/if \(!acknowledge_synced\) begin/{n;s/core_request <= 1'b1;/core_request <= 1'b0;/;}
