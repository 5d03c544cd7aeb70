rtl/vtu_front_pkg.sv
rtl/vtu_reset_sync.sv
rtl/vtu_clock_gate.sv
rtl/lp/vtu_regfile_32x46.sv
rtl/rf/vtu_ram_128x64.sv
rtl/vtu_axi_slave.sv
rtl/vtu_csr.sv
rtl/lp/vtu_ptlb_bank.sv
rtl/vtu_page_tlb.sv
rtl/lp/vtu_queue.sv
rtl/vtu_sequencer.sv
rtl/vtu_lane.sv
rtl/vtu_page_detector.sv
rtl/vtu_range_tlb.sv
rtl/vtu_walker_if.sv
rtl/vtu_xlate_path.sv
rtl/vtu_seg_check.sv
rtl/vtu_seg_runs.sv
rtl/vtu_seg_output.sv
rtl/vtu_trim_report.sv
rtl/vtu_seg_former.sv
rtl/lp/vtu.sv
