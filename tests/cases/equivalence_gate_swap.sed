# Fault: the inverter that drives reg_ack made a buffer, so the register port answers inverted
/^ *INV[A-Za-z0-9]*_ASAP7_75t_[A-Z]* .*,$/{
N
s/^\( *\)INV[A-Za-z0-9]*\(_ASAP7_75t_[A-Z]*\)\( .*\n *\.Y(reg_ack));\)$/\1BUFx2\2\3/
}
