// Self-checking top-level testbench of lpm_top
module lpm_tb;
  import lpm_bench_pkg::*;

  lpm_tb_if    bus ();
  lpm_tb_if    pins ();
  lpm_bench    bench;

  lpm_top dut (
    .core_clk      (bus.core_clk),
    .core_rst_n    (pins.core_rst_n),
    .in_valid      (pins.in_valid),
    .in_ready      (bus.in_ready),
    .in_dest       (pins.in_dest),
    .in_vrf        (pins.in_vrf),
    .in_hash       (pins.in_hash),
    .in_tag        (pins.in_tag),
    .in_bucket     (pins.in_bucket),
    .out_valid     (bus.out_valid),
    .out_adjacency (bus.out_adjacency),
    .out_length    (bus.out_length),
    .out_default   (bus.out_default),
    .out_tag       (bus.out_tag),
    .ring_clk      (bus.ring_clk),
    .ring_rst_n    (pins.ring_rst_n),
    .ring_in_valid (pins.ring_in_valid),
    .ring_in_data  (pins.ring_in_data),
    .ring_out_valid(bus.ring_out_valid),
    .ring_out_data (bus.ring_out_data),
    .ring_node     (pins.ring_node),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Core clock at +period_ns, ring clock at 4.0 ns with a phase set by the seed
  initial begin : core_clock
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    forever begin
      #(period / 2.0);
      bus.core_clk = ~bus.core_clk;
    end
  end

  initial begin : ring_clock
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    #(0.137 + 0.331 * real'((seed * 7) % 11));
    forever begin
      #(2.0);
      bus.ring_clk = ~bus.ring_clk;
    end
  end

  // Both sides are sampled and driven at the falling edge. The bench's class
  // drives bus, and each step's values are copied to the design's pins in
  // the same process: written only through the virtual interface, the
  // netlist's logic behind those ports was not always evaluated again in
  // the gate-level simulation.
  always @(negedge bus.core_clk) begin
    if (bench != null) bench.core_step();
    pins.core_rst_n = bus.core_rst_n;
    pins.in_valid = bus.in_valid;
    pins.in_dest = bus.in_dest;
    pins.in_vrf = bus.in_vrf;
    pins.in_hash = bus.in_hash;
    pins.in_tag = bus.in_tag;
    pins.in_bucket = bus.in_bucket;
  end

  always @(negedge bus.ring_clk) begin
    if (bench != null) bench.ring_step();
    pins.ring_rst_n = bus.ring_rst_n;
    pins.ring_in_valid = bus.ring_in_valid;
    pins.ring_in_data = bus.ring_in_data;
    pins.ring_node = bus.ring_node;
  end

  initial begin : scenario
    bench = new(bus);
    bench.run();
  end

  initial begin : watchdog
    #(2000000.0);
    $display("BENCH FAIL watchdog: run did not finish in 2 ms of simulated time");
    $finish;
  end

endmodule
