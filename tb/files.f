model/peq_model_pkg.sv
tb/peq_apb_master.sv
tb/peq_bench.sv
tb/peq_tb.sv
