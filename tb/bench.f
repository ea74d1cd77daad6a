+incdir+rtl
-y rtl
-y tb/models
+libext+.v+.sv
tb/models/dseq_sram_fault_pkg.sv
tb/models/asap7_cells.sv
tb/dseq_ref_model.sv
tb/dseq_traffic.sv
tb/lichen_dseq_tb.sv
