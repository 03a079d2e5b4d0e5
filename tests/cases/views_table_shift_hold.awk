# Fault: the layout's hold slack at scan_in[0] in scan shift 20 ps above the view's
# Table: flat_shift_SS_ports.tsv
# Expected failure: SS shift scan hold
$1 == "scan_in[0]" { $5 = sprintf("%.2f", $5 + 20) }
{ print }
