rtl/cabac_pkg.sv
rtl/mem_sub_256x64.sv
rtl/sim/fakeram_256x64.sv
rtl/tile_substream_writer.sv
