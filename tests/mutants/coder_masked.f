rtl/cabac_pkg.sv
rtl/tile_arith_coder.sv
tests/mutants/coder_masked.sv
