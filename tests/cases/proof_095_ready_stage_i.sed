# -----------------------------------------------------------------------------
# proof_095_ready_stage_i.sed : stage I ignores the bank's init_done
# -----------------------------------------------------------------------------
# Sign-off's mutant 95 of sf_bank (rtl/sf_issue.sv:105, u_write.ready stuck at
# 1 in 'ready & ~slot_odd'), in every bank of the slice.
# proof: sf_slice
s/^  assign candidate_valid = ready \& ~slot_odd \& \(replay_valid \| head_valid\);$/  assign candidate_valid = 1'b1 \& ~slot_odd \& (replay_valid | head_valid);/
