// Core side of the table update engine. On a synchronized request from the
// ring node it captures the command and the staged word, codes the word with
// its check bits and error-injection flips, and takes one pipeline slot by
// holding in_ready low for a cycle. It then waits until the slot has passed
// edge 17 and raises the acknowledge, only if the request is still high, and
// holds it until the request falls.
module lpm_update (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         request,
  output logic         acknowledge,
  input  logic [31:0]  command,
  input  logic [119:0] stage_word,
  output logic [63:0]  snapshot,

  output logic         take_slot,
  output logic         write_issue,
  output logic [4:0]   write_target,
  output logic [9:0]   write_index,
  output logic [127:0] write_word,
  output logic [33:0]  default_word,

  output logic         adjacency_write,
  output logic         counter_clear,
  input  logic [31:0]  counts0,
  input  logic [31:0]  counts1
);

  localparam logic [4:0] TARGET_DEFAULT = 5'd18;
  localparam logic [4:0] TARGET_ADJACENCY = 5'd19;
  localparam logic [4:0] TARGET_READ = 5'd20;
  localparam logic [4:0] TARGET_CLEAR = 5'd21;

  // Cycles from the slot register (edge 1) to the acknowledge (edge 18)
  localparam logic [4:0] WAIT_CYCLES = 5'd16;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CODE,
    STATE_HOLD,
    STATE_ISSUE,
    STATE_WAIT
  } state_t;

  // Request synchronizer
  logic request_sync;

  lpm_sync2 u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // Sequence
  state_t     state_q;
  state_t     state_d;
  logic [4:0] count_q;
  logic [4:0] count_d;
  logic       ack_q;
  logic       ack_d;
  logic       capture;
  logic       code;
  logic       last_edge;
  logic       counter_read;
  logic [4:0] target_q;

  // No capture while the core is in reset: the reset clears ack_q while the
  // ring's request may still be high, and the word register must keep a
  // counter snapshot until the ring node has copied it. A command still
  // requested when the core leaves reset is captured in the first cycle out.
  assign capture = reset_n & (state_q == STATE_IDLE) & ~ack_q & request_sync;
  assign code = state_q == STATE_CODE;

  // Edge 17 of the slot falls in the last but one waiting cycle
  assign last_edge = (state_q == STATE_WAIT) & (count_q == 5'd1);
  assign counter_read = last_edge & (target_q == TARGET_READ);

  always_comb begin
    state_d = state_q;
    count_d = count_q;
    ack_d = ack_q;
    case (state_q)
      STATE_IDLE: begin
        if (capture) begin
          state_d = STATE_CODE;
        end
        if (!request_sync) begin
          ack_d = 1'b0;
        end
      end
      STATE_CODE: begin
        state_d = STATE_HOLD;
      end
      STATE_HOLD: begin
        state_d = STATE_ISSUE;
      end
      STATE_ISSUE: begin
        state_d = STATE_WAIT;
        count_d = WAIT_CYCLES;
      end
      STATE_WAIT: begin
        count_d = count_q - 5'd1;
        if (count_q == 5'd0) begin
          state_d = STATE_IDLE;
          ack_d = request_sync;
        end
      end
      default: begin
        state_d = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state_q <= STATE_IDLE;
      count_q <= 5'd0;
      ack_q <= 1'b0;
    end else begin
      state_q <= state_d;
      count_q <= count_d;
      ack_q <= ack_d;
    end
  end

  assign acknowledge = ack_q;
  assign take_slot = code;
  assign write_issue = state_q == STATE_ISSUE;
  assign adjacency_write = last_edge & (target_q == TARGET_ADJACENCY);
  assign counter_clear = last_edge & (target_q == TARGET_CLEAR);

  // Command capture, qualified by the synchronized request
  logic       command_clk;
  logic [9:0] index_q;
  logic [6:0] flip_bit_q;
  logic       flip_q;
  logic [7:0] check_flip_q;

  lpm_clock_gate u_command_gate (
    .clk       (core_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    index_q <= command[9:0];
    target_q <= command[14:10];
    flip_bit_q <= command[22:16];
    flip_q <= command[23];
    check_flip_q <= command[31:24];
  end

  // Check bits and flips
  logic         default_target;
  logic [6:0]   flip_limit;
  logic         flip_enable;
  logic [119:0] flip_mask;
  logic [7:0]   check_wide;
  logic [6:0]   check_narrow;
  logic [7:0]   check_next;
  logic [119:0] data_q;
  logic [7:0]   check_q;

  assign default_target = target_q == TARGET_DEFAULT;
  assign flip_limit = default_target ? 7'd27 : 7'd120;
  assign flip_enable = flip_q & (flip_bit_q < flip_limit) & (target_q <= TARGET_DEFAULT);
  assign flip_mask = flip_enable ? (120'd1 << flip_bit_q) : 120'd0;

  lpm_secded120_encode u_encode_wide (
    .data  (data_q),
    .check (check_wide)
  );

  lpm_secded27_encode u_encode_narrow (
    .data  (data_q[26:0]),
    .check (check_narrow)
  );

  assign check_next = default_target ? {1'b0, check_narrow ^ check_flip_q[6:0]} : check_wide ^ check_flip_q;

  // Word register: the staged word at capture, the coded word from the next
  // cycle on, or the counter snapshot at edge 17 of a counter read. It holds
  // its value from then until the next capture, which only follows the
  // request's fall and never falls in a core reset, so the ring side may copy
  // the snapshot on the acknowledge.
  logic word_enable;
  logic word_clk;
  logic check_clk;

  assign word_enable = capture | code | counter_read;

  lpm_clock_gate u_word_gate (
    .clk       (core_clk),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (capture) begin
      data_q <= stage_word;
    end else if (code) begin
      data_q <= data_q ^ flip_mask;
    end else begin
      data_q <= {56'd0, counts1, counts0};
    end
  end

  lpm_clock_gate u_check_gate (
    .clk       (core_clk),
    .enable    (code),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_q <= check_next;
  end

  assign write_target = target_q;
  assign write_index = index_q;
  assign write_word = {check_q, data_q};
  assign default_word = {check_q[6:0], data_q[26:0]};
  assign snapshot = data_q[63:0];

endmodule
