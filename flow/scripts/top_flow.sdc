# ---------------------------------------------------------------------------
# top_flow.sdc  Top flow constraints with a tighter slew limit
# ---------------------------------------------------------------------------

source $::env(FLOW_BASE_SDC)

# The partitions' timing views hold each input's setup and hold as one value,
# characterized at an ideal input slew, so the top's timing does not see the
# delay that a slow edge adds inside a partition. In T4, flat timing missed
# setup by 5.4 ps where the top drove u_slice2's sd_ack at 169 ps while the
# view-based timing passed. Repair in the flow holds every top net to this
# limit. Sign-off keeps the library limits.
set_max_transition 100 [current_design]
