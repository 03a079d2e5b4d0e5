# Fault: trk_prior_valid renamed in the timing view, so its paths are missing there
# Expected failure: SS func missing trk_prior_valid
s/^    pin("trk_prior_valid") {$/    pin("trk_prior_spare") {/
