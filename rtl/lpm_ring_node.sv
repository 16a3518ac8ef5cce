// Register ring node. Every ring word passes through one register; a request
// addressed to this node is replaced in the same slot by its response. The
// node keeps the staging registers and the command, raises the request toward
// the core's update engine on an accepted command, and drops it once it sees
// the acknowledge, copying the counter snapshot for a counter read.
module lpm_ring_node (
  input  logic         ring_clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic [5:0]   ring_node,

  output logic         request,
  input  logic         acknowledge,
  output logic [31:0]  command,
  output logic [119:0] stage_word,
  input  logic [63:0]  snapshot
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [7:0] ADDRESS_COMMAND = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_COUNTS0 = 8'h06;
  localparam logic [7:0] ADDRESS_COUNTS1 = 8'h07;

  localparam logic [4:0] TARGET_ADJACENCY = 5'd19;
  localparam logic [4:0] TARGET_READ = 5'd20;
  localparam logic [4:0] TARGET_CLEAR = 5'd21;

  // Acknowledge synchronizer, not reset, so that a node leaving its own
  // reset stays busy while an older acknowledge is still high
  logic acknowledge_sync;

  lpm_sync2 u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Request decode
  logic        own;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [4:0]  write_target;
  logic        stage_select;
  logic        request_q;
  logic        busy;
  logic [3:0]  staged_q;

  assign own = reset_n & ring_in_valid & (ring_in_data[63:58] == ring_node) & ~ring_in_data[57];
  assign write = ring_in_data[56];
  assign address = ring_in_data[47:40];
  assign write_data = ring_in_data[31:0];
  assign write_target = write_data[14:10];
  assign stage_select = address[7:2] == 6'd0;
  assign busy = request_q | acknowledge_sync;

  // Status
  logic [1:0] status;

  always_comb begin
    status = STATUS_OK;
    if (!write) begin
      if (address > ADDRESS_COUNTS1) begin
        status = STATUS_ERROR;
      end
    end else if (stage_select) begin
      if (busy) begin
        status = STATUS_RETRY;
      end
    end else if (address == ADDRESS_COMMAND) begin
      if (busy) begin
        status = STATUS_RETRY;
      end else if (write_target > TARGET_CLEAR) begin
        status = STATUS_ERROR;
      end else if (write_target <= TARGET_ADJACENCY && !(&staged_q)) begin
        status = STATUS_ERROR;
      end
    end else begin
      status = STATUS_ERROR;
    end
  end

  // Effects
  logic [3:0] stage_write;
  logic       stage_retry;
  logic       command_accept;
  logic       acknowledge_seen;

  for (genvar n = 0; n < 4; n++) begin : g_stage_write
    assign stage_write[n] = own & write & stage_select & ~busy & (address[1:0] == n[1:0]);
  end

  assign stage_retry = own & write & stage_select & busy;
  assign command_accept = own & write & (address == ADDRESS_COMMAND) & (status == STATUS_OK);
  assign acknowledge_seen = request_q & acknowledge_sync;

  // Handshake, staged bits and command
  logic [31:0] command_q;
  logic [31:0] counts0_q;
  logic [31:0] counts1_q;

  // The command, like the staging registers, is not reset: the core may
  // still capture it for two core cycles after a ring reset has dropped the
  // request, so it changes only when the next command is accepted.
  always_ff @(posedge ring_clk) begin
    if (command_accept) begin
      command_q <= write_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      staged_q <= 4'b0;
      counts0_q <= 32'd0;
      counts1_q <= 32'd0;
    end else begin
      if (command_accept) begin
        request_q <= 1'b1;
      end else if (acknowledge_seen) begin
        request_q <= 1'b0;
      end
      if (stage_retry) begin
        staged_q <= 4'b0;
      end else begin
        staged_q <= staged_q | stage_write;
      end
      if (acknowledge_seen && command_q[14:10] == TARGET_READ) begin
        counts0_q <= snapshot[31:0];
        counts1_q <= snapshot[63:32];
      end
    end
  end

  assign request = request_q;
  assign command = command_q;

  // Staging registers
  logic [3:0]  stage_clk;
  logic [31:0] stage0_q;
  logic [31:0] stage1_q;
  logic [31:0] stage2_q;
  logic [23:0] stage3_q;

  for (genvar n = 0; n < 4; n++) begin : g_stage_gate
    lpm_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (stage_write[n]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[n])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    stage0_q <= write_data;
  end

  always_ff @(posedge stage_clk[1]) begin
    stage1_q <= write_data;
  end

  always_ff @(posedge stage_clk[2]) begin
    stage2_q <= write_data;
  end

  always_ff @(posedge stage_clk[3]) begin
    stage3_q <= write_data[23:0];
  end

  assign stage_word = {stage3_q, stage2_q, stage1_q, stage0_q};

  // Read data
  logic [31:0] read_data;

  always_comb begin
    case (address)
      8'h00: read_data = stage0_q;
      8'h01: read_data = stage1_q;
      8'h02: read_data = stage2_q;
      8'h03: read_data = {8'd0, stage3_q};
      ADDRESS_COMMAND: read_data = command_q;
      ADDRESS_STATUS: read_data = {27'd0, staged_q, busy};
      ADDRESS_COUNTS0: read_data = counts0_q;
      ADDRESS_COUNTS1: read_data = counts1_q;
      default: read_data = 32'd0;
    endcase
  end

  // Pass register; a consumed request leaves as its response
  logic [63:0] response;
  logic        pass_clk;
  logic        out_valid_q;
  logic [63:0] out_data_q;

  assign response = {ring_node, 1'b1, write, status, 6'd0, address, ring_in_data[39:32],
                     write ? write_data : read_data};

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
    end
  end

  lpm_clock_gate u_pass_gate (
    .clk       (ring_clk),
    .enable    (ring_in_valid),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    out_data_q <= own ? response : ring_in_data;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

endmodule
