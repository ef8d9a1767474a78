source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Clock nets are estimated as M5 wire, because the platform's blended clock
# value has more than twice the resistance of the M4 to M7 wires that the
# tree is routed on.
set_wire_rc -clock -layer M5

# Signal nets are estimated as wire on M4 to M7. The top's long nets run
# over the slices, where only M6 and M7 are open, and the platform's blended
# signal value has more than twice their resistance, so repair would buffer
# every bus far more often than its routed wire needs.
set_wire_rc -signal -layers {M4 M5 M6 M7}
