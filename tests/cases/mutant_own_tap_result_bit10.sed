# -----------------------------------------------------------------------------
# mutant_own_tap_result_bit10.sed : TAP captures BIST_RESULT bit 10 as 0
# -----------------------------------------------------------------------------
# Not in sign-off's draw. Bit 10 of BIST_RESULT, the fail bit of bank 0 way 1,
# is captured as 0. That bit is set only in the second faulted run.
# run: test=mbist
# expect: ^ERROR.*fail bits 0*2 never read as set through the TAP
s/IR_BIST_RESULT: data_shift <= result_copy;/IR_BIST_RESULT: data_shift <= result_copy \& ~(RESULT_BITS'(1) << 10);/
