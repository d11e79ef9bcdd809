rtl/ksf_pkg.sv
rtl/ksf_clock_gate.sv
rtl/ksf_sync.sv
rtl/ksf_sram_256x128.sv
rtl/ksf_sram_32x46.sv
rtl/bank/ksf_bank.sv
rtl/top/ksf_reset_ctrl.sv
rtl/top/ksf_req_port.sv
rtl/top/ksf_route.sv
rtl/top/ksf_victim.sv
rtl/top/ksf_bi_queue.sv
rtl/top/ksf_rsp_merge.sv
rtl/top/ksf_apb_regs.sv
rtl/top/ksf_cfg_sync.sv
rtl/top/kestrel_sf.sv
