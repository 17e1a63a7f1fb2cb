s/^      way_valid\[w\] = way\[w\]\[31\] & ~compare_stale_q;$/      way_valid[w] = way[w][31];/
