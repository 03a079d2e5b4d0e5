# Fault: the first VDD strap left out of the abstract
# Expected failure: supply
/^  PIN VDD$/,/^  END VDD$/{
/^        RECT /{
x
/^seen$/!{
s/.*/seen/
x
d
}
x
}
}
