rtl/mem_fifo_128x64.sv
rtl/sim/fakeregfile_128x64.sv
