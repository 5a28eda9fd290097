rtl/caf_clock_gate.sv
sim/ICGx1_ASAP7_75t_R.sv
rtl/slice_twiddle.sv
rtl/slice_butterfly.sv
rtl/slice_fft.sv
rtl/mem_stage.sv
sim/fakeregfile_64x64.sv
tests/unit/fft/tb_slice_fft.sv
