rtl/cabac_pkg.sv
rtl/tile_bit_packer.sv
