// ---------------------------------------------------------------------------
// nlc_regs.sv : core-domain register bank and table window
// ---------------------------------------------------------------------------

module nlc_regs #(
  parameter int W = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Handshake with the register port
  input  logic         request,
  input  logic         request_write,
  input  logic [9:0]   request_address,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic         response_error,
  output logic [31:0]  response_rdata,
  output logic         core_ready,

  // Shared by both readers
  output logic [5:0]   cfg_latency,
  output logic         fill_restart,
  output logic [11:0]  coef_wdata,

  // Reader A
  output logic [4:0]   cfg_control_a,
  output logic [19:0]  cfg_gains_a,
  output logic [39:0]  cfg_target_a,
  output logic [7:0]   cfg_level_a,
  output logic [11:0]  cfg_ta_on_a,
  output logic [11:0]  cfg_ta_off_a,
  output logic         coef_write_a,
  input  logic [11:0]  coef_a,
  input  logic [W-1:0] baseline_a,
  input  logic         ta_state_a,
  output logic         win_read_a,
  output logic         win_write_a,
  output logic [7:0]   win_index_a,
  output logic [63:0]  win_wdata_a,
  input  logic [63:0]  win_rdata_a,
  input  logic         win_done_a,
  input  logic         win_open_a,
  input  logic         clear_done_a,

  // Reader B
  output logic [4:0]   cfg_control_b,
  output logic [19:0]  cfg_gains_b,
  output logic [39:0]  cfg_target_b,
  output logic [7:0]   cfg_level_b,
  output logic [11:0]  cfg_ta_on_b,
  output logic [11:0]  cfg_ta_off_b,
  output logic         coef_write_b,
  input  logic [11:0]  coef_b,
  input  logic [W-1:0] baseline_b,
  input  logic         ta_state_b,
  output logic         win_read_b,
  output logic         win_write_b,
  output logic [7:0]   win_index_b,
  output logic [63:0]  win_wdata_b,
  input  logic [63:0]  win_rdata_b,
  input  logic         win_done_b,
  input  logic         win_open_b,
  input  logic         clear_done_b
);

  // -------------------------------------------------------------------------
  // Addresses and reset values
  // -------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_LATENCY     = 8'h02;

  localparam logic [7:0] ADDR_CONTROL     = 8'h00;
  localparam logic [7:0] ADDR_GAINS       = 8'h01;
  localparam logic [7:0] ADDR_TARGET      = 8'h02;
  localparam logic [7:0] ADDR_TARGET_TAIL = 8'h03;
  localparam logic [7:0] ADDR_TA_THRESH   = 8'h04;
  localparam logic [7:0] ADDR_COEF        = 8'h05;
  localparam logic [7:0] ADDR_BASELINE    = 8'h06;
  localparam logic [7:0] ADDR_TABLE_INDEX = 8'h08;
  localparam logic [7:0] ADDR_TABLE_LO    = 8'h09;
  localparam logic [7:0] ADDR_TABLE_HI    = 8'h0A;

  localparam logic [31:0] ID_VALUE        = {16'h4E4C, 8'h02, 8'(W)};

  localparam logic [5:0]  RESET_LATENCY   = 6'd24;
  localparam logic [4:0]  RESET_CONTROL   = 5'h1F;
  localparam logic [19:0] RESET_GAINS     = 20'h48656;
  localparam logic [31:0] RESET_TARGET    = 32'h1020_2010;
  localparam logic [15:0] RESET_TAIL      = 16'h3000;
  localparam logic [11:0] RESET_TA_ON     = 12'h400;
  localparam logic [11:0] RESET_TA_OFF    = 12'h300;

  // -------------------------------------------------------------------------
  // Request level and readiness
  // -------------------------------------------------------------------------

  logic request_sync;

  nlc_sync u_sync_request (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // A request level still high from before a core reset must be seen low
  // once before a request is taken, so that no access is repeated. Such a
  // stale request is answered with an error instead, so the port never
  // waits on it.
  logic seen_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_low   <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      seen_low   <= seen_low || !request_sync;
      core_ready <= clear_done_a && clear_done_b;
    end
  end

  // -------------------------------------------------------------------------
  // Access sequence
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WINDOW,
    ANSWER
  } state_t;

  state_t state;
  logic   accept;
  logic   stale;

  assign accept = (state == IDLE) && request_sync && seen_low && core_ready;
  assign stale  = (state == IDLE) && request_sync && !seen_low && core_ready;

  // Held command, loaded only when a request is taken
  logic        command_clk;
  logic        command_write;
  logic [9:0]  command_address;
  logic [31:0] command_wdata;

  nlc_icg u_icg_command (
    .clk         (clk),
    .enable      (rst || accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (rst) begin
      command_write   <= 1'b0;
      command_address <= '0;
      command_wdata   <= '0;
    end else begin
      command_write   <= request_write;
      command_address <= request_address;
      command_wdata   <= request_wdata;
    end
  end

  // -------------------------------------------------------------------------
  // Decode
  // -------------------------------------------------------------------------

  logic [7:0] offset;
  logic       page_common;
  logic       page_reader;
  logic       reader_b;

  assign offset      = command_address[7:0];
  assign page_common = command_address[9:8] == 2'd0;
  assign page_reader = command_address[9:8] == 2'd1 || command_address[9:8] == 2'd2;
  assign reader_b    = command_address[9];

  // Storage
  logic [4:0]  control_a;
  logic [19:0] gains_a;
  logic [31:0] target_a;
  logic [15:0] tail_a;
  logic [11:0] ta_on_a;
  logic [11:0] ta_off_a;
  logic [7:0]  index_a;
  logic [31:0] staged_a;
  logic [4:0]  control_b;
  logic [19:0] gains_b;
  logic [31:0] target_b;
  logic [15:0] tail_b;
  logic [11:0] ta_on_b;
  logic [11:0] ta_off_b;
  logic [7:0]  index_b;
  logic [31:0] staged_b;

  // Selected reader
  logic [4:0]   control_sel;
  logic [19:0]  gains_sel;
  logic [31:0]  target_sel;
  logic [15:0]  tail_sel;
  logic [11:0]  ta_on_sel;
  logic [11:0]  ta_off_sel;
  logic [11:0]  coef_sel;
  logic [W-1:0] baseline_sel;
  logic [7:0]   index_sel;
  logic         win_open_sel;

  assign control_sel  = reader_b ? control_b  : control_a;
  assign gains_sel    = reader_b ? gains_b    : gains_a;
  assign target_sel   = reader_b ? target_b   : target_a;
  assign tail_sel     = reader_b ? tail_b     : tail_a;
  assign ta_on_sel    = reader_b ? ta_on_b    : ta_on_a;
  assign ta_off_sel   = reader_b ? ta_off_b   : ta_off_a;
  assign coef_sel     = reader_b ? coef_b     : coef_a;
  assign baseline_sel = reader_b ? baseline_b : baseline_a;
  assign index_sel    = reader_b ? index_b    : index_a;
  assign win_open_sel = reader_b ? win_open_b : win_open_a;

  logic        mapped;
  logic        read_only;
  logic        window;
  logic [31:0] read_value;

  always_comb begin
    mapped     = 1'b0;
    read_only  = 1'b0;
    window     = 1'b0;
    read_value = '0;
    if (page_common) begin
      case (offset)
        ADDR_ID: begin
          mapped     = 1'b1;
          read_only  = 1'b1;
          read_value = ID_VALUE;
        end
        ADDR_STATUS: begin
          mapped     = 1'b1;
          read_only  = 1'b1;
          read_value = {27'd0, win_open_b, win_open_a, ta_state_b, ta_state_a, core_ready};
        end
        ADDR_LATENCY: begin
          mapped     = 1'b1;
          read_value = {26'd0, cfg_latency};
        end
        default: ;
      endcase
    end else if (page_reader) begin
      case (offset)
        ADDR_CONTROL: begin
          mapped     = 1'b1;
          read_value = {27'd0, control_sel};
        end
        ADDR_GAINS: begin
          mapped     = 1'b1;
          read_value = {12'd0, gains_sel};
        end
        ADDR_TARGET: begin
          mapped     = 1'b1;
          read_value = target_sel;
        end
        ADDR_TARGET_TAIL: begin
          mapped     = 1'b1;
          read_value = {16'd0, tail_sel};
        end
        ADDR_TA_THRESH: begin
          mapped     = 1'b1;
          read_value = {4'd0, ta_off_sel, 4'd0, ta_on_sel};
        end
        ADDR_COEF: begin
          mapped     = 1'b1;
          read_value = 32'($signed(coef_sel));
        end
        ADDR_BASELINE: begin
          mapped     = 1'b1;
          read_only  = 1'b1;
          read_value = 32'($signed(baseline_sel));
        end
        ADDR_TABLE_INDEX: begin
          mapped     = 1'b1;
          read_value = {24'd0, index_sel};
        end
        ADDR_TABLE_LO, ADDR_TABLE_HI: begin
          mapped     = 1'b1;
          window     = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // The whole written word must be in range, so a latency is never aliased
  logic latency_legal;

  assign latency_legal = command_wdata[31:6] == '0 && command_wdata[5:0] != '0;

  logic refused;

  assign refused = !mapped
                   || (command_write && read_only)
                   || (command_write && page_common && offset == ADDR_LATENCY && !latency_legal)
                   || (window && !win_open_sel);

  // Write targets, one-hot
  localparam int T_LATENCY   = 0;
  localparam int T_CONTROL   = 1;
  localparam int T_GAINS     = 2;
  localparam int T_TARGET    = 3;
  localparam int T_TAIL      = 4;
  localparam int T_THRESH    = 5;
  localparam int T_INDEX     = 6;
  localparam int T_STAGE     = 7;
  localparam int T_COEF      = 8;
  localparam int T_WINDOW    = 9;
  localparam int TARGETS     = 10;

  logic [TARGETS-1:0] target;

  always_comb begin
    target = '0;
    if (page_common) begin
      target[T_LATENCY] = offset == ADDR_LATENCY;
    end else begin
      target[T_CONTROL] = offset == ADDR_CONTROL;
      target[T_GAINS]   = offset == ADDR_GAINS;
      target[T_TARGET]  = offset == ADDR_TARGET;
      target[T_TAIL]    = offset == ADDR_TARGET_TAIL;
      target[T_THRESH]  = offset == ADDR_TA_THRESH;
      target[T_INDEX]   = offset == ADDR_TABLE_INDEX;
      target[T_STAGE]   = offset == ADDR_TABLE_LO;
      target[T_COEF]    = offset == ADDR_COEF;
      target[T_WINDOW]  = window && !(offset == ADDR_TABLE_LO && command_write);
    end
  end

  // The decode and the read value are registered in DECODE, so EXECUTE only
  // loads registers. A TABLE_LO write only stages its lanes, every other
  // window access goes to the table. The common page shares the write select
  // of reader A.
  logic               refused_q;
  logic [31:0]        read_value_q;
  logic [TARGETS-1:0] write_a_q;
  logic [TARGETS-1:0] write_b_q;
  logic               window_read_a_q;
  logic               window_read_b_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      refused_q       <= 1'b0;
      read_value_q    <= '0;
      write_a_q       <= '0;
      write_b_q       <= '0;
      window_read_a_q <= 1'b0;
      window_read_b_q <= 1'b0;
    end else if (state == DECODE) begin
      refused_q       <= refused;
      read_value_q    <= (refused || command_write) ? 32'd0 : read_value;
      write_a_q       <= (command_write && !refused && !reader_b) ? target : '0;
      write_b_q       <= (command_write && !refused && reader_b) ? target : '0;
      window_read_a_q <= !command_write && !refused && target[T_WINDOW] && !reader_b;
      window_read_b_q <= !command_write && !refused && target[T_WINDOW] && reader_b;
    end
  end

  logic window_access;
  logic execute;

  assign window_access = write_a_q[T_WINDOW] || write_b_q[T_WINDOW] || window_read_a_q || window_read_b_q;
  assign execute       = state == EXECUTE;

  // -------------------------------------------------------------------------
  // Sequence and response
  // -------------------------------------------------------------------------

  logic window_done;
  logic window_high;

  assign window_done = reader_b ? win_done_b : win_done_a;
  assign window_high = offset == ADDR_TABLE_HI;

  logic answer;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end else if (stale) begin
            state       <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (window_access) begin
            state <= WINDOW;
          end else begin
            state       <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        WINDOW: begin
          if (window_done) begin
            state       <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response, loaded only with each answer. It has no reset, because the port
  // may take it on an acknowledge that it saw before a core reset, and must
  // then get the value of that answer.
  assign answer = !rst && ((state == IDLE && stale)
                           || (state == EXECUTE && !window_access)
                           || (state == WINDOW && window_done));

  always_ff @(posedge clk) begin
    if (answer) begin
      if (state == IDLE) begin
        response_error <= 1'b1;
        response_rdata <= '0;
      end else if (state == EXECUTE) begin
        response_error <= refused_q;
        response_rdata <= read_value_q;
      end else begin
        response_error <= 1'b0;
        if (command_write) begin
          response_rdata <= '0;
        end else if (reader_b) begin
          response_rdata <= window_high ? win_rdata_b[63:32] : win_rdata_b[31:0];
        end else begin
          response_rdata <= window_high ? win_rdata_a[63:32] : win_rdata_a[31:0];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pulses to the readers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_restart <= 1'b0;
      coef_write_a <= 1'b0;
      coef_write_b <= 1'b0;
      win_read_a   <= 1'b0;
      win_write_a  <= 1'b0;
      win_read_b   <= 1'b0;
      win_write_b  <= 1'b0;
    end else begin
      fill_restart <= execute && write_a_q[T_LATENCY];
      coef_write_a <= execute && write_a_q[T_COEF];
      coef_write_b <= execute && write_b_q[T_COEF];
      win_read_a   <= execute && window_read_a_q;
      win_write_a  <= execute && write_a_q[T_WINDOW];
      win_read_b   <= execute && window_read_b_q;
      win_write_b  <= execute && write_b_q[T_WINDOW];
    end
  end

  assign coef_wdata = command_wdata[11:0];

  // -------------------------------------------------------------------------
  // Storage, clock-gated on register writes
  // -------------------------------------------------------------------------

  logic storage_clk;

  nlc_icg u_icg_storage (
    .clk         (clk),
    .enable      (rst || (execute && command_write)),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  logic [TARGETS-1:0] write_a;
  logic [TARGETS-1:0] write_b;

  assign write_a = execute ? write_a_q : '0;
  assign write_b = execute ? write_b_q : '0;

  always_ff @(posedge storage_clk) begin
    if (rst) begin
      cfg_latency <= RESET_LATENCY;
    end else if (write_a[T_LATENCY]) begin
      cfg_latency <= command_wdata[5:0];
    end
  end

  always_ff @(posedge storage_clk) begin
    if (rst) begin
      control_a <= RESET_CONTROL;
      gains_a   <= RESET_GAINS;
      target_a  <= RESET_TARGET;
      tail_a    <= RESET_TAIL;
      ta_on_a   <= RESET_TA_ON;
      ta_off_a  <= RESET_TA_OFF;
      index_a   <= '0;
      staged_a  <= '0;
    end else begin
      if (write_a[T_CONTROL]) begin
        control_a <= command_wdata[4:0];
      end
      if (write_a[T_GAINS]) begin
        gains_a <= command_wdata[19:0];
      end
      if (write_a[T_TARGET]) begin
        target_a <= command_wdata;
      end
      if (write_a[T_TAIL]) begin
        tail_a <= command_wdata[15:0];
      end
      if (write_a[T_THRESH]) begin
        ta_on_a  <= command_wdata[11:0];
        ta_off_a <= command_wdata[27:16];
      end
      if (write_a[T_INDEX]) begin
        index_a <= command_wdata[7:0];
      end
      if (write_a[T_STAGE]) begin
        staged_a <= command_wdata;
      end
    end
  end

  always_ff @(posedge storage_clk) begin
    if (rst) begin
      control_b <= RESET_CONTROL;
      gains_b   <= RESET_GAINS;
      target_b  <= RESET_TARGET;
      tail_b    <= RESET_TAIL;
      ta_on_b   <= RESET_TA_ON;
      ta_off_b  <= RESET_TA_OFF;
      index_b   <= '0;
      staged_b  <= '0;
    end else begin
      if (write_b[T_CONTROL]) begin
        control_b <= command_wdata[4:0];
      end
      if (write_b[T_GAINS]) begin
        gains_b <= command_wdata[19:0];
      end
      if (write_b[T_TARGET]) begin
        target_b <= command_wdata;
      end
      if (write_b[T_TAIL]) begin
        tail_b <= command_wdata[15:0];
      end
      if (write_b[T_THRESH]) begin
        ta_on_b  <= command_wdata[11:0];
        ta_off_b <= command_wdata[27:16];
      end
      if (write_b[T_INDEX]) begin
        index_b <= command_wdata[7:0];
      end
      if (write_b[T_STAGE]) begin
        staged_b <= command_wdata;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Configuration outputs
  // -------------------------------------------------------------------------

  assign cfg_control_a = control_a;
  assign cfg_gains_a   = gains_a;
  assign cfg_target_a  = {tail_a[7:0], target_a};
  assign cfg_level_a   = tail_a[15:8];
  assign cfg_ta_on_a   = ta_on_a;
  assign cfg_ta_off_a  = ta_off_a;
  assign win_index_a   = index_a;
  assign win_wdata_a   = {command_wdata, staged_a};

  assign cfg_control_b = control_b;
  assign cfg_gains_b   = gains_b;
  assign cfg_target_b  = {tail_b[7:0], target_b};
  assign cfg_level_b   = tail_b[15:8];
  assign cfg_ta_on_b   = ta_on_b;
  assign cfg_ta_off_b  = ta_off_b;
  assign win_index_b   = index_b;
  assign win_wdata_b   = {command_wdata, staged_b};

endmodule
