// -----------------------------------------------------------------------------
// class_scorer.sv  quadratic class scores, best class and threshold
// -----------------------------------------------------------------------------

module class_scorer #(
  parameter int CLASSES      = hre_pkg::CLASSES,
  parameter int GROUP_SHARED = 1,
  parameter int GROUP_CLASS0 = 0,
  parameter int GROUP_CLASS1 = 1,
  parameter int GROUP_CLASS2 = 2,
  parameter int GROUP_CLASS3 = 3,
  parameter int GROUP_CLASS4 = 0
) (
  input  logic         clk_g0,
  input  logic         clk_g1,
  input  logic         clk_g2,
  input  logic         clk_g3,
  input  logic         rst_n,
  input  logic         shift_hold_n,

  input  logic         pj_valid,
  input  logic         pj_first,
  input  logic         pj_last,
  input  logic [127:0] pj_x,
  input  logic [6:0]   pj_pixel,
  input  logic [1:0]   pj_recipe,
  input  logic [9:0]   pj_slot,

  input  logic [31:0]  threshold,

  output logic         coeffs_req,
  output logic         coeffs_we,
  output logic [7:0]   coeffs_addr,
  output logic [63:0]  coeffs_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  coeffs_rdata,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         tw_valid,
  input  logic [1:0]   tw_table,
  input  logic [7:0]   tw_addr,
  input  logic [63:0]  tw_data,
  input  logic         tw_fill,
  output logic         tw_ready,

  output logic         lb_valid,
  output logic         lb_first,
  output logic         lb_last,
  output logic [2:0]   lb_class,
  output logic [6:0]   lb_pixel,
  output logic [9:0]   lb_slot,

  output logic         idle
);

  localparam logic [1:0]         KIND_PAIR     = 2'd0;
  localparam logic [1:0]         KIND_LINEAR   = 2'd1;
  localparam logic [1:0]         KIND_CONSTANT = 2'd2;
  localparam logic signed [15:0] UNIT          = 16'sd4096;
  localparam int                 INDEX_BITS    = $clog2(CLASSES);

  function automatic int class_group(int c);
    case (c)
      0:       return GROUP_CLASS0;
      1:       return GROUP_CLASS1;
      2:       return GROUP_CLASS2;
      3:       return GROUP_CLASS3;
      default: return GROUP_CLASS4;
    endcase
  endfunction

  logic [3:0] clk_group;
  logic       clk_shared;

  assign clk_group  = {clk_g3, clk_g2, clk_g1, clk_g0};
  assign clk_shared = clk_group[GROUP_SHARED];

  // ---------------------------------------------------------------------------
  // Term sequencer
  // ---------------------------------------------------------------------------

  logic       busy;
  logic [5:0] term;
  logic [2:0] index_i;
  logic [2:0] index_j;
  logic [1:0] kind;
  logic [1:0] recipe_q;
  logic       first_q;
  logic [6:0] pixel_q;
  logic [9:0] slot_q;

  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      term     <= '0;
      index_i  <= '0;
      index_j  <= '0;
      kind     <= KIND_PAIR;
      recipe_q <= '0;
      first_q  <= 1'b0;
      pixel_q  <= '0;
      slot_q   <= '0;
    end else if (pj_valid) begin
      busy     <= 1'b1;
      term     <= '0;
      index_i  <= '0;
      index_j  <= '0;
      kind     <= KIND_PAIR;
      recipe_q <= pj_recipe;
      first_q  <= pj_first;
      pixel_q  <= pj_pixel;
      slot_q   <= pj_slot;
    end else if (busy) begin
      term <= term + 6'd1;
      case (kind)
        KIND_PAIR: begin
          if (index_j != 3'd7) begin
            index_j <= index_j + 3'd1;
          end else if (index_i != 3'd7) begin
            index_i <= index_i + 3'd1;
            index_j <= index_i + 3'd1;
          end else begin
            kind    <= KIND_LINEAR;
            index_i <= '0;
          end
        end
        KIND_LINEAR: begin
          if (index_i != 3'd7) begin
            index_i <= index_i + 3'd1;
          end else begin
            kind <= KIND_CONSTANT;
          end
        end
        default: begin
          busy <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Pair multiplier
  // ---------------------------------------------------------------------------

  logic signed [15:0] x_i;
  logic signed [15:0] x_j;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [5:0]         operand_term;

  assign x_i = pj_x[16*index_i +: 16];
  assign x_j = pj_x[16*index_j +: 16];

  // operand select
  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
      operand_term  <= '0;
      operand_a     <= '0;
      operand_b     <= '0;
    end else begin
      operand_valid <= busy;
      if (busy) begin
        operand_first <= (term == 6'd0);
        operand_last  <= (kind == KIND_CONSTANT);
        operand_term  <= term;
        operand_a     <= (kind == KIND_CONSTANT) ? UNIT : x_i;
        operand_b     <= (kind == KIND_PAIR) ? x_j : UNIT;
      end
    end
  end

  logic signed [15:0] multiply_a;
  logic signed [15:0] multiply_b;

  // pair multiplier operands
  shift_hold #(
    .WIDTH (32)
  ) u_hold_operands (
    .hold_n (shift_hold_n),
    .d      ({operand_a, operand_b}),
    .q      ({multiply_a, multiply_b})
  );

  // The 16 x 16 product is split on operand_b into a signed high byte and an
  // unsigned low byte, so each half fits one stage.
  logic signed [23:0] partial_high;
  logic signed [23:0] partial_low;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;

  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
      partial_high  <= '0;
      partial_low   <= '0;
    end else begin
      partial_valid <= operand_valid;
      if (operand_valid) begin
        partial_first <= operand_first;
        partial_last  <= operand_last;
        partial_high  <= multiply_a * $signed(multiply_b[15:8]);
        partial_low   <= multiply_a * $signed({1'b0, multiply_b[7:0]});
      end
    end
  end

  // term value, floor of the product over 4096
  logic signed [19:0] pair_value;
  logic signed [19:0] value;
  logic               value_valid;
  logic               value_first;
  logic               value_last;

  assign pair_value = 20'(((32'(partial_high) <<< 8) + 32'(partial_low)) >>> 12);

  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      value_first <= 1'b0;
      value_last  <= 1'b0;
      value       <= '0;
    end else begin
      value_valid <= partial_valid;
      if (partial_valid) begin
        value_first <= partial_first;
        value_last  <= partial_last;
        value       <= pair_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient port
  // ---------------------------------------------------------------------------

  // The coefficient of a term is read while its operands sit in the operand
  // registers and arrives at the pin register together with the term value.
  logic table_write;

  assign table_write  = tw_valid && !tw_fill && (tw_table == 2'd2) && !operand_valid;
  assign tw_ready     = table_write;
  assign coeffs_req   = operand_valid || table_write;
  assign coeffs_we    = table_write;
  assign coeffs_addr  = table_write ? tw_addr : {recipe_q, operand_term};
  assign coeffs_wdata = tw_data;

  // ---------------------------------------------------------------------------
  // Class MACs
  // ---------------------------------------------------------------------------

  logic                  product_valid;
  logic                  product_first;
  logic                  product_last;
  logic signed [39:0]    score [CLASSES];
  logic signed [19:0]    mac_value;
  logic [12*CLASSES-1:0] mac_coefficients;
  logic                  mac_value_valid;
  logic                  mac_product_valid;
  logic                  mac_product_first;

  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= value_valid;
      if (value_valid) begin
        product_first <= value_first;
        product_last  <= value_last;
      end
    end
  end

  // MAC operands and enables, the heaviest cone of the chip in shift
  shift_hold #(
    .WIDTH (20 + 12 * CLASSES + 3)
  ) u_hold_macs (
    .hold_n (shift_hold_n),
    .d      ({value, coeffs_rdata[12*CLASSES-1:0], value_valid, product_valid, product_first}),
    .q      ({mac_value, mac_coefficients, mac_value_valid, mac_product_valid, mac_product_first})
  );

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    class_mac u_mac (
      .clk           (clk_group[class_group(c)]),
      .rst_n         (rst_n),
      .value_valid   (mac_value_valid),
      .coefficient   (mac_coefficients[12*c +: 12]),
      .value         (mac_value),
      .product_valid (mac_product_valid),
      .product_first (mac_product_first),
      .score         (score[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  // The scores are read from the accumulators in place. The next pixel's
  // first product reaches them 18 cycles after the decision at the earliest.
  logic [CLASSES-1:0]    wins;
  logic [INDEX_BITS-1:0] best;
  logic                  decide_valid;
  logic                  compare_valid;
  logic [INDEX_BITS-1:0] best_q;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      wins[c] = 1'b1;
      for (int d = 0; d < CLASSES; d++) begin
        if (d < c) begin
          wins[c] = wins[c] && (score[c] > score[d]);
        end else if (d > c) begin
          wins[c] = wins[c] && !(score[d] > score[c]);
        end
      end
    end
  end

  always_comb begin
    best = '0;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      if (wins[c]) begin
        best = INDEX_BITS'(c);
      end
    end
  end

  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid  <= 1'b0;
      compare_valid <= 1'b0;
      best_q        <= '0;
    end else begin
      decide_valid  <= product_valid && product_last;
      compare_valid <= decide_valid;
      if (decide_valid) begin
        best_q <= best;
      end
    end
  end

  // threshold
  // The best score is selected by comparison, not by indexing, so that index
  // codes above CLASSES - 1 read 0 and never an unknown value.
  logic signed [39:0] best_score;
  logic               above;

  always_comb begin
    best_score = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (best_q == INDEX_BITS'(c)) begin
        best_score = score[c];
      end
    end
  end

  assign above = (best_score >>> 8) >= 40'($signed(threshold));

  // ---------------------------------------------------------------------------
  // Label stream
  // ---------------------------------------------------------------------------

  logic       pipeline_empty;
  logic       last_pending;
  logic [3:0] last_extra;
  logic [1:0] quiet_ends;

  assign pipeline_empty = !busy && !operand_valid && !partial_valid && !value_valid
                          && !product_valid && !decide_valid && !compare_valid;

  always_ff @(posedge clk_shared or negedge rst_n) begin
    if (!rst_n) begin
      lb_valid     <= 1'b0;
      lb_first     <= 1'b0;
      lb_last      <= 1'b0;
      lb_class     <= '0;
      lb_pixel     <= '0;
      lb_slot      <= '0;
      last_pending <= 1'b0;
      last_extra   <= '0;
      quiet_ends   <= '0;
    end else begin
      lb_valid <= compare_valid;
      lb_last  <= 1'b0;
      if (compare_valid) begin
        quiet_ends <= '0;
        lb_first <= first_q;
        lb_class <= above ? 3'(best_q) + 3'd1 : 3'd0;
        lb_pixel <= pixel_q;
        lb_slot  <= slot_q;
      end
      // A short line can end while the previous line's end still waits for
      // the pipeline, so further line ends are counted and sent one by one.
      // A third line end without a label between is dropped, because object
      // merge has nothing left to close then and would fill its FIFO with
      // such ends.
      if (pj_last) begin
        last_pending <= 1'b1;
        if (last_pending) begin
          last_extra <= last_extra + 4'd1;
        end
      end else if (last_pending && pipeline_empty) begin
        if (quiet_ends != 2'd2) begin
          lb_last    <= 1'b1;
          quiet_ends <= quiet_ends + 2'd1;
        end
        if (last_extra != 4'd0) begin
          last_extra <= last_extra - 4'd1;
        end else begin
          last_pending <= 1'b0;
        end
      end
    end
  end

  assign idle = pipeline_empty && !last_pending && !lb_valid && !lb_last;

endmodule
