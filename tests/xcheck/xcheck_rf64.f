-f rtl/snoop_filter_rf64.f
models/fakeregfile_64x64.v
models/fakeregfile_32x46.v
models/ICGx1_ASAP7_75t_R.sv
tests/xcheck/xcheck_tb.sv
