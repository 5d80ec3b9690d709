# -----------------------------------------------------------------------------
# proof_020_release_grant_entry20.sed : release port never grants entry 20
# -----------------------------------------------------------------------------
# Sign-off's mutant 20 of sf_slice (rtl/sf_oldest.sv:14, the term
# '~|(request & older[entry])' stuck at 0 for entry 20), in u_ports.u_release_oldest
# alone. The tracker and the BISnp port keep their own sf_oldest unchanged.
# proof: sf_bank
# lines: 3
s/^module sf_oldest #\($/module sf_oldest #(\n  parameter int STUCK = -1,/
s/^    assign grant\[entry\] = request\[entry\] \& ~\|\(request \& older\[entry\]\);$/    assign grant[entry] = request[entry] \& (entry == STUCK ? 1'b0 : ~|(request \& older[entry]));/
s/^  \) u_release_oldest \($/  , .STUCK (20)) u_release_oldest (/
