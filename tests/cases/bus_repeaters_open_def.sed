# The same cut in the DEF, so that netlist and DEF still agree (layout R12)
/^    - net1677 /s/ ( rebuffer1676 A )//
