source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Clock nets are estimated as M5 wire, where they are routed, because the
# platform's blended clock value has more than twice the resistance of M5.
set_wire_rc -clock -layer M5
