s/^  assign free_streams = ~stream_valid | idle_expired;$/  assign free_streams = ~stream_valid;/
