# Nets of the release 1.1 kit update ECO database that the route-only test routes again: eight short two-pin nets, three of over 150 um, three of 30 to 80 um and one beside a clock trunk on M6
_023790_
_051382_
_013438_
in_ready
net6861
_020244_
_023568_
_017169_
net13513
_009954_
_009608_
_001586_
_010721_
net218
_004319_
