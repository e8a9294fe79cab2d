# Top wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate signal wires at Metal5's resistance
# The top's long wires run on Metal5 across the strip and on TopMetal1 over
# the partitions, at a third and a hundredth of the platform's mean signal
# resistance. At that mean the repairs put 4,555 repeaters on them. The
# capacitance stays at the platform's mean, which the short wires on Metal2
# and Metal3 follow.
set_wire_rc -signal -resistance 6.84051E-04 -capacitance 1.73072E-04
