// -----------------------------------------------------------------------------
// hre_core.sv  reject engine core with its memories and clocks
// -----------------------------------------------------------------------------

module hre_core
  import hre_pkg::*;
(
  input  logic        cam_clk,
  input  logic        cam_lval,
  input  logic [11:0] cam_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        enc_a,
  input  logic        enc_b,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic [15:0] valve,
  output logic        spi_miso,
  output logic        spi_irq
);

  // ---------------------------------------------------------------------------
  // clocks and resets
  // ---------------------------------------------------------------------------

  logic [3:0] clk_g;
  logic       scan_enable;
  logic       shift_hold_n;
  logic       round_phase;
  logic       cam_clk_i;
  logic       spi_clk_i;
  logic       core_rst_n;
  logic       rx_rst_n;
  logic       pipe_rst_n;
  logic       cam_rst_n;
  logic       spi_rst_n;
  logic       rx_soft_reset;
  logic       pipe_soft_reset;

  hre_clock_root u_clock_root (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk_g        (clk_g),
    .scan_enable  (scan_enable),
    .shift_hold_n (shift_hold_n),
    .round_phase  (round_phase)
  );

  // camera and SPI domains take their group clock in test
  clock_mux u_cam_clock_mux (
    .clk0    (cam_clk),
    .clk1    (clk_g[0]),
    .select  (test_mode),
    .clk_out (cam_clk_i)
  );

  clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (clk_g[3]),
    .select  (test_mode),
    .clk_out (spi_clk_i)
  );

  reset_sync u_core_reset (
    .clk        (clk_g[0]),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Soft resets come from scan flops, so test mode masks them to leave every
  // reset under control of the pad.
  assign rx_rst_n = core_rst_n & ~(rx_soft_reset & ~test_mode);
  assign pipe_rst_n = core_rst_n & ~(pipe_soft_reset & ~test_mode);

  reset_sync u_cam_reset (
    .clk        (cam_clk_i),
    .rst_n      (rx_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cam_rst_n)
  );

  // SPI domain: held in reset between frames, released by the falling chip select
  assign spi_rst_n = test_mode ? rst_n : (~spi_cs_n & core_rst_n);

  // ---------------------------------------------------------------------------
  // registers and SPI
  // ---------------------------------------------------------------------------

  logic        spi_write_request;
  logic        spi_read_request;
  logic [6:0]  spi_address;
  logic [31:0] spi_write_data;
  logic [31:0] spi_read_data;

  logic        rx_enable;
  logic        valve_enable;
  logic [1:0]  recipe;
  logic [31:0] threshold;
  logic [4:0]  reject_mask;
  logic [15:0] min_area;
  logic [9:0]  valve_distance;
  logic [15:0] valve_mask;
  logic [15:0] enc_pitch;
  logic        bist_start;

  logic        tw_valid;
  logic [1:0]  tw_table;
  logic [10:0] tw_addr;
  logic [63:0] tw_data;
  logic        tw_fill;
  logic        tw_ready_corr;
  logic        tw_ready_weights;
  logic        tw_ready_coeffs;

  logic        line_done;
  logic        line_error;
  logic        fifo_overflow;
  logic        run_overflow;
  logic        object_overflow;
  logic        reject_dropped;
  logic        reject_late;
  logic        enc_error;
  logic        object_closed;
  logic        reject_scheduled;
  logic        init_busy;
  logic [9:0]  cur_slot;
  logic [5:0]  unit_idle;

  logic        bist_busy;
  logic        bist_done;
  logic [7:0]  bist_fail;
  logic [7:0]  macro_fail;

  spi_slave u_spi (
    .spi_clk       (spi_clk_i),
    .frame_rst_n   (spi_rst_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .write_request (spi_write_request),
    .read_request  (spi_read_request),
    .address       (spi_address),
    .write_data    (spi_write_data),
    .read_data     (spi_read_data)
  );

  hre_registers #(
    .IDLE_UNITS (6)
  ) u_registers (
    .clk               (clk_g[3]),
    .clk_g             (clk_g),
    .rst_n             (core_rst_n),
    .shift_hold_n      (shift_hold_n),
    .spi_cs_n          (spi_cs_n),
    .spi_write_request (spi_write_request),
    .spi_read_request  (spi_read_request),
    .spi_address       (spi_address),
    .spi_write_data    (spi_write_data),
    .spi_read_data     (spi_read_data),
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
    .tw_valid          (tw_valid),
    .tw_table          (tw_table),
    .tw_addr           (tw_addr),
    .tw_data           (tw_data),
    .tw_fill           (tw_fill),
    .rx_enable         (rx_enable),
    .valve_enable      (valve_enable),
    .recipe            (recipe),
    .rx_soft_reset     (rx_soft_reset),
    .pipe_soft_reset   (pipe_soft_reset),
    .threshold         (threshold),
    .reject_mask       (reject_mask),
    .min_area          (min_area),
    .valve_distance    (valve_distance),
    .enc_pitch         (enc_pitch),
    .valve_mask        (valve_mask),
    .bist_start        (bist_start),
    .spi_irq           (spi_irq)
  );

  // ---------------------------------------------------------------------------
  // memory BIST
  // ---------------------------------------------------------------------------

  logic       bist_active;
  logic       bist_req;
  logic       bist_we;
  logic [9:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;

  mbist_sequencer u_mbist (
    .clk         (clk_g[3]),
    .rst_n       (core_rst_n),
    .shift_hold_n (shift_hold_n),
    .start       (bist_start),
    .macro_fail  (macro_fail),
    .bist_active (bist_active),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // pipeline units
  // ---------------------------------------------------------------------------

  logic        rx_valid;
  logic        rx_first;
  logic        rx_last;
  logic [11:0] rx_sample;
  logic [4:0]  rx_band;
  logic [6:0]  rx_pixel;
  logic [1:0]  rx_recipe;
  logic [9:0]  rx_slot;

  logic        cr_valid;
  logic        cr_first;
  logic        cr_last;
  logic [11:0] cr_sample;
  logic [4:0]  cr_band;
  logic [6:0]  cr_pixel;
  logic [1:0]  cr_recipe;
  logic [9:0]  cr_slot;

  logic         pj_valid;
  logic         pj_first;
  logic         pj_last;
  logic [127:0] pj_x;
  logic [6:0]   pj_pixel;
  logic [1:0]   pj_recipe;
  logic [9:0]   pj_slot;

  logic        lb_valid;
  logic        lb_first;
  logic        lb_last;
  logic [2:0]  lb_class;
  logic [9:0]  lb_slot;

  // label pixel, not needed by the merge
  // verilator lint_off UNUSEDSIGNAL
  logic [6:0]  lb_pixel;
  // verilator lint_on UNUSEDSIGNAL

  logic        rj_valid;
  logic        rj_ready;
  logic [9:0]  rj_slot;
  logic [7:0]  rj_length;
  logic [15:0] rj_mask;

  logic        slot_tick;
  logic [15:0] valve_q;

  // memory ports
  logic        ct0_req;
  logic        ct0_we;
  logic [9:0]  ct0_addr;
  logic [63:0] ct0_wdata;
  logic [63:0] ct0_rdata;
  logic        ct1_req;
  logic        ct1_we;
  logic [9:0]  ct1_addr;
  logic [63:0] ct1_wdata;
  logic [63:0] ct1_rdata;
  logic        weights_req;
  logic        weights_we;
  logic [7:0]  weights_addr;
  logic [63:0] weights_wdata;
  logic [63:0] weights_rdata;
  logic        coeffs_req;
  logic        coeffs_we;
  logic [7:0]  coeffs_addr;
  logic [63:0] coeffs_wdata;
  logic [63:0] coeffs_rdata;
  logic        ot_req;
  logic        ot_we;
  logic [7:0]  ot_addr;
  logic [63:0] ot0_wdata;
  logic [63:0] ot0_rdata;
  logic [63:0] ot1_wdata;
  logic [63:0] ot1_rdata;
  logic        runs_req;
  logic        runs_we;
  logic [5:0]  runs_addr;
  logic [63:0] runs_wdata;
  logic [63:0] runs_rdata;
  logic        timeline_req;
  logic        timeline_we;
  logic [9:0]  timeline_addr;
  logic [15:0] timeline_wdata;
  logic [15:0] timeline_rdata;

  cam_receiver u_receiver (
    .cam_clk       (cam_clk_i),
    .cam_rst_n     (cam_rst_n),
    .cam_lval      (cam_lval),
    .cam_data      (cam_data),
    .clk_g0        (clk_g[0]),
    .rst_n         (rx_rst_n),
    .rx_enable     (rx_enable),
    .init_busy     (init_busy),
    .bist_busy     (bist_busy),
    .recipe        (recipe),
    .cur_slot      (cur_slot),
    .rx_valid      (rx_valid),
    .rx_first      (rx_first),
    .rx_last       (rx_last),
    .rx_sample     (rx_sample),
    .rx_band       (rx_band),
    .rx_pixel      (rx_pixel),
    .rx_recipe     (rx_recipe),
    .rx_slot       (rx_slot),
    .line_done     (line_done),
    .line_error    (line_error),
    .fifo_overflow (fifo_overflow),
    .idle          (unit_idle[0])
  );

  correction u_correction (
    .clk_g0       (clk_g[0]),
    .rst_n        (pipe_rst_n),
    .shift_hold_n (shift_hold_n),
    .rx_stop   (rx_soft_reset),
    .rx_valid  (rx_valid),
    .rx_first  (rx_first),
    .rx_last   (rx_last),
    .rx_sample (rx_sample),
    .rx_band   (rx_band),
    .rx_pixel  (rx_pixel),
    .rx_recipe (rx_recipe),
    .rx_slot   (rx_slot),
    .ct0_req   (ct0_req),
    .ct0_we    (ct0_we),
    .ct0_addr  (ct0_addr),
    .ct0_wdata (ct0_wdata),
    .ct0_rdata (ct0_rdata),
    .ct1_req   (ct1_req),
    .ct1_we    (ct1_we),
    .ct1_addr  (ct1_addr),
    .ct1_wdata (ct1_wdata),
    .ct1_rdata (ct1_rdata),
    .tw_valid  (tw_valid),
    .tw_table  (tw_table),
    .tw_addr   (tw_addr),
    .tw_data   (tw_data),
    .tw_fill   (tw_fill),
    .tw_ready  (tw_ready_corr),
    .cr_valid  (cr_valid),
    .cr_first  (cr_first),
    .cr_last   (cr_last),
    .cr_sample (cr_sample),
    .cr_band   (cr_band),
    .cr_pixel  (cr_pixel),
    .cr_recipe (cr_recipe),
    .cr_slot   (cr_slot),
    .idle      (unit_idle[1])
  );

  // Scan groups are balanced on the netlist's flop counts, so that each group
  // gives three chains within 1% of the mean chain length, and on the
  // capacitance that each group switches in its shift slot. Lane 1 takes
  // group 2, and u_ot0 and u_timeline group 0, for the second.
  projection #(
    .GROUP_CONTROL (0),
    .GROUP_LANE0   (0),
    .GROUP_LANE1   (2),
    .GROUP_LANE2   (2),
    .GROUP_LANE3   (3)
  ) u_projection (
    .clk_g0        (clk_g[0]),
    .clk_g1        (clk_g[1]),
    .clk_g2        (clk_g[2]),
    .clk_g3        (clk_g[3]),
    .rst_n         (pipe_rst_n),
    .shift_hold_n  (shift_hold_n),
    .cr_valid      (cr_valid),
    .cr_first      (cr_first),
    .cr_last       (cr_last),
    .cr_sample     (cr_sample),
    .cr_band       (cr_band),
    .cr_pixel      (cr_pixel),
    .cr_recipe     (cr_recipe),
    .cr_slot       (cr_slot),
    .weights_req   (weights_req),
    .weights_we    (weights_we),
    .weights_addr  (weights_addr),
    .weights_wdata (weights_wdata),
    .weights_rdata (weights_rdata),
    .tw_valid      (tw_valid),
    .tw_table      (tw_table),
    .tw_addr       (tw_addr[7:0]),
    .tw_data       (tw_data),
    .tw_fill       (tw_fill),
    .tw_ready      (tw_ready_weights),
    .pj_valid      (pj_valid),
    .pj_first      (pj_first),
    .pj_last       (pj_last),
    .pj_x          (pj_x),
    .pj_pixel      (pj_pixel),
    .pj_recipe     (pj_recipe),
    .pj_slot       (pj_slot),
    .idle          (unit_idle[2])
  );

  class_scorer #(
    .CLASSES      (CLASSES),
    .GROUP_SHARED (3),
    .GROUP_CLASS0 (1),
    .GROUP_CLASS1 (2),
    .GROUP_CLASS2 (2),
    .GROUP_CLASS3 (2),
    .GROUP_CLASS4 (3)
  ) u_scorer (
    .clk_g0       (clk_g[0]),
    .clk_g1       (clk_g[1]),
    .clk_g2       (clk_g[2]),
    .clk_g3       (clk_g[3]),
    .rst_n        (pipe_rst_n),
    .shift_hold_n (shift_hold_n),
    .pj_valid     (pj_valid),
    .pj_first     (pj_first),
    .pj_last      (pj_last),
    .pj_x         (pj_x),
    .pj_pixel     (pj_pixel),
    .pj_recipe    (pj_recipe),
    .pj_slot      (pj_slot),
    .threshold    (threshold),
    .coeffs_req   (coeffs_req),
    .coeffs_we    (coeffs_we),
    .coeffs_addr  (coeffs_addr),
    .coeffs_wdata (coeffs_wdata),
    .coeffs_rdata (coeffs_rdata),
    .tw_valid     (tw_valid),
    .tw_table     (tw_table),
    .tw_addr      (tw_addr[7:0]),
    .tw_data      (tw_data),
    .tw_fill      (tw_fill),
    .tw_ready     (tw_ready_coeffs),
    .lb_valid     (lb_valid),
    .lb_first     (lb_first),
    .lb_last      (lb_last),
    .lb_class     (lb_class),
    .lb_pixel     (lb_pixel),
    .lb_slot      (lb_slot),
    .idle         (unit_idle[3])
  );

  object_merge u_merge (
    .clk               (clk_g[1]),
    .rst_n             (pipe_rst_n),
    .bist_busy         (bist_busy),
    .lb_valid          (lb_valid),
    .lb_first          (lb_first),
    .lb_last           (lb_last),
    .lb_class          (lb_class),
    .lb_slot           (lb_slot),
    .reject_class_mask (reject_mask),
    .reject_min_area   (min_area),
    .rj_valid          (rj_valid),
    .rj_slot           (rj_slot),
    .rj_length         (rj_length),
    .rj_mask           (rj_mask),
    .rj_ready          (rj_ready),
    .runs_req          (runs_req),
    .runs_we           (runs_we),
    .runs_addr         (runs_addr),
    .runs_wdata        (runs_wdata),
    .runs_rdata        (runs_rdata),
    .ot_req            (ot_req),
    .ot_we             (ot_we),
    .ot_addr           (ot_addr),
    .ot0_wdata         (ot0_wdata),
    .ot1_wdata         (ot1_wdata),
    .ot0_rdata         (ot0_rdata),
    .ot1_rdata         (ot1_rdata),
    .run_overflow      (run_overflow),
    .object_overflow   (object_overflow),
    .reject_dropped    (reject_dropped),
    .object_closed     (object_closed),
    .idle              (unit_idle[4])
  );

  encoder_decoder u_encoder (
    .clk       (clk_g[2]),
    .rst_n     (core_rst_n),
    .enc_a     (enc_a),
    .enc_b     (enc_b),
    .enc_pitch (enc_pitch),
    .slot_tick (slot_tick),
    .enc_error (enc_error)
  );

  valve_scheduler u_scheduler (
    .clk              (clk_g[2]),
    .rst_n            (core_rst_n),
    .pipe_reset       (pipe_soft_reset),
    .bist_busy        (bist_busy),
    .valve_enable     (valve_enable),
    .valve_mask       (valve_mask),
    .valve_distance   (valve_distance),
    .slot_tick        (slot_tick),
    .rj_valid         (rj_valid),
    .rj_slot          (rj_slot),
    .rj_length        (rj_length),
    .rj_mask          (rj_mask),
    .rj_ready         (rj_ready),
    .tl_req           (timeline_req),
    .tl_we            (timeline_we),
    .tl_addr          (timeline_addr),
    .tl_wdata         (timeline_wdata),
    .tl_rdata         (timeline_rdata),
    .valve_q          (valve_q),
    .cur_slot         (cur_slot),
    .init_busy        (init_busy),
    .reject_late      (reject_late),
    .reject_scheduled (reject_scheduled),
    .idle             (unit_idle[5])
  );

  // ---------------------------------------------------------------------------
  // memories
  // ---------------------------------------------------------------------------

  sram_1024x64 u_ct0 (
    .clk         (clk_g[0]),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .req         (ct0_req),
    .we          (ct0_we),
    .addr        (ct0_addr),
    .wdata       (ct0_wdata),
    .rdata_q     (ct0_rdata),
    .bist_active (bist_active),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (macro_fail[MACRO_CT0])
  );

  sram_1024x64 u_ct1 (
    .clk         (clk_g[0]),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .req         (ct1_req),
    .we          (ct1_we),
    .addr        (ct1_addr),
    .wdata       (ct1_wdata),
    .rdata_q     (ct1_rdata),
    .bist_active (bist_active),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (macro_fail[MACRO_CT1])
  );

  sram_256x64 u_weights (
    .clk         (clk_g[0]),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .req         (weights_req),
    .we          (weights_we),
    .addr        (weights_addr),
    .wdata       (weights_wdata),
    .rdata_q     (weights_rdata),
    .bist_active (bist_active),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (macro_fail[MACRO_WEIGHTS])
  );

  sram_256x64 u_coeffs (
    .clk         (clk_g[3]),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .req         (coeffs_req),
    .we          (coeffs_we),
    .addr        (coeffs_addr),
    .wdata       (coeffs_wdata),
    .rdata_q     (coeffs_rdata),
    .bist_active (bist_active),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (macro_fail[MACRO_COEFFS])
  );

  sram_256x64 u_ot0 (
    .clk         (clk_g[0]),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .req         (ot_req),
    .we          (ot_we),
    .addr        (ot_addr),
    .wdata       (ot0_wdata),
    .rdata_q     (ot0_rdata),
    .bist_active (bist_active),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (macro_fail[MACRO_OT0])
  );

  sram_256x64 u_ot1 (
    .clk         (clk_g[2]),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .req         (ot_req),
    .we          (ot_we),
    .addr        (ot_addr),
    .wdata       (ot1_wdata),
    .rdata_q     (ot1_rdata),
    .bist_active (bist_active),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (macro_fail[MACRO_OT1])
  );

  sram_64x64 u_runs (
    .clk         (clk_g[2]),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .req         (runs_req),
    .we          (runs_we),
    .addr        (runs_addr),
    .wdata       (runs_wdata),
    .rdata_q     (runs_rdata),
    .bist_active (bist_active),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (macro_fail[MACRO_RUNS])
  );

  sram_1024x16 u_timeline (
    .clk         (clk_g[0]),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .req         (timeline_req),
    .we          (timeline_we),
    .addr        (timeline_addr),
    .wdata       (timeline_wdata),
    .rdata_q     (timeline_rdata),
    .bist_active (bist_active),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (macro_fail[MACRO_TIMELINE])
  );

  // ---------------------------------------------------------------------------
  // valve outputs
  // ---------------------------------------------------------------------------

  // Valves 0 to 11 become scan outputs in the pad ring. Valve 12 shows the
  // round phase in test so the tester can align scan enable with the rounds.
  assign valve[11:0] = valve_q[11:0];
  assign valve[12] = test_mode ? round_phase : valve_q[12];
  assign valve[15:13] = test_mode ? 3'b000 : valve_q[15:13];

endmodule
