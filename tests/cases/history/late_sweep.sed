# The age sweep writes its row back an edge late: the pending bit waits one more
# stage, so the sweep merges an index bank's read word an edge after the one
# that follows its read. The read-timing checker must stop the run.
s/^  logic                 sweep_pending_q;$/&\
  logic                 sweep_wait_q;/
s/^      sweep_pending_q <= sweep_start;$/      sweep_wait_q <= sweep_start;\
      sweep_pending_q <= sweep_wait_q;/
