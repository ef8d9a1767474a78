source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Clock nets are estimated as M5 wire, because the platform's blended clock
# value has more than twice the resistance of the M4 to M7 wires that the
# tree is routed on.
set_wire_rc -clock -layer M5
