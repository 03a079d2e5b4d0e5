# Pause after any edge at which the last pilot beat could have been accepted
# File: rtl/ondatra_ingress.sv
# Expected failure: dmrs_gap
s/(accept & (beat ? dmrs_end_next : dmrs_end_here))/(in_ready \& (beat ? dmrs_end_next : dmrs_end_here))/
