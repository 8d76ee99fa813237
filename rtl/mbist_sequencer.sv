// -----------------------------------------------------------------------------
// mbist_sequencer.sv  March C- sequencer for all eight collars
// -----------------------------------------------------------------------------

module mbist_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       shift_hold_n,
  input  logic       start,
  input  logic [7:0] macro_fail,
  output logic       bist_active,
  output logic       bist_req,
  output logic       bist_we,
  output logic [9:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       busy,
  output logic       done,
  output logic [7:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  // cycles around the test enable change and after the last read
  localparam logic [2:0] ENTER_CYCLES = 3'd2;
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;
  localparam logic [2:0] LEAVE_CYCLES = 3'd3;

  state_t     state_q;
  logic [2:0] wait_q;
  logic [2:0] element_q;
  logic       op_q;
  logic [9:0] addr_q;
  logic       active_q;
  logic       req_q;
  logic       we_q;
  logic [9:0] bus_addr_q;
  logic       data_q;
  logic       check_q;
  logic       expect_q;
  logic       done_q;
  logic [7:0] fail_q;

  // March C- elements
  //   0 up (w0)   1 up (r0,w1)   2 up (r1,w0)
  //   3 down (r0,w1)   4 down (r1,w0)   5 down (r0)
  logic       single_op;
  logic       is_write;
  logic       background;
  logic       down;
  logic       last_op;
  logic       last_addr;
  logic       next_down;

  assign single_op = (element_q == 3'd0) | (element_q == 3'd5);
  assign is_write = (element_q == 3'd0) | (~single_op & op_q);
  assign background = (element_q == 3'd1) | (element_q == 3'd3);
  assign down = element_q >= 3'd3;
  assign next_down = element_q >= 3'd2;
  assign last_op = single_op | op_q;
  assign last_addr = down ? (addr_q == 10'd0) : (addr_q == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= 3'd0;
      element_q <= 3'd0;
      op_q <= 1'b0;
      addr_q <= 10'd0;
      active_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= ENTER;
            wait_q <= ENTER_CYCLES;
            element_q <= 3'd0;
            op_q <= 1'b0;
            addr_q <= 10'd0;
            active_q <= 1'b1;
          end
        end
        ENTER: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd0) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (!last_op) begin
            op_q <= 1'b1;
          end else begin
            op_q <= 1'b0;
            if (!last_addr) begin
              addr_q <= down ? addr_q - 10'd1 : addr_q + 10'd1;
            end else if (element_q != 3'd5) begin
              element_q <= element_q + 3'd1;
              addr_q <= next_down ? 10'd1023 : 10'd0;
            end else begin
              state_q <= DRAIN;
              wait_q <= DRAIN_CYCLES;
            end
          end
        end
        DRAIN: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd0) begin
            state_q <= LEAVE;
            wait_q <= LEAVE_CYCLES;
            active_q <= 1'b0;
          end
        end
        LEAVE: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd0) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // broadcast bus, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      bus_addr_q <= 10'd0;
      data_q <= 1'b0;
      check_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      req_q <= state_q == RUN;
      we_q <= is_write;
      bus_addr_q <= addr_q;
      data_q <= background;
      check_q <= (state_q == RUN) & ~is_write;
      expect_q <= ~background & (element_q != 3'd5) & (element_q != 3'd0);
    end
  end

  // result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 8'd0;
    end else begin
      done_q <= (state_q == LEAVE) & (wait_q == 3'd0);
      if (state_q == IDLE && start) begin
        fail_q <= 8'd0;
      end else if (state_q == LEAVE && wait_q == 3'd0) begin
        fail_q <= macro_fail;
      end
    end
  end

  assign bist_active = active_q;
  assign bist_req = req_q;
  assign bist_we = we_q;
  assign bist_data = data_q;
  assign bist_check = check_q;
  assign bist_expect = expect_q;
  assign busy = state_q != IDLE;
  assign done = done_q;
  assign fail = fail_q;

  // address bus to the eight collars
  shift_hold #(
    .WIDTH (10)
  ) u_hold_address (
    .hold_n (shift_hold_n),
    .d      (bus_addr_q),
    .q      (bist_addr)
  );

endmodule
