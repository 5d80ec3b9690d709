# -----------------------------------------------------------------------------
# mutant_own_router_ready_in_start.sed : req_in_ready ignores the MBIST run
# -----------------------------------------------------------------------------
# Not in sign-off's draw. The router's input registers leave bist_mode out of
# req_in_ready, which then falls only once the banks leave core_ready, some
# cycles after the start. A request offered in the cycle before the start
# then no longer spoils it.
# run: test=mbist
# expect: ^ERROR.*the start was not refused
s/\.accept    \(core_ready && !bist_mode\),/.accept    (core_ready),/
