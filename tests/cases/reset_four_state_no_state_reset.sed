# Fault: the ingress state register loses its reset, so in_ready follows an unknown state
/^      state       <= STATE_BOUNDARY;$/d
