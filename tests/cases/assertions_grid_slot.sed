# Fault: grid_ready no longer waits for the next group's slot, so a group can arrive while its slot is still written back
s/^        grid_ready <= !slot_busy\[!arrival_slot\];$/        grid_ready <= 1'b1;/
