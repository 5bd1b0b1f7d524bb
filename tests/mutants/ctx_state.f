rtl/cabac_pkg.sv
rtl/cabac_ctx_table_pkg.sv
rtl/mem_ctx_128x64.sv
rtl/sim/fakeregfile_128x64.sv
rtl/tile_ctx_state.sv
