// -----------------------------------------------------------------------------
// correction.sv  dark subtraction, white gain and defect substitution
// -----------------------------------------------------------------------------

module correction (
  input  logic        clk_g0,
  input  logic        rst_n,
  input  logic        shift_hold_n,

  input  logic        rx_stop,
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic        rx_last,
  input  logic [11:0] rx_sample,
  input  logic [4:0]  rx_band,
  input  logic [6:0]  rx_pixel,
  input  logic [1:0]  rx_recipe,
  input  logic [9:0]  rx_slot,

  output logic        ct0_req,
  output logic        ct0_we,
  output logic [9:0]  ct0_addr,
  output logic [63:0] ct0_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] ct0_rdata,
  // verilator lint_on UNUSEDSIGNAL

  output logic        ct1_req,
  output logic        ct1_we,
  output logic [9:0]  ct1_addr,
  output logic [63:0] ct1_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] ct1_rdata,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        tw_valid,
  input  logic [1:0]  tw_table,
  input  logic [10:0] tw_addr,
  input  logic [63:0] tw_data,
  input  logic        tw_fill,
  output logic        tw_ready,

  output logic        cr_valid,
  output logic        cr_first,
  output logic        cr_last,
  output logic [11:0] cr_sample,
  output logic [4:0]  cr_band,
  output logic [6:0]  cr_pixel,
  output logic [1:0]  cr_recipe,
  output logic [9:0]  cr_slot,

  output logic        idle
);

  // ---------------------------------------------------------------------------
  // Line framing
  // ---------------------------------------------------------------------------

  logic in_line;
  logic accept;

  assign accept = rx_valid && (rx_first || in_line);

  // A line stopped by RX_RESET never sends its end event, so it is closed
  // here while the receiver is held.
  always_ff @(posedge clk_g0 or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
    end else if (rx_last || rx_stop) begin
      in_line <= 1'b0;
    end else if (rx_valid && rx_first) begin
      in_line <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Table port
  // ---------------------------------------------------------------------------

  // The odd sample of a pair reads the word of the next pair, which reaches
  // the pin register with the next even sample and stays there for both
  // samples. Word 0 is read at each line end. Outside a line it is read
  // again where the held word may be wrong: at once after a reset or a
  // stopped line, when the pin register holds no word 0, and after a commit
  // to word 0 only once no write is waiting, so that a fill runs in
  // consecutive cycles.
  logic        running;
  logic        prefetch_pending;
  logic        word0_stale;
  logic        read_pair;
  logic        read_start;
  logic        read;
  logic [10:0] read_address;
  logic        write_request;
  logic        write;
  logic [10:0] write_address;
  logic [10:0] fill_address;
  logic [10:0] table_address;

  assign read_pair     = accept && rx_band[0];
  assign read_start    = rx_last || (!in_line && !rx_valid && (prefetch_pending || (word0_stale && !write_request)));
  assign read          = read_pair || read_start;
  assign read_address  = read_pair ? {rx_pixel, rx_band[4:1]} + 11'd1 : 11'd0;

  // no commit while PIPE_RESET holds correction, whatever the receiver does
  assign write_request = running && tw_valid && (tw_fill || (tw_table == 2'd0));
  assign write         = write_request && !read;
  assign write_address = tw_fill ? fill_address : tw_addr;
  assign tw_ready      = write && (!tw_fill || (fill_address == 11'h7ff));

  assign table_address = write ? write_address : read_address;
  assign ct0_req       = (read || write) && !table_address[10];
  assign ct1_req       = (read || write) && table_address[10];
  assign ct0_we        = write;
  assign ct1_we        = write;
  assign ct0_addr      = table_address[9:0];
  assign ct1_addr      = table_address[9:0];
  assign ct0_wdata     = tw_data;
  assign ct1_wdata     = tw_data;

  always_ff @(posedge clk_g0 or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      prefetch_pending <= 1'b1;
      word0_stale      <= 1'b0;
      fill_address     <= '0;
    end else begin
      running <= 1'b1;
      if (rx_stop && in_line) begin
        prefetch_pending <= 1'b1;
      end else if (read_start) begin
        prefetch_pending <= 1'b0;
      end
      if (read_start) begin
        word0_stale <= 1'b0;
      end else if (write && (write_address == 11'd0)) begin
        word0_stale <= 1'b1;
      end
      if (write && tw_fill) begin
        fill_address <= fill_address + 11'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dark subtraction
  // ---------------------------------------------------------------------------

  logic [28:0] entry_low;
  logic [28:0] entry_high;
  logic [28:0] entry;
  logic [12:0] difference;
  logic        dark_valid;
  logic        dark_first;
  logic [4:0]  dark_band;
  logic [6:0]  dark_pixel;
  logic [11:0] dark_value;
  logic [15:0] dark_gain;
  logic        dark_defect;
  logic        dark_last;
  logic [1:0]  line_recipe;
  logic [9:0]  line_slot;

  assign entry_low  = rx_pixel[6] ? ct1_rdata[28:0] : ct0_rdata[28:0];
  assign entry_high = rx_pixel[6] ? ct1_rdata[60:32] : ct0_rdata[60:32];
  assign entry      = rx_band[0] ? entry_high : entry_low;
  assign difference = {1'b0, rx_sample} - {1'b0, entry[11:0]};

  always_ff @(posedge clk_g0 or negedge rst_n) begin
    if (!rst_n) begin
      dark_valid  <= 1'b0;
      dark_first  <= 1'b0;
      dark_band   <= '0;
      dark_pixel  <= '0;
      dark_value  <= '0;
      dark_gain   <= '0;
      dark_defect <= 1'b0;
      dark_last   <= 1'b0;
      line_recipe <= '0;
      line_slot   <= '0;
    end else begin
      dark_valid <= accept;
      dark_last  <= rx_last && in_line;
      if (accept) begin
        dark_first  <= rx_first;
        dark_band   <= rx_band;
        dark_pixel  <= rx_pixel;
        dark_value  <= difference[12] ? 12'd0 : difference[11:0];
        dark_gain   <= entry[27:12];
        dark_defect <= entry[28];
      end
      if (accept && rx_first) begin
        line_recipe <= rx_recipe;
        line_slot   <= rx_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gain multiply
  // ---------------------------------------------------------------------------

  logic        gain_valid;
  logic        gain_first;
  logic [4:0]  gain_band;
  logic [6:0]  gain_pixel;
  logic [13:0] gain_value;
  logic        gain_defect;
  logic        gain_last;
  logic [13:0] rounded;
  logic [11:0] multiply_value;
  logic [15:0] multiply_gain;

  // multiplier operands
  shift_hold #(
    .WIDTH (28)
  ) u_hold_operands (
    .hold_n (shift_hold_n),
    .d      ({dark_value, dark_gain}),
    .q      ({multiply_value, multiply_gain})
  );

  assign rounded = 14'((28'(multiply_value) * 28'(multiply_gain) + 28'd8192) >> 14);

  always_ff @(posedge clk_g0 or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid  <= 1'b0;
      gain_first  <= 1'b0;
      gain_band   <= '0;
      gain_pixel  <= '0;
      gain_value  <= '0;
      gain_defect <= 1'b0;
      gain_last   <= 1'b0;
    end else begin
      gain_valid <= dark_valid;
      gain_last  <= dark_last;
      if (dark_valid) begin
        gain_first  <= dark_first;
        gain_band   <= dark_band;
        gain_pixel  <= dark_pixel;
        gain_value  <= rounded;
        gain_defect <= dark_defect;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clamp and defect substitution
  // ---------------------------------------------------------------------------

  // A defect repeats the previous output of the pixel, which is still in
  // cr_sample because samples are at least two cycles apart.
  logic [11:0] clamped;
  logic [11:0] corrected;

  assign clamped = (gain_value[13:12] != 2'd0) ? 12'hfff : gain_value[11:0];

  always_comb begin
    if (!gain_defect) begin
      corrected = clamped;
    end else if (gain_band == 5'd0) begin
      corrected = 12'd0;
    end else begin
      corrected = cr_sample;
    end
  end

  always_ff @(posedge clk_g0 or negedge rst_n) begin
    if (!rst_n) begin
      cr_valid  <= 1'b0;
      cr_first  <= 1'b0;
      cr_last   <= 1'b0;
      cr_sample <= '0;
      cr_band   <= '0;
      cr_pixel  <= '0;
      cr_recipe <= '0;
      cr_slot   <= '0;
    end else begin
      cr_valid <= gain_valid;
      cr_last  <= gain_last;
      if (gain_valid) begin
        cr_first  <= gain_first;
        cr_sample <= corrected;
        cr_band   <= gain_band;
        cr_pixel  <= gain_pixel;
      end
      if (gain_valid && gain_first) begin
        cr_recipe <= line_recipe;
        cr_slot   <= line_slot;
      end
    end
  end

  assign idle = !dark_valid && !gain_valid && !cr_valid && !dark_last && !gain_last && !cr_last;

endmodule
