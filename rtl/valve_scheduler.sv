// -----------------------------------------------------------------------------
// valve_scheduler.sv  reject queue, valve timeline and valve register
// -----------------------------------------------------------------------------

module valve_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_reset,
  input  logic        bist_busy,
  input  logic        valve_enable,
  input  logic [15:0] valve_mask,
  input  logic [9:0]  valve_distance,
  input  logic        slot_tick,
  input  logic        rj_valid,
  input  logic [9:0]  rj_slot,
  input  logic [7:0]  rj_length,
  input  logic [15:0] rj_mask,
  output logic        rj_ready,
  output logic        tl_req,
  output logic        tl_we,
  output logic [9:0]  tl_addr,
  output logic [15:0] tl_wdata,
  input  logic [15:0] tl_rdata,
  output logic [15:0] valve_q,
  output logic [9:0]  cur_slot,
  output logic        init_busy,
  output logic        reject_late,
  output logic        reject_scheduled,
  output logic        idle
);

  localparam int QUEUE_DEPTH = 4;

  // reject queue
  logic [9:0]  queue_slot   [QUEUE_DEPTH];
  logic [7:0]  queue_length [QUEUE_DEPTH];
  logic [15:0] queue_mask   [QUEUE_DEPTH];
  logic [1:0]  queue_write_q;
  logic [1:0]  queue_read_q;
  logic [2:0]  queue_count_q;
  logic        queue_push;
  logic        queue_pop;
  logic [9:0]  head_slot;
  logic [7:0]  head_length;
  logic [15:0] head_mask;
  logic [9:0]  head_elapsed;
  logic        head_late;

  // read-modify-write engine
  logic        engine_busy_q;
  logic [9:0]  engine_target_q;
  logic [7:0]  engine_remaining_q;
  logic [15:0] engine_mask_q;
  logic        engine_active;
  logic        port_free;
  logic        engine_skip;
  logic        engine_issue;
  logic        rmw_read_q;
  logic        rmw_write_q;
  logic [9:0]  rmw_addr_q;

  // slot readout
  logic [1:0]  tick_pending_q;
  logic        tick_take;
  logic        tick_service;
  logic        tick_consume;
  logic        readout_write_q;
  logic        readout_data_q;
  logic [9:0]  slot_q;
  logic [15:0] valve_next_q;

  // clear sweep and valve register
  logic        hold_sweep;
  logic        init_busy_q;
  logic [9:0]  sweep_addr_q;
  logic        load_phase_q;
  logic        valve_open;

  assign hold_sweep = pipe_reset | bist_busy;

  // ---------------------------------------------------------------------------
  // Reject queue
  // ---------------------------------------------------------------------------

  assign rj_ready = (queue_count_q != 3'(QUEUE_DEPTH)) & ~pipe_reset;
  assign queue_push = rj_valid & rj_ready;

  assign head_slot = queue_slot[queue_read_q];
  assign head_length = queue_length[queue_read_q];
  assign head_mask = queue_mask[queue_read_q];
  assign head_elapsed = slot_q - head_slot;
  assign head_late = (head_elapsed >= valve_distance);

  assign queue_pop = (queue_count_q != 3'd0) & ~engine_busy_q & ~init_busy_q & ~hold_sweep;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slot[queue_write_q] <= rj_slot;
      queue_length[queue_write_q] <= rj_length;
      queue_mask[queue_write_q] <= rj_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= 2'd0;
      queue_read_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else if (pipe_reset) begin
      queue_write_q <= 2'd0;
      queue_read_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (queue_pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      if (queue_push & ~queue_pop) begin
        queue_count_q <= queue_count_q + 3'd1;
      end else if (~queue_push & queue_pop) begin
        queue_count_q <= queue_count_q - 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Timeline port, one access per cycle
  // ---------------------------------------------------------------------------

  // A slot tick waits while a read-modify-write is between its read and its
  // write, so a readout never falls between them on the same slot.
  assign tick_take = (tick_pending_q != 2'd0);
  assign tick_service = tick_take & ~init_busy_q & ~hold_sweep & ~rmw_read_q & ~rmw_write_q & ~readout_write_q;
  assign tick_consume = tick_service | (tick_take & (init_busy_q | hold_sweep));

  assign engine_active = engine_busy_q & (engine_remaining_q != 8'd0) & ~init_busy_q & ~hold_sweep;
  assign port_free = ~tick_take & ~rmw_read_q & ~rmw_write_q & ~readout_write_q;

  // A target equal to the current slot was read out already and is skipped.
  assign engine_skip = engine_active & (engine_target_q == slot_q);
  assign engine_issue = engine_active & (engine_target_q != slot_q) & port_free;

  always_comb begin
    tl_req = 1'b0;
    tl_we = 1'b0;
    tl_addr = engine_target_q;
    tl_wdata = 16'd0;
    if (bist_busy) begin
      tl_req = 1'b0;
    end else if (init_busy_q & ~pipe_reset) begin
      tl_req = 1'b1;
      tl_we = 1'b1;
      tl_addr = sweep_addr_q;
    end else if (rmw_write_q) begin
      tl_req = 1'b1;
      tl_we = 1'b1;
      tl_addr = rmw_addr_q;
      tl_wdata = tl_rdata | engine_mask_q;
    end else if (readout_write_q) begin
      tl_req = 1'b1;
      tl_we = 1'b1;
      tl_addr = slot_q;
    end else if (tick_service) begin
      tl_req = 1'b1;
      tl_addr = slot_q + 10'd1;
    end else if (engine_issue) begin
      tl_req = 1'b1;
      tl_addr = engine_target_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Read-modify-write engine
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy_q <= 1'b0;
      engine_target_q <= 10'd0;
      engine_remaining_q <= 8'd0;
      engine_mask_q <= 16'd0;
      rmw_read_q <= 1'b0;
      rmw_write_q <= 1'b0;
      rmw_addr_q <= 10'd0;
      reject_late <= 1'b0;
      reject_scheduled <= 1'b0;
    end else if (hold_sweep) begin
      engine_busy_q <= 1'b0;
      engine_remaining_q <= 8'd0;
      rmw_read_q <= 1'b0;
      rmw_write_q <= 1'b0;
      reject_late <= 1'b0;
      reject_scheduled <= 1'b0;
    end else begin
      reject_late <= queue_pop & head_late;
      reject_scheduled <= queue_pop & ~head_late;
      rmw_read_q <= engine_issue;
      rmw_write_q <= rmw_read_q;
      if (engine_issue) begin
        rmw_addr_q <= engine_target_q;
      end

      if (queue_pop & ~head_late) begin
        engine_busy_q <= 1'b1;
        engine_target_q <= head_slot + valve_distance;
        engine_remaining_q <= head_length;
        engine_mask_q <= head_mask;
      end else if (engine_issue | engine_skip) begin
        engine_target_q <= engine_target_q + 10'd1;
        engine_remaining_q <= engine_remaining_q - 8'd1;
      end else if (engine_busy_q & (engine_remaining_q == 8'd0) & ~rmw_read_q & ~rmw_write_q) begin
        engine_busy_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot counter and readout with read-clear
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_pending_q <= 2'd0;
      slot_q <= 10'd0;
      readout_write_q <= 1'b0;
      readout_data_q <= 1'b0;
      valve_next_q <= 16'd0;
    end else begin
      // pending ticks, saturating
      if (slot_tick & ~tick_consume & (tick_pending_q != 2'd3)) begin
        tick_pending_q <= tick_pending_q + 2'd1;
      end else if (~slot_tick & tick_consume) begin
        tick_pending_q <= tick_pending_q - 2'd1;
      end

      // During the clear sweep and BIST a tick only advances the slot.
      if (tick_consume) begin
        slot_q <= slot_q + 10'd1;
      end

      if (hold_sweep) begin
        readout_write_q <= 1'b0;
        readout_data_q <= 1'b0;
      end else begin
        readout_write_q <= tick_service;
        readout_data_q <= readout_write_q;
      end

      if (init_busy_q | hold_sweep) begin
        valve_next_q <= 16'd0;
      end else if (readout_data_q) begin
        valve_next_q <= tl_rdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Timeline clear sweep
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy_q <= 1'b1;
      sweep_addr_q <= 10'd0;
    end else if (hold_sweep) begin
      init_busy_q <= 1'b1;
      sweep_addr_q <= 10'd0;
    end else if (init_busy_q) begin
      sweep_addr_q <= sweep_addr_q + 10'd1;
      if (sweep_addr_q == 10'd1023) begin
        init_busy_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Valve register
  // ---------------------------------------------------------------------------

  // The valve register loads only when load_phase_q is 1, every second cycle,
  // because the valve pads are timed as two-cycle paths.
  assign valve_open = valve_enable & ~init_busy_q & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_phase_q <= 1'b0;
      valve_q <= 16'd0;
    end else begin
      load_phase_q <= ~load_phase_q;
      if (load_phase_q) begin
        valve_q <= valve_open ? (valve_next_q & valve_mask) : 16'd0;
      end
    end
  end

  // two-cycle proof for the valve pads
  valve_stable_two_cycles : assert property (@(posedge clk) disable iff (!rst_n)
    (valve_q == $past(valve_q)) || ($past(valve_q) == $past(valve_q, 2)));

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign cur_slot = slot_q;
  assign init_busy = init_busy_q;
  assign idle = (queue_count_q == 3'd0) & ~engine_busy_q & ~rmw_read_q & ~rmw_write_q;

endmodule
