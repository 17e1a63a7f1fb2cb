# The compare stage takes an index bank's read word an edge late: its valid bit
# waits one more stage behind the trigger's read. The read-timing checker must
# stop the run.
s/^  logic                      compare_valid_q;$/&\
  logic                      compare_wait_q;/
s/^      compare_valid_q <= good;$/      compare_wait_q <= good;\
      compare_valid_q <= compare_wait_q;/
