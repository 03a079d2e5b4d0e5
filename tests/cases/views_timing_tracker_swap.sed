# Fault: trk_report_valid and out_valid swapped in the timing view, so the tracker output
# leaves on the late clock
# Expected failure: SS func view tracker
s/^    pin("trk_report_valid") {$/    pin("views_swap") {/
s/^    pin("out_valid") {$/    pin("trk_report_valid") {/
s/^    pin("views_swap") {$/    pin("out_valid") {/
