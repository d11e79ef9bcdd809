rtl/ksf_pkg.sv
rtl/ksf_clock_gate.sv
rtl/ksf_sram_256x64.sv
rtl/ksf_sram_256x32.sv
rtl/bank/ksf_bank_fifo.sv
rtl/bank/ksf_bank_input_queue.sv
rtl/bank/ksf_bank_move_out.sv
rtl/bank/ksf_bank_tag_check.sv
rtl/bank/ksf_bank_update.sv
rtl/bank/ksf_bank.sv
