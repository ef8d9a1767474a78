read_db $::env(LAYOUT_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)
