# Fault: one flip-flop's scan input tied low, so its chain is cut there
/ \\u_egress\.g_entry\[0\]\.word\[0\]\$_DFF_P_ /,/;$/s/\.SI([^)]*)/.SI(1'b0)/
