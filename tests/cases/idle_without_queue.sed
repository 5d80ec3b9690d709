# -----------------------------------------------------------------------------
# idle_without_queue.sed : bank idle flag without its input queue
# -----------------------------------------------------------------------------

/idle <= ~req_valid_q & queue_empty &/s/ queue_empty &//
