tb/hash_ref_pkg.sv
tb/hash_tb.sv
