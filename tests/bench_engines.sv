// ============================================================================
// bench_engines.sv : testbench builds with one and two engines a slice
// ============================================================================

// The testbench never sets the design's parameters, since sign-off also runs
// it on netlists. Each build gives its count to both at once.

config subid_tb_engines_1;
  localparam int ENGINES = 1;
  design subid_tb;
  instance subid_tb     use #(.ENGINES_PER_SLICE (ENGINES));
  instance subid_tb.dut use #(.ENGINES_PER_SLICE (ENGINES));
endconfig

config subid_tb_engines_2;
  localparam int ENGINES = 2;
  design subid_tb;
  instance subid_tb     use #(.ENGINES_PER_SLICE (ENGINES));
  instance subid_tb.dut use #(.ENGINES_PER_SLICE (ENGINES));
endconfig
