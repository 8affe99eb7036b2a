-f rtl/snoop_filter.f
models/fakeregfile_128x64.v
models/fakeregfile_32x46.v
models/ICGx1_ASAP7_75t_R.sv
tests/xcheck/xcheck_tb.sv
