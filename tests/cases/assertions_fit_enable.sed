# Fault: the multiplier stages' enable drops the last tag's valid, so the correlation sum misses its last edge when a bubble or the drain follows
s/^                           || tag_valid\[4\] || tag_valid\[5\] || tag_valid\[6\];$/                           || tag_valid[4] || tag_valid[5];/
