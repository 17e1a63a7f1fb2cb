s/budget_return <= (STREAM_COUNT'(1) << issue_stream_q) & ~cancel & ~allocate;/budget_return <= (STREAM_COUNT'(1) << issue_stream_q) \& ~cancel;/
