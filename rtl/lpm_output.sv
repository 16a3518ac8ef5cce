// Edge 17: output register, exception adjacency and error counters. Each
// result from the result partition lands in the output register, with the
// exception adjacency in place of the record for an exception, and is
// counted. Table commands write the exception adjacency and clear the
// counters at edge 17 of their own slot, where no result lands.
module lpm_output (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         res_valid,
  input  logic [119:0] res_adjacency,
  input  logic [7:0]   res_length,
  input  logic         res_default,
  input  logic [15:0]  res_tag,
  input  logic         res_exception,
  input  logic         res_uncorrectable,
  input  logic         res_corrected,
  input  logic [2:0]   res_error_table,
  input  logic [9:0]   res_error_index,

  input  logic         adjacency_write,
  input  logic [119:0] adjacency_data,
  input  logic         counter_clear,

  output logic         out_valid,
  output logic [119:0] out_adjacency,
  output logic [7:0]   out_length,
  output logic         out_default,
  output logic [15:0]  out_tag,

  output logic [31:0]  counts0,
  output logic [31:0]  counts1
);

  // Exception adjacency
  logic         exception_clk;
  logic [119:0] exception_q;

  lpm_clock_gate u_exception_gate (
    .clk       (core_clk),
    .enable    (adjacency_write),
    .scan_en   (scan_en),
    .gated_clk (exception_clk)
  );

  always_ff @(posedge exception_clk) begin
    exception_q <= adjacency_data;
  end

  // Output register
  logic         out_valid_q;
  logic         out_clk;
  logic [119:0] out_adjacency_q;
  logic [7:0]   out_length_q;
  logic         out_default_q;
  logic [15:0]  out_tag_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= res_valid;
    end
  end

  // The data registers load only out of reset: the result partition leaves
  // and enters reset two cycles after the top, so results of lookups that a
  // core reset drops still arrive while reset_n is low, and the outputs hold
  // the last result until out_valid is next high.
  logic out_load;

  assign out_load = reset_n & res_valid;

  lpm_clock_gate u_out_gate (
    .clk       (core_clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_adjacency_q <= res_exception ? exception_q : res_adjacency;
    out_length_q <= res_length;
    out_default_q <= res_default;
    out_tag_q <= res_tag;
  end

  assign out_valid = out_valid_q;
  assign out_adjacency = out_adjacency_q;
  assign out_length = out_length_q;
  assign out_default = out_default_q;
  assign out_tag = out_tag_q;

  // Error counters and last error
  logic        uncorrectable_event;
  logic        no_default_event;
  logic        corrected_event;
  logic [15:0] uncorrectable_q;
  logic [15:0] no_default_q;
  logic [15:0] corrected_q;
  logic        last_valid_q;
  logic [2:0]  last_table_q;
  logic [9:0]  last_index_q;

  assign uncorrectable_event = res_valid & res_exception & res_uncorrectable;
  assign no_default_event = res_valid & res_exception & ~res_uncorrectable;
  assign corrected_event = res_valid & res_corrected;

  always_ff @(posedge core_clk) begin
    if (!reset_n || counter_clear) begin
      uncorrectable_q <= 16'd0;
      no_default_q <= 16'd0;
      corrected_q <= 16'd0;
      last_valid_q <= 1'b0;
      last_table_q <= 3'd0;
      last_index_q <= 10'd0;
    end else begin
      if (uncorrectable_event && !(&uncorrectable_q)) begin
        uncorrectable_q <= uncorrectable_q + 16'd1;
      end
      if (no_default_event && !(&no_default_q)) begin
        no_default_q <= no_default_q + 16'd1;
      end
      if (corrected_event && !(&corrected_q)) begin
        corrected_q <= corrected_q + 16'd1;
      end
      if (uncorrectable_event) begin
        last_valid_q <= 1'b1;
        last_table_q <= res_error_table;
        last_index_q <= res_error_index;
      end
    end
  end

  assign counts0 = {uncorrectable_q, corrected_q};
  assign counts1 = {no_default_q, 1'b0, last_valid_q, 1'b0, last_table_q, last_index_q};

endmodule
