# Fault: the cell that drives reg_ack turned over, a buffer made an inverter or an inverter a buffer
/^ *\(BUF\|INV\)[A-Za-z0-9]*_ASAP7_75t_[A-Z]* .*,$/{
N
s/^\( *\)BUF[A-Za-z0-9]*\(_ASAP7_75t_[A-Z]*\)\( .*\n *\.Y(reg_ack));\)$/\1INVx2\2\3/
t
s/^\( *\)INV[A-Za-z0-9]*\(_ASAP7_75t_[A-Z]*\)\( .*\n *\.Y(reg_ack));\)$/\1BUFx2\2\3/
}
