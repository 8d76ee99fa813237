// -----------------------------------------------------------------------------
// projection.sv  eight discriminant projections over four lanes
// -----------------------------------------------------------------------------

module projection #(
  parameter int GROUP_CONTROL = 0,
  parameter int GROUP_LANE0   = 0,
  parameter int GROUP_LANE1   = 1,
  parameter int GROUP_LANE2   = 2,
  parameter int GROUP_LANE3   = 3
) (
  input  logic         clk_g0,
  input  logic         clk_g1,
  input  logic         clk_g2,
  input  logic         clk_g3,
  input  logic         rst_n,
  input  logic         shift_hold_n,

  input  logic         cr_valid,
  input  logic         cr_first,
  input  logic         cr_last,
  input  logic [11:0]  cr_sample,
  input  logic [4:0]   cr_band,
  input  logic [6:0]   cr_pixel,
  input  logic [1:0]   cr_recipe,
  input  logic [9:0]   cr_slot,

  output logic         weights_req,
  output logic         weights_we,
  output logic [7:0]   weights_addr,
  output logic [63:0]  weights_wdata,
  input  logic [63:0]  weights_rdata,

  input  logic         tw_valid,
  input  logic [1:0]   tw_table,
  input  logic [7:0]   tw_addr,
  input  logic [63:0]  tw_data,
  input  logic         tw_fill,
  output logic         tw_ready,

  output logic         pj_valid,
  output logic         pj_first,
  output logic         pj_last,
  output logic [127:0] pj_x,
  output logic [6:0]   pj_pixel,
  output logic [1:0]   pj_recipe,
  output logic [9:0]   pj_slot,

  output logic         idle
);

  localparam int LAST_DELAY = 5;

  function automatic int lane_group(int l);
    case (l)
      0:       return GROUP_LANE0;
      1:       return GROUP_LANE1;
      2:       return GROUP_LANE2;
      default: return GROUP_LANE3;
    endcase
  endfunction

  logic [3:0] clk_group;
  logic       clk_control;

  assign clk_group   = {clk_g3, clk_g2, clk_g1, clk_g0};
  assign clk_control = clk_group[GROUP_CONTROL];

  // ---------------------------------------------------------------------------
  // Line framing
  // ---------------------------------------------------------------------------

  // Samples are taken only inside a line that was seen to start, so a pixel
  // always begins at band 0 and a pixel cut short by the line end never
  // reaches band 31.
  logic in_line;
  logic accept;
  logic pixel_first;

  assign accept = cr_valid && (cr_first || in_line);

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      in_line     <= 1'b0;
      pixel_first <= 1'b0;
    end else begin
      if (cr_last) begin
        in_line <= 1'b0;
      end else if (cr_valid && cr_first) begin
        in_line <= 1'b1;
      end
      if (accept && (cr_band == 5'd0)) begin
        pixel_first <= cr_first;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample pipeline
  // ---------------------------------------------------------------------------

  logic         sample_valid;
  logic [11:0]  sample_q;
  logic [4:0]   sample_band;
  logic [1:0]   sample_recipe;
  logic         sample_restart;
  logic         sample_final;
  logic [11:0]  multiply_sample;
  logic [5:2]   stage_valid;
  logic [4:2]   stage_restart;
  logic [5:2]   stage_final;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid    <= 1'b0;
      sample_q        <= '0;
      sample_band     <= '0;
      sample_recipe   <= '0;
      sample_restart  <= 1'b0;
      sample_final    <= 1'b0;
      multiply_sample <= '0;
      stage_valid     <= '0;
      stage_restart   <= '0;
      stage_final     <= '0;
    end else begin
      sample_valid <= accept;
      if (accept) begin
        sample_q       <= cr_sample;
        sample_band    <= cr_band;
        sample_recipe  <= cr_recipe;
        sample_restart <= (cr_band == 5'd0);
        sample_final   <= (cr_band == 5'd31);
      end
      if (sample_valid) begin
        multiply_sample <= sample_q;
      end
      stage_valid   <= {stage_valid[4:2], sample_valid};
      stage_restart <= {stage_restart[3:2], sample_restart};
      stage_final   <= {stage_final[4:2], sample_final};
    end
  end

  // ---------------------------------------------------------------------------
  // Weight port
  // ---------------------------------------------------------------------------

  // Phase 0 of a band is read with the sample, phase 1 one cycle later.
  // Table writes wait for the gap between lines.
  logic table_write;

  assign table_write   = tw_valid && !tw_fill && (tw_table == 2'd1) && !in_line
                         && !accept && !sample_valid;
  assign tw_ready      = table_write;
  assign weights_req   = accept || sample_valid || table_write;
  assign weights_we    = table_write;
  assign weights_wdata = tw_data;

  always_comb begin
    if (table_write) begin
      weights_addr = tw_addr;
    end else if (sample_valid) begin
      weights_addr = {sample_recipe, sample_band, 1'b1};
    end else begin
      weights_addr = {cr_recipe, cr_band, 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic        product_enable;
  logic        restart;
  logic        even_round;
  logic        odd_round;
  logic [11:0] lane_sample;
  logic [63:0] lane_weights;
  logic [5:0]  lane_control;

  assign product_enable = stage_valid[2] || stage_valid[3];
  assign restart        = (stage_valid[3] && stage_restart[3]) || (stage_valid[4] && stage_restart[4]);
  assign even_round     = stage_valid[4] && stage_final[4];
  assign odd_round      = stage_valid[5] && stage_final[5];

  // lane operands and enables
  shift_hold #(
    .WIDTH (82)
  ) u_hold_lanes (
    .hold_n (shift_hold_n),
    .d      ({multiply_sample, weights_rdata, product_enable, stage_valid[3], stage_valid[4], restart,
              even_round, odd_round}),
    .q      ({lane_sample, lane_weights, lane_control})
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane
    projection_lane u_lane (
      .clk            (clk_group[lane_group(l)]),
      .rst_n          (rst_n),
      .sample         (lane_sample),
      .weight         (lane_weights[16*l +: 16]),
      .product_enable (lane_control[5]),
      .even_enable    (lane_control[4]),
      .odd_enable     (lane_control[3]),
      .restart        (lane_control[2]),
      .even_round     (lane_control[1]),
      .odd_round      (lane_control[0]),
      .x_even         (pj_x[32*l +: 16]),
      .x_odd          (pj_x[32*l+16 +: 16])
    );
  end

  // ---------------------------------------------------------------------------
  // Pixel stream
  // ---------------------------------------------------------------------------

  // Pixel attributes are taken with band 31 and are valid from then on, before
  // pj_valid rises.
  logic [LAST_DELAY-1:0] last_delay;

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      pj_valid   <= 1'b0;
      pj_first   <= 1'b0;
      pj_last    <= 1'b0;
      pj_pixel   <= '0;
      pj_recipe  <= '0;
      pj_slot    <= '0;
      last_delay <= '0;
    end else begin
      pj_valid   <= odd_round;
      last_delay <= {last_delay[LAST_DELAY-2:0], cr_last && in_line};
      pj_last    <= last_delay[LAST_DELAY-1];
      if (accept && (cr_band == 5'd31)) begin
        pj_first  <= pixel_first;
        pj_pixel  <= cr_pixel;
        pj_recipe <= cr_recipe;
        pj_slot   <= cr_slot;
      end
    end
  end

  assign idle = !sample_valid && (stage_valid == '0) && !pj_valid && (last_delay == '0) && !pj_last;

endmodule
