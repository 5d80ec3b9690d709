# -----------------------------------------------------------------------------
# mutant_own_held_way_entry7.sed : entry 7 never excludes its way in set 150
# -----------------------------------------------------------------------------
# The held way of entry 7 drops out of the excluded ways in stage R for set
# 150, where the held-way rounds run, in every bank. Dropped in every set, the
# loss trips the tracker's single-tail assertion in the same-line bursts
# first, which stops the run without the bench's verdict.
# run: test=collisions
# expect: ^ERROR.*collisions held way: bank [0-3] evicted line [0-9a-f]+ while entry 7 held it
s/assign holds_set\[entry\] = live\[entry\] & hold_valid\[entry\] &/assign holds_set[entry] = live[entry] \& hold_valid[entry] \& (entry != 7 || lookup_set != 8'd150) \&/
