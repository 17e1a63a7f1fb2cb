/^      trig_ready_q <= ~trig_ready_q /s/ & ~bist_active;$/ \& ~bist_active \& ~(good \& (\&head_q[4:0]));/
