// Register port and register file

module prd_regs #(
  parameter int TAPS = prd_pkg::TAPS
) (
  input  logic                  reg_clk,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  raw_rst_n,
  input  logic                  raw_reg_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // host port on reg_clk
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // register values
  output logic [13:0]           reps,
  output logic [7:0]            win_start,
  output logic [7:0]            win_len,
  output logic [31:0]           thresh,
  output logic [7:0]            cap_off,
  output logic [7:0]            log_addr,
  output logic [3:0]            ro_mask,
  output logic                  trig_pol,

  // command pulses
  output logic                  arm,
  output logic                  capture,
  output logic                  tmpl_write,
  output logic [4:0]            tmpl_write_idx,
  output logic [4:0]            tmpl_write_tap,
  output logic                  log_read,

  // status sources
  input  logic [1:0]            run_state,
  input  logic                  ro_abort,
  input  logic                  cap_gap,
  input  logic [3:0]            rx_gap,
  input  logic                  mbist_en,
  input  logic [14:0]           rep_count,
  input  logic [15:0]           trig_ignored,
  input  logic [7:0]            log_ptr,
  input  logic                  log_wrapped,
  input  logic [63:0]           log_entry,
  input  logic [3:0][15:0]      est_delay,
  input  logic [3:0]            est_flag,
  input  logic [3:0]            est_seen,
  input  logic [3:0][16:0]      dly_delay,
  input  logic [TAPS*5-1:0]     tmpl_codes
);

  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_CTRL      = 8'h01;
  localparam logic [7:0]  ADDR_STATUS    = 8'h02;
  localparam logic [7:0]  ADDR_REPS      = 8'h03;
  localparam logic [7:0]  ADDR_WIN_START = 8'h04;
  localparam logic [7:0]  ADDR_WIN_LEN   = 8'h05;
  localparam logic [7:0]  ADDR_THRESH    = 8'h06;
  localparam logic [7:0]  ADDR_CAP_OFF   = 8'h07;
  localparam logic [7:0]  ADDR_REP_COUNT = 8'h08;
  localparam logic [7:0]  ADDR_TRIG_IGN  = 8'h09;
  localparam logic [7:0]  ADDR_TMPL_WR   = 8'h0A;
  localparam logic [7:0]  ADDR_LOG_PTR   = 8'h0B;
  localparam logic [7:0]  ADDR_LOG_ADDR  = 8'h0C;
  localparam logic [7:0]  ADDR_LOG_LO    = 8'h0D;
  localparam logic [7:0]  ADDR_LOG_HI    = 8'h0E;
  localparam logic [7:0]  ADDR_RO_MASK   = 8'h40;
  localparam logic [7:0]  ADDR_TRIG_POL  = 8'h41;
  localparam logic [31:0] ID_VALUE       = 32'h5052_4403;
  localparam logic [7:0]  WIN_LEN_RESET  = 8'd224;
  localparam logic [3:0]  RO_MASK_RESET  = 4'hF;

  // The clock side holds every access for this many cycles, enough for a
  // log entry to be read and captured even behind a log write.
  localparam int ACCESS_CYCLES = 10;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUSY,
    PORT_DONE,
    PORT_CLOSE
  } port_state_t;

  typedef enum logic [1:0] {
    ACCESS_WAIT,
    ACCESS_IDLE,
    ACCESS_RUN,
    ACCESS_ACK
  } access_state_t;

  port_state_t   port_state;
  access_state_t access_state;

  logic          request;
  logic          request_sync;
  logic          request_seen;
  logic          ack;
  logic          ack_sync;
  logic          ack_seen;
  logic          both_rst_n;
  logic          port_rst_sync;
  logic          port_rst_n;
  logic          reg_run_sync;
  logic          reg_run;
  logic          start;

  logic          we_cross;
  logic [7:0]    addr_cross;
  logic [31:0]   wdata_cross;
  logic [31:0]   rdata_cross;

  logic [3:0]    access_count;
  logic          write_pulse;
  logic          write_go;
  logic [7:0]    addr;
  logic [31:0]   wdata;
  logic [31:0]   read_value;
  logic          file_clk;
  logic          fields_load;
  logic          rdata_load;
  logic          access_clk;

  // Hold the port side in reset while either domain is in reset
  // Either reset then drops cfg_ack at once and aborts the transfer in
  // flight, and the port leaves reset only after the clock side has.
  assign both_rst_n = raw_reg_rst_n && raw_rst_n;

  prd_sync #(.STAGES(2)) u_port_rst_sync (
    .clk   (reg_clk),
    .rst_n (both_rst_n),
    .d     (1'b1),
    .q     (port_rst_sync)
  );

  assign port_rst_n = test_mode ? both_rst_n : port_rst_sync;

  // Let the clock side see the port side's reset
  prd_sync #(.STAGES(2)) u_reg_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (raw_reg_rst_n),
    .q     (reg_run_sync)
  );

  assign reg_run = test_mode ? raw_reg_rst_n : reg_run_sync;

  // The handshake synchronizers have no reset, so that each side sees the
  // other's true level as soon as it leaves reset.
  prd_sync #(.STAGES(2)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  prd_sync #(.STAGES(2)) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  assign request_seen = test_mode ? request : request_sync;
  assign ack_seen = test_mode ? ack : ack_sync;

  // Start a transfer only when the clock side has closed the last one
  assign start = (port_state == PORT_IDLE) && cfg_req && !ack_seen;

  // Run the host side of the handshake
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_state <= PORT_IDLE;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (start) begin
            request <= 1'b1;
            port_state <= PORT_BUSY;
          end
        end
        PORT_BUSY: begin
          if (ack_seen) begin
            request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_rdata <= rdata_cross;
            port_state <= PORT_DONE;
          end
        end
        PORT_DONE: begin
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            port_state <= PORT_CLOSE;
          end
        end
        default: begin
          if (!ack_seen) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request fields until the next transfer
  always_ff @(posedge reg_clk) begin
    if (start) begin
      we_cross <= cfg_we;
      addr_cross <= cfg_addr;
      wdata_cross <= cfg_wdata;
    end
  end

  // Run the clock side of the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_WAIT;
      access_count <= '0;
      ack <= 1'b0;
      write_pulse <= 1'b0;
      log_read <= 1'b0;
    end else begin
      write_pulse <= 1'b0;
      log_read <= 1'b0;
      // A port-side reset aborts the transfer with no write or acknowledge
      if (!reg_run) begin
        access_state <= ACCESS_WAIT;
        ack <= 1'b0;
      end else begin
        case (access_state)
          ACCESS_WAIT: begin
            if (!request_seen) begin
              access_state <= ACCESS_IDLE;
            end
          end
          ACCESS_IDLE: begin
            if (request_seen) begin
              access_state <= ACCESS_RUN;
              access_count <= '0;
              write_pulse <= we_cross;
              log_read <= !we_cross && (addr_cross == ADDR_LOG_LO);
            end
          end
          ACCESS_RUN: begin
            access_count <= access_count + 4'd1;
            if (access_count == 4'(ACCESS_CYCLES - 1)) begin
              ack <= 1'b1;
              access_state <= ACCESS_ACK;
            end
          end
          default: begin
            if (!request_seen) begin
              ack <= 1'b0;
              access_state <= ACCESS_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Clock the sampled fields and the read data only when they load
  assign fields_load = (access_state == ACCESS_IDLE) && request_seen;
  assign rdata_load = (access_state == ACCESS_RUN) && (access_count == 4'(ACCESS_CYCLES - 2));

  prd_icg u_access_icg (
    .clk     (clk),
    .en      (fields_load || rdata_load),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  // Sample the request fields once the synchronized request is seen
  always_ff @(posedge access_clk) begin
    if (fields_load) begin
      addr <= addr_cross;
      wdata <= wdata_cross;
    end
  end

  assign write_go = write_pulse && reg_run;

  // Write the register file through its own clock gate
  // The gate also opens during reset, so that the registers behind it take
  // their reset values in simulation even when rst_n is low from time 0.
  prd_icg u_file_icg (
    .clk     (clk),
    .en      (write_go || !rst_n),
    .test_en (scan_en),
    .gclk    (file_clk)
  );

  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      reps <= '0;
      win_start <= '0;
      win_len <= WIN_LEN_RESET;
      thresh <= '0;
      cap_off <= '0;
      log_addr <= '0;
      ro_mask <= RO_MASK_RESET;
      trig_pol <= 1'b0;
    end else begin
      case (addr)
        ADDR_REPS:      reps <= wdata[13:0];
        ADDR_WIN_START: win_start <= wdata[7:0];
        ADDR_WIN_LEN:   win_len <= wdata[7:0];
        ADDR_THRESH:    thresh <= wdata;
        ADDR_CAP_OFF:   cap_off <= wdata[7:0];
        ADDR_LOG_ADDR:  log_addr <= wdata[7:0];
        ADDR_RO_MASK:   ro_mask <= wdata[3:0];
        ADDR_TRIG_POL:  trig_pol <= wdata[0];
        default: begin
        end
      endcase
    end
  end

  // Issue commands and template writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 1'b0;
      capture <= 1'b0;
      tmpl_write <= 1'b0;
    end else begin
      arm <= write_go && (addr == ADDR_CTRL) && wdata[0];
      capture <= write_go && (addr == ADDR_CTRL) && wdata[1];
      tmpl_write <= write_go && (addr == ADDR_TMPL_WR);
    end
  end

  always_ff @(posedge file_clk) begin
    if (write_go) begin
      tmpl_write_idx <= wdata[12:8];
      tmpl_write_tap <= wdata[4:0];
    end
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    case (addr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_STATUS:    read_value = {19'd0, mbist_en, est_flag, rx_gap, cap_gap, ro_abort, run_state};
      ADDR_REPS:      read_value = {18'd0, reps};
      ADDR_WIN_START: read_value = {24'd0, win_start};
      ADDR_WIN_LEN:   read_value = {24'd0, win_len};
      ADDR_THRESH:    read_value = thresh;
      ADDR_CAP_OFF:   read_value = {24'd0, cap_off};
      ADDR_REP_COUNT: read_value = {17'd0, rep_count};
      ADDR_TRIG_IGN:  read_value = {16'd0, trig_ignored};
      ADDR_LOG_PTR:   read_value = {15'd0, log_wrapped, 8'd0, log_ptr};
      ADDR_LOG_ADDR:  read_value = {24'd0, log_addr};
      ADDR_LOG_LO:    read_value = log_entry[31:0];
      ADDR_LOG_HI:    read_value = log_entry[63:32];
      ADDR_RO_MASK:   read_value = {28'd0, ro_mask};
      ADDR_TRIG_POL:  read_value = {31'd0, trig_pol};
      default: begin
      end
    endcase
    for (int n = 0; n < 4; n++) begin
      if (addr == 8'(8'h10 + n)) begin
        read_value = {14'd0, est_seen[n], est_flag[n], est_delay[n]};
      end
      if (addr == 8'(8'h14 + n)) begin
        read_value = {{15{dly_delay[n][16]}}, dly_delay[n]};
      end
    end
    for (int k = 0; k < TAPS; k++) begin
      if (addr == 8'(8'h20 + k)) begin
        read_value = {27'd0, tmpl_codes[5*k +: 5]};
      end
    end
  end

  // Load the crossing read data one cycle before the acknowledge
  always_ff @(posedge access_clk) begin
    if (rdata_load) begin
      rdata_cross <= read_value;
    end
  end

endmodule
