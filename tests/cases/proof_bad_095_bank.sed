# -----------------------------------------------------------------------------
# proof_bad_095_bank.sed : stage I ignores init_done, posed at the bank
# -----------------------------------------------------------------------------
# Sign-off's mutant 95 at the bank's own ports, where a request written into
# the input queue during initialization issues at once.
# proof: sf_bank
s/^  assign candidate_valid = ready \& ~slot_odd \& \(replay_valid \| head_valid\);$/  assign candidate_valid = 1'b1 \& ~slot_odd \& (replay_valid | head_valid);/
