# Fault: the abstract taller than the layout
# Expected failure: outline
s/^\(  SIZE [0-9.]* BY\) [0-9.]* ;$/\1 999.99 ;/
