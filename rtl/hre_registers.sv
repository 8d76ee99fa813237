// -----------------------------------------------------------------------------
// hre_registers.sv  host register file and table write port
// -----------------------------------------------------------------------------

module hre_registers
  import hre_pkg::*;
#(
  parameter int IDLE_UNITS = 6
) (
  input  logic                  clk,
  input  logic [3:0]            clk_g,
  input  logic                  rst_n,
  input  logic                  shift_hold_n,

  // SPI slave
  input  logic                  spi_cs_n,
  input  logic                  spi_write_request,
  input  logic                  spi_read_request,
  input  logic [6:0]            spi_address,
  input  logic [31:0]           spi_write_data,
  output logic [31:0]           spi_read_data,

  // unit events
  input  logic                  line_done,
  input  logic                  line_error,
  input  logic                  fifo_overflow,
  input  logic                  run_overflow,
  input  logic                  object_overflow,
  input  logic                  reject_dropped,
  input  logic                  reject_late,
  input  logic                  enc_error,
  input  logic                  object_closed,
  input  logic                  reject_scheduled,

  // unit state
  input  logic                  init_busy,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic [MACROS-1:0]     bist_fail,
  input  logic [IDLE_UNITS-1:0] unit_idle,
  input  logic [9:0]            cur_slot,

  // table write port
  input  logic                  tw_ready_corr,
  input  logic                  tw_ready_weights,
  input  logic                  tw_ready_coeffs,
  output logic                  tw_valid,
  output logic [1:0]            tw_table,
  output logic [10:0]           tw_addr,
  output logic [63:0]           tw_data,
  output logic                  tw_fill,

  // settings
  output logic                  rx_enable,
  output logic                  valve_enable,
  output logic [1:0]            recipe,
  output logic                  rx_soft_reset,
  output logic                  pipe_soft_reset,
  output logic [31:0]           threshold,
  output logic [4:0]            reject_mask,
  output logic [15:0]           min_area,
  output logic [9:0]            valve_distance,
  output logic [15:0]           enc_pitch,
  output logic [15:0]           valve_mask,
  output logic                  bist_start,
  output logic                  spi_irq
);

  // ---------------------------------------------------------------------------
  // Host requests
  // ---------------------------------------------------------------------------

  logic        write_request_sync;
  logic        read_request_sync;
  logic        select_idle_sync;
  logic        write_request_prev_q;
  logic        read_request_prev_q;
  logic        host_armed_q;
  logic        write_take;
  logic        read_take;
  logic [6:0]  access_address_q;
  logic [31:0] access_data_q;
  logic        write_strobe_q;
  logic        read_strobe_q;

  sync_2ff u_sync_write (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_write_request),
    .q     (write_request_sync)
  );

  sync_2ff u_sync_read (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_read_request),
    .q     (read_request_sync)
  );

  sync_2ff u_sync_select (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (select_idle_sync)
  );

  // Requests count only after chip select has been seen high out of reset.
  // A frame that began during core reset is released in mid-frame and
  // would otherwise be decoded from the wrong bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_armed_q <= 1'b0;
    end else if (select_idle_sync) begin
      host_armed_q <= 1'b1;
    end
  end

  // request edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request_prev_q <= 1'b0;
      read_request_prev_q <= 1'b0;
    end else begin
      write_request_prev_q <= write_request_sync;
      read_request_prev_q <= read_request_sync;
    end
  end

  assign write_take = write_request_sync & ~write_request_prev_q & host_armed_q;
  assign read_take = read_request_sync & ~read_request_prev_q & host_armed_q;

  // Address and data are held by the slave from before the request edge
  // until the next frame, so they are taken here without a synchronizer.
  always_ff @(posedge clk) begin
    if (write_take || read_take) begin
      access_address_q <= spi_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      access_data_q <= spi_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_strobe_q <= 1'b0;
      read_strobe_q <= 1'b0;
    end else begin
      write_strobe_q <= write_take;
      read_strobe_q <= read_take;
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic write_control;
  logic write_status;
  logic write_irq_enable;
  logic write_threshold;
  logic write_reject;
  logic write_valve_distance;
  logic write_enc_pitch;
  logic write_table_addr;
  logic write_table_data_lo;
  logic write_table_data_hi;
  logic write_fill;
  logic write_bist;
  logic write_valve_mask;

  assign write_control = write_strobe_q && access_address_q == ADDR_CONTROL;
  assign write_status = write_strobe_q && access_address_q == ADDR_STATUS;
  assign write_irq_enable = write_strobe_q && access_address_q == ADDR_IRQ_ENABLE;
  assign write_threshold = write_strobe_q && access_address_q == ADDR_THRESHOLD;
  assign write_reject = write_strobe_q && access_address_q == ADDR_REJECT;
  assign write_valve_distance = write_strobe_q && access_address_q == ADDR_VALVE_DISTANCE;
  assign write_enc_pitch = write_strobe_q && access_address_q == ADDR_ENC_PITCH;
  assign write_table_addr = write_strobe_q && access_address_q == ADDR_TABLE_ADDR;
  assign write_table_data_lo = write_strobe_q && access_address_q == ADDR_TABLE_DATA_LO;
  assign write_table_data_hi = write_strobe_q && access_address_q == ADDR_TABLE_DATA_HI;
  assign write_fill = write_strobe_q && access_address_q == ADDR_FILL;
  assign write_bist = write_strobe_q && access_address_q == ADDR_BIST;
  assign write_valve_mask = write_strobe_q && access_address_q == ADDR_VALVE_MASK;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  logic [5:0]  control_q;
  logic [11:1] irq_enable_q;
  logic [31:0] threshold_q;
  logic [4:0]  reject_mask_q;
  logic [15:0] min_area_q;
  logic [9:0]  valve_distance_q;
  logic [15:0] enc_pitch_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= '0;
    end else if (write_control) begin
      control_q <= access_data_q[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= '0;
    end else if (write_irq_enable) begin
      irq_enable_q <= access_data_q[11:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= '0;
    end else if (write_threshold) begin
      threshold_q <= access_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_mask_q <= '0;
      min_area_q <= '0;
    end else if (write_reject) begin
      reject_mask_q <= access_data_q[4:0];
      min_area_q <= access_data_q[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valve_distance_q <= '0;
    end else if (write_valve_distance) begin
      valve_distance_q <= access_data_q[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_pitch_q <= 16'd1;
    end else if (write_enc_pitch) begin
      enc_pitch_q <= access_data_q[15:0];
    end
  end

  // The mask bits are spread over group clocks 0 to 2 so that the scan
  // chains stay balanced. In functional mode every group clock is clk.
  logic [15:0] valve_mask_q;

  always_ff @(posedge clk_g[0] or negedge rst_n) begin
    if (!rst_n) begin
      valve_mask_q[5:0] <= '1;
    end else if (write_valve_mask) begin
      valve_mask_q[5:0] <= access_data_q[5:0];
    end
  end

  always_ff @(posedge clk_g[1] or negedge rst_n) begin
    if (!rst_n) begin
      valve_mask_q[13:6] <= '1;
    end else if (write_valve_mask) begin
      valve_mask_q[13:6] <= access_data_q[13:6];
    end
  end

  always_ff @(posedge clk_g[2] or negedge rst_n) begin
    if (!rst_n) begin
      valve_mask_q[15:14] <= '1;
    end else if (write_valve_mask) begin
      valve_mask_q[15:14] <= access_data_q[15:14];
    end
  end

  assign rx_enable = control_q[CONTROL_RX_ENABLE];
  assign valve_enable = control_q[CONTROL_VALVE_ENABLE];
  assign recipe = control_q[CONTROL_RECIPE_LSB +: 2];
  assign rx_soft_reset = control_q[CONTROL_RX_RESET];
  assign pipe_soft_reset = control_q[CONTROL_PIPE_RESET];
  assign threshold = threshold_q;
  assign reject_mask = reject_mask_q;
  assign min_area = min_area_q;
  assign valve_distance = valve_distance_q;
  assign enc_pitch = enc_pitch_q;
  assign valve_mask = valve_mask_q;

  // ---------------------------------------------------------------------------
  // Posted table write
  // ---------------------------------------------------------------------------

  logic [10:0] table_addr_q;
  logic [1:0]  table_select_q;
  logic [31:0] data_lo_q;
  logic [31:0] data_hi_q;
  logic [31:0] word_lo_q;
  logic        word_valid_q;
  logic        word_fill_q;
  logic        fill_request;
  logic        post_blocked;
  logic        post_word;
  logic        post_fill;
  logic        write_refused;
  logic        table_ready;
  logic        table_commit;

  // no post while one is pending or the macros are under test
  assign post_blocked = word_valid_q || bist_busy;
  assign fill_request = write_fill && access_data_q[0];
  assign post_word = write_table_data_hi && !post_blocked && table_select_q != TABLE_NONE;
  assign post_fill = fill_request && !post_blocked;

  // A posted word holds TABLE_ADDR and TABLE_DATA_HI as its own address and
  // upper half, so writes to them are refused while it is pending.
  assign write_refused = (write_table_data_hi && (post_blocked || table_select_q == TABLE_NONE))
                       || (fill_request && post_blocked)
                       || (write_table_addr && word_valid_q);

  // only the addressed table can take the word
  assign table_ready = (tw_table == TABLE_CORRECTION && tw_ready_corr)
                     || (tw_table == TABLE_WEIGHTS && tw_ready_weights)
                     || (tw_table == TABLE_COEFFICIENTS && tw_ready_coeffs);

  assign table_commit = word_valid_q && table_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_fill_q <= 1'b0;
    end else if (post_word || post_fill) begin
      word_valid_q <= 1'b1;
      word_fill_q <= post_fill;
    end else if (table_commit) begin
      word_valid_q <= 1'b0;
      word_fill_q <= 1'b0;
    end
  end

  // table address, advanced by every committed word but not by a fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_addr_q <= '0;
      table_select_q <= '0;
    end else if (write_table_addr && !word_valid_q) begin
      table_addr_q <= access_data_q[10:0];
      table_select_q <= access_data_q[13:12];
    end else if (table_commit && !word_fill_q) begin
      table_addr_q <= table_addr_q + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_lo_q <= '0;
    end else if (write_table_data_lo) begin
      data_lo_q <= access_data_q;
    end
  end

  // TABLE_DATA_HI is written whenever nothing is pending, even where table 3
  // or a BIST run refuses the post, so a fill pattern can be set up without a
  // table write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_hi_q <= '0;
    end else if (write_table_data_hi && !word_valid_q) begin
      data_hi_q <= access_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_lo_q <= '0;
    end else if (post_word || post_fill) begin
      word_lo_q <= data_lo_q;
    end
  end

  assign tw_valid = word_valid_q;
  assign tw_fill = word_fill_q;
  assign tw_table = word_fill_q ? TABLE_CORRECTION : table_select_q;
  assign tw_addr = table_addr_q;

  // The table bus crosses the die to every unit and macro input.
  shift_hold #(
    .WIDTH (64)
  ) u_hold_table_data (
    .hold_n (shift_hold_n),
    .d      ({data_hi_q, word_lo_q}),
    .q      (tw_data)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  logic bist_request;
  logic bist_allowed;
  logic bist_refused;
  logic bist_start_q;
  logic bist_last_done_q;
  logic bist_last_fail_q;

  assign bist_request = write_bist && access_data_q[0];
  assign bist_allowed = !control_q[CONTROL_RX_ENABLE] && (&unit_idle) && !word_valid_q && !bist_busy && !init_busy;
  assign bist_refused = bist_request && !bist_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_request && bist_allowed;
    end
  end

  // result of the last run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_last_done_q <= 1'b0;
      bist_last_fail_q <= 1'b0;
    end else if (bist_start_q) begin
      bist_last_done_q <= 1'b0;
      bist_last_fail_q <= 1'b0;
    end else if (bist_done) begin
      bist_last_done_q <= 1'b1;
      bist_last_fail_q <= |bist_fail;
    end
  end

  assign bist_start = bist_start_q;

  // ---------------------------------------------------------------------------
  // Status and interrupt
  // ---------------------------------------------------------------------------

  logic [11:1] status_q;
  logic [11:1] status_set;
  logic [11:1] status_clear;
  logic        irq_q;

  assign status_set[STATUS_WRITE_REFUSED] = write_refused;
  assign status_set[STATUS_LINE_ERROR] = line_error;
  assign status_set[STATUS_FIFO_OVERFLOW] = fifo_overflow;
  assign status_set[STATUS_RUN_OVERFLOW] = run_overflow;
  assign status_set[STATUS_OBJECT_OVERFLOW] = object_overflow;
  assign status_set[STATUS_REJECT_DROPPED] = reject_dropped;
  assign status_set[STATUS_REJECT_LATE] = reject_late;
  assign status_set[STATUS_ENC_ERROR] = enc_error;
  assign status_set[STATUS_BIST_DONE] = bist_done;
  assign status_set[STATUS_BIST_FAIL] = bist_done && (|bist_fail);
  assign status_set[STATUS_BIST_REFUSED] = bist_refused;

  assign status_clear = write_status ? access_data_q[11:1] : '0;

  // an event in the cycle of a clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(status_q & irq_enable_q);
    end
  end

  assign spi_irq = irq_q;

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [15:0] line_count_q;
  logic [15:0] reject_count_q;
  logic [15:0] object_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count_q <= '0;
    end else if (line_done) begin
      line_count_q <= line_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_count_q <= '0;
    end else if (reject_scheduled) begin
      reject_count_q <= reject_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      object_count_q <= '0;
    end else if (object_closed) begin
      object_count_q <= object_count_q + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read value
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] read_hold_q;

  always_comb begin
    read_value = '0;
    case (access_address_q)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CONTROL: begin
        read_value[5:0] = control_q;
      end
      ADDR_STATUS: begin
        read_value[STATUS_WRITE_PENDING] = word_valid_q;
        read_value[11:1] = status_q;
        read_value[STATUS_INIT_BUSY] = init_busy;
        read_value[STATUS_BIST_BUSY] = bist_busy;
      end
      ADDR_IRQ_ENABLE: begin
        read_value[11:1] = irq_enable_q;
      end
      ADDR_THRESHOLD: begin
        read_value = threshold_q;
      end
      ADDR_REJECT: begin
        read_value[4:0] = reject_mask_q;
        read_value[31:16] = min_area_q;
      end
      ADDR_VALVE_DISTANCE: begin
        read_value[9:0] = valve_distance_q;
      end
      ADDR_ENC_PITCH: begin
        read_value[15:0] = enc_pitch_q;
      end
      ADDR_TABLE_ADDR: begin
        read_value[10:0] = table_addr_q;
        read_value[13:12] = table_select_q;
      end
      ADDR_TABLE_DATA_LO: begin
        read_value = data_lo_q;
      end
      ADDR_TABLE_DATA_HI: begin
        read_value = data_hi_q;
      end
      ADDR_BIST: begin
        read_value[0] = bist_busy;
        read_value[1] = bist_last_done_q;
        read_value[2] = bist_last_fail_q;
        read_value[15:8] = bist_fail;
      end
      ADDR_SLOT: begin
        read_value[9:0] = cur_slot;
      end
      ADDR_LINE_COUNT: begin
        read_value[15:0] = line_count_q;
      end
      ADDR_REJECT_COUNT: begin
        read_value[15:0] = reject_count_q;
      end
      ADDR_OBJECT_COUNT: begin
        read_value[15:0] = object_count_q;
      end
      ADDR_VALVE_MASK: begin
        read_value[15:0] = valve_mask_q;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // holding register, loaded by the slave at the first data bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold_q <= '0;
    end else if (read_strobe_q) begin
      read_hold_q <= read_value;
    end
  end

  assign spi_read_data = read_hold_q;

endmodule
