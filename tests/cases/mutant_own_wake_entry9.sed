# -----------------------------------------------------------------------------
# mutant_own_wake_entry9.sed : entry 9 misses its predecessor's retirement
# -----------------------------------------------------------------------------
# A request parked in entry 9 behind an entry of its line is never woken when
# its line is in set 154, where the handover sweep runs, in every bank. B of
# the sweep then never looks up or takes A's way, and Y evicts X. Lost in
# every set, the wake is missed first in the same-line bursts, whose drain
# then fails.
# run: test=collisions
# expect: ^ERROR.*collisions handover sweep: bank [0-3] evicted line [0-9a-f]+ under its parked successor \(round [0-9]+, A in entry [0-9]+, B in entry -1\)
s/: predecessor\[entry\] == retire_index\);/: predecessor[entry] == retire_index \&\& (entry != 9 || entry_set[entry] != 8'd154));/
