rtl/amo_pkg.sv
rtl/amo_clock_gate.sv
rtl/amo_sram_64x64.sv
rtl/amo_ingress.sv
rtl/amo_conflict_table.sv
rtl/amo_operand_queue.sv
rtl/amo_mem_read.sv
rtl/amo_staging_buffer.sv
rtl/amo_scheduler.sv
rtl/amo_merge_regs.sv
rtl/amo_alu.sv
rtl/amo_writeback.sv
rtl/amo_response.sv
rtl/amo_slice.sv
