rtl/etx_bit_reader.sv
tb/unit/tb_bit_reader.sv
