s/^      way_fresh\[w\] = way_valid\[w\] & ~way_age\[w\]\[12\] & ~way_wrapped\[w\];$/      way_fresh[w] = way_valid[w] \& ~way_age[w][12];/
