# A log bank's read data taken one edge late: the delayed grant waits one more
# stage, so each stream takes the bank's read word an edge after the one that
# follows its read. The read-timing checker must stop the run.
s/^    logic \[STREAM_COUNT-1:0\] grant_read_q;.*$/&\
    logic [STREAM_COUNT-1:0] grant_wait_q;/
s/^        grant_read_q <= grant_port_q & ~cancel;$/        grant_wait_q <= grant_port_q;\
        grant_read_q <= grant_wait_q \& ~cancel;/
