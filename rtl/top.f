rtl/amo_clock_gate.sv
rtl/amo_sync.sv
rtl/amo_reset_sync.sv
rtl/amo_csr.sv
rtl/amo_cdc.sv
rtl/amo_fabric_ingress.sv
rtl/amo_distribute.sv
rtl/amo_response_buffer.sv
rtl/amo_merge.sv
rtl/hibbing_amo.sv
