tb/vtu_tb_pkg.sv
tb/vtu_ref_op.sv
tb/vtu_ref_model.sv
tb/vtu_walker_model.sv
tb/vtu_axi_master.sv
tb/vtu_ready_source.sv
tb/vtu_tb.sv
