# See a beam's first beat only from the input register at the boundary
# File: rtl/ondatra_ingress.sv
# Expected failure: commit_start
s/ready_next = beam_start | (accept & in_sob) | !config_hold;/ready_next = beam_start | !config_hold;/
