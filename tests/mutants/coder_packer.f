rtl/cabac_pkg.sv
rtl/tile_arith_coder.sv
rtl/tile_bit_packer.sv
tests/mutants/coder_packer.sv
