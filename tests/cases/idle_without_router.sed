# -----------------------------------------------------------------------------
# idle_without_router.sed : slice idle flag without the request router
# -----------------------------------------------------------------------------

/idle *<= router_empty && /s/router_empty && //
