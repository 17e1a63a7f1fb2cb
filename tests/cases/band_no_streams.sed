s/^    - g_stream/    - g_lane/
s/^    - u_stream_ctrl\./    - u_lane_ctrl./
