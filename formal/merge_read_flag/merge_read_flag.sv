// -----------------------------------------------------------------------------
// merge_read_flag.sv  object table reads against the BIST start
// -----------------------------------------------------------------------------

// Functional mode: test_mode is 0, so every group clock is clk and the hold
// gates are open. Every input of the three units that another unit drives is
// free, which admits more behaviour than the chip has.

module merge_read_flag
  import hre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // host requests as the SPI slave gives them
  input  logic        spi_cs_n,
  input  logic        spi_write_request,
  input  logic        spi_read_request,
  input  logic [6:0]  spi_address,
  input  logic [31:0] spi_write_data,

  // the other units
  input  logic        line_done,
  input  logic        line_error,
  input  logic        fifo_overflow,
  input  logic        reject_late,
  input  logic        enc_error,
  input  logic        reject_scheduled,
  input  logic        init_busy,
  input  logic [3:0]  pipe_idle,
  input  logic        scheduler_idle,
  input  logic [9:0]  cur_slot,
  input  logic        tw_ready_corr,
  input  logic        tw_ready_weights,
  input  logic        tw_ready_coeffs,
  input  logic [7:0]  macro_fail,

  // label stream, reject port and memories of the merge
  input  logic        lb_valid,
  input  logic        lb_first,
  input  logic        lb_last,
  input  logic [2:0]  lb_class,
  input  logic [9:0]  lb_slot,
  input  logic        rj_ready,
  input  logic [63:0] runs_rdata,
  input  logic [63:0] ot0_rdata,
  input  logic [63:0] ot1_rdata
);

  // ===========================================================================
  // Units
  // ===========================================================================

  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [7:0]  bist_fail;
  logic        pipe_soft_reset;
  logic        pipe_rst_n;
  logic        merge_idle;
  logic [5:0]  unit_idle;
  logic [4:0]  reject_mask;
  logic [15:0] min_area;
  logic        run_overflow;
  logic        object_overflow;
  logic        reject_dropped;
  logic        object_closed;

  assign unit_idle = {scheduler_idle, merge_idle, pipe_idle};
  assign pipe_rst_n = rst_n & ~pipe_soft_reset;

  hre_registers #(
    .IDLE_UNITS (6)
  ) u_registers (
    .clk               (clk),
    .clk_g             ({4{clk}}),
    .rst_n             (rst_n),
    .shift_hold_n      (1'b1),
    .spi_cs_n          (spi_cs_n),
    .spi_write_request (spi_write_request),
    .spi_read_request  (spi_read_request),
    .spi_address       (spi_address),
    .spi_write_data    (spi_write_data),
    .spi_read_data     (),
    .line_done         (line_done),
    .line_error        (line_error),
    .fifo_overflow     (fifo_overflow),
    .run_overflow      (run_overflow),
    .object_overflow   (object_overflow),
    .reject_dropped    (reject_dropped),
    .reject_late       (reject_late),
    .enc_error         (enc_error),
    .object_closed     (object_closed),
    .reject_scheduled  (reject_scheduled),
    .init_busy         (init_busy),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .unit_idle         (unit_idle),
    .cur_slot          (cur_slot),
    .tw_ready_corr     (tw_ready_corr),
    .tw_ready_weights  (tw_ready_weights),
    .tw_ready_coeffs   (tw_ready_coeffs),
    .tw_valid          (),
    .tw_table          (),
    .tw_addr           (),
    .tw_data           (),
    .tw_fill           (),
    .rx_enable         (),
    .valve_enable      (),
    .recipe            (),
    .rx_soft_reset     (),
    .pipe_soft_reset   (pipe_soft_reset),
    .threshold         (),
    .reject_mask       (reject_mask),
    .min_area          (min_area),
    .valve_distance    (),
    .enc_pitch         (),
    .valve_mask        (),
    .bist_start        (bist_start),
    .spi_irq           ()
  );

  mbist_sequencer u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .shift_hold_n (1'b1),
    .start        (bist_start),
    .macro_fail   (macro_fail),
    .bist_active  (),
    .bist_req     (),
    .bist_we      (),
    .bist_addr    (),
    .bist_data    (),
    .bist_check   (),
    .bist_expect  (),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  object_merge u_merge (
    .clk               (clk),
    .rst_n             (pipe_rst_n),
    .bist_busy         (bist_busy),
    .lb_valid          (lb_valid),
    .lb_first          (lb_first),
    .lb_last           (lb_last),
    .lb_class          (lb_class),
    .lb_slot           (lb_slot),
    .reject_class_mask (reject_mask),
    .reject_min_area   (min_area),
    .rj_valid          (),
    .rj_slot           (),
    .rj_length         (),
    .rj_mask           (),
    .rj_ready          (rj_ready),
    .runs_req          (),
    .runs_we           (),
    .runs_addr         (),
    .runs_wdata        (),
    .runs_rdata        (runs_rdata),
    .ot_req            (),
    .ot_we             (),
    .ot_addr           (),
    .ot0_wdata         (),
    .ot1_wdata         (),
    .ot0_rdata         (ot0_rdata),
    .ot1_rdata         (ot1_rdata),
    .run_overflow      (run_overflow),
    .object_overflow   (object_overflow),
    .reject_dropped    (reject_dropped),
    .object_closed     (object_closed),
    .idle              (merge_idle)
  );

  // every run starts in reset
  logic started_q = 1'b0;

  always_ff @(posedge clk) started_q <= 1'b1;

  always_comb begin
    if (!started_q) power_up_reset : assume (!rst_n);
  end

  // ===========================================================================
  // Claims
  // ===========================================================================

  logic accepted;
  logic clear;
  logic read_in_flight;

  assign accepted = u_registers.bist_request && u_registers.bist_allowed;
  assign clear = u_merge.clear;
  assign read_in_flight = u_merge.ot_read1_q || u_merge.ot_read2_q;

  // Both read flags are 0 wherever clear acts on them, so the second flag's
  // next value is the same with or without its clear term.
`ifndef REACH
  always_comb begin
    if (accepted) accepted_without_read : assert (!read_in_flight);
    if (bist_start) start_without_read : assert (!read_in_flight);
    if (clear) clear_without_read : assert (!read_in_flight);
  end
`endif

  // ===========================================================================
  // Reachability
  // ===========================================================================

  // A BIST start within eight cycles of an object table read is reachable,
  // so the claims are not met for want of reads. Built with REACH, the
  // claims give way to its negation, and the proof must fail on it.
  logic [3:0] read_age_q = 4'd15;

  always_ff @(posedge clk) begin
    if (u_merge.ot_read2_q) read_age_q <= 4'd0;
    else if (read_age_q != 4'd15) read_age_q <= read_age_q + 4'd1;
  end

`ifdef REACH
  always_comb begin
    no_start_after_read : assert (!(bist_start && read_age_q < 4'd8));
  end
`endif

endmodule
