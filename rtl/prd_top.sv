// Pulsed-RF profile detector top level

module prd_top (
  input  logic        clk,
  input  logic        reg_clk,
  // Each reset is also sampled as data by the other clock's synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  input  logic        reg_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,
  input  logic        scan_en,
  // The top's own chains (bits 5 and 4) are stitched on the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out,

  // samples, south edge
  input  logic [15:0] rx0_i,
  input  logic [15:0] rx0_q,
  input  logic        rx0_valid,
  input  logic [15:0] rx1_i,
  input  logic [15:0] rx1_q,
  input  logic        rx1_valid,
  input  logic [15:0] rx2_i,
  input  logic [15:0] rx2_q,
  input  logic        rx2_valid,
  input  logic [15:0] rx3_i,
  input  logic [15:0] rx3_q,
  input  logic        rx3_valid,

  // trigger and register port, west edge
  input  logic        trig,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // readout, north edge
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,

  // memory test, north edge
  input  logic        mbist_en,
  input  logic [4:0]  mbist_sel,
  input  logic        mbist_a_men,
  input  logic        mbist_a_wen,
  input  logic        mbist_a_ren,
  input  logic [8:0]  mbist_a_addr,
  input  logic        mbist_b_men,
  input  logic        mbist_b_ren,
  input  logic [8:0]  mbist_b_addr,
  input  logic [31:0] mbist_din,
  output logic [63:0] mbist_dout
);

  // Take the taps from the package, as the hardened partition does, since a
  // parameter of the top could not reach the partitions' netlist
  localparam int TAPS = prd_pkg::TAPS;

  // Partition latencies at its pins, which the top's timing rests on
  // The test and read latencies run from a memory test read or an rd_en to
  // ret_data, and RX_PROF_TO_UPDATE from sch_prof to the update of bin 0.
  localparam int RX_TEST_LATENCY = 5;
  localparam int RX_READ_LATENCY = 5;
  localparam int RX_PROF_TO_UPDATE = 260;
  localparam int BINS = 512;

  // The first bin read reaches the partition pins in the cycle of the last
  // bin update, and the averager's macro two cycles later.
  localparam int PROF_TO_READ = RX_PROF_TO_UPDATE + BINS - 1;

  // A partition that answers in 4 cycles gets a capture register beside it,
  // so that every macro answers a memory test read in 8 cycles.
  localparam bit RETURN_CAPTURE = (RX_TEST_LATENCY == 4);
  localparam int RETURN_STAGES = RETURN_CAPTURE ? 2 : 1;

  // Fixed latencies of the top, in clk cycles
  // TRIG_TO_SCH_PROF runs from the trigger at the pin to sch_prof at the
  // partition pins, plus WS. EST_TO_DLY runs from est_valid to dly_valid, both
  // at the partition pins. MBIST_LATENCY runs from a read at the pins to
  // mbist_dout. RD_TO_TVALID runs from rd_en at the partition pins to that
  // bin's m_axis_tvalid on a free stream. TRIG_TO_FIRST_BEAT runs from the
  // last repetition's trigger to the first beat's m_axis_tvalid, plus WS.
  /* verilator lint_off UNUSEDPARAM */
  localparam int TRIG_TO_SCH_PROF = 4;
  localparam int EST_TO_DLY = 3;
  localparam int MBIST_LATENCY = 2 + RX_TEST_LATENCY + RETURN_STAGES;
  localparam int RD_TO_TVALID = RX_READ_LATENCY + RETURN_STAGES + 2;
  localparam int TRIG_TO_FIRST_BEAT = TRIG_TO_SCH_PROF + PROF_TO_READ + RD_TO_TVALID;
  /* verilator lint_on UNUSEDPARAM */

  // The readout buffer holds every beat of one read round trip
  localparam int READ_DEPTH = RD_TO_TVALID + 2;
  localparam int PROFILE_CYCLES = PROF_TO_READ - 2;

  // resets
  logic                rst_sync;
  logic                core_rst_n;
  logic                rx_rst_stage;

  // register file and commands
  logic [13:0]         reps;
  logic [7:0]          win_start;
  logic [7:0]          win_len;
  logic [31:0]         thresh;
  logic [7:0]          cap_off;
  logic [7:0]          log_addr;
  logic [3:0]          ro_mask;
  logic                trig_pol;
  logic                arm;
  logic                capture;
  logic                tmpl_write;
  logic [4:0]          tmpl_write_idx;
  logic [4:0]          tmpl_write_tap;
  logic                log_read;

  // timer
  logic                cap_take;
  logic                cap_done;
  logic                cap_gap;
  logic                ro_start;
  logic                ro_done;
  logic                ro_abort;
  logic                sch_win;
  logic                sch_prof;
  logic                sch_first;
  logic                sch_clr;
  logic [31:0]         run_thresh;
  logic [3:0]          run_mask;
  logic [1:0]          run_state;
  logic [14:0]         rep_count;
  logic [15:0]         trig_ignored;

  // template
  logic                tmpl_we;
  logic [4:0]          tmpl_idx;
  logic [4:0]          tmpl_tap;
  logic [TAPS*5-1:0]   tmpl_codes;

  // delay correction and log
  logic [3:0][15:0]    est_delay;
  logic [3:0]          est_valid;
  logic [3:0]          est_flag;
  logic [3:0]          rx_gap;
  logic [3:0][16:0]    dly_delay;
  logic                dly_valid;
  logic [3:0][15:0]    est_last;
  logic [3:0]          flag_last;
  logic [3:0]          est_seen;
  logic                log_write;
  logic [7:0]          log_ptr;
  logic                log_wrapped;
  logic [63:0]         log_entry;

  // readout and memory test
  logic [3:0]          rd_en;
  logic [8:0]          rd_addr;
  logic                mbist_on;
  logic [3:0][2:0]     rx_sel;
  logic                rx_a_men;
  logic                rx_a_wen;
  logic                rx_a_ren;
  logic [8:0]          rx_a_addr;
  logic                rx_b_men;
  logic                rx_b_ren;
  logic [8:0]          rx_b_addr;
  logic [31:0]         rx_din;
  logic                log_en_early;
  logic                log_en;
  logic                log_men;
  logic                log_wen;
  logic                log_ren;
  logic [7:0]          log_bist_addr;
  logic [31:0]         log_din;
  logic [63:0]         ret_data;
  logic                ret_valid;

  // return bus: west is receivers 0 and 1, east is receivers 3, 2 and the log
  logic [63:0]         west_data_0;
  logic                west_valid_0;
  logic [63:0]         west_data;
  logic                west_valid;
  logic [63:0]         east_data_3;
  logic                east_valid_3;
  logic [63:0]         east_data_log;
  logic                east_valid_log;
  logic [63:0]         east_data;
  logic                east_valid;

  // partition pins
  logic [3:0]          pin_rst_n;
  logic [3:0]          pin_sch_win;
  logic [3:0]          pin_sch_prof;
  logic [3:0]          pin_sch_first;
  logic [3:0]          pin_sch_clr;
  logic [3:0]          pin_tmpl_we;
  logic [3:0][4:0]     pin_tmpl_idx;
  logic [3:0][4:0]     pin_tmpl_tap;
  logic [3:0][16:0]    pin_dly_delay;
  logic [3:0]          pin_dly_valid;
  logic [3:0]          pin_rd_en;
  logic [3:0][8:0]     pin_rd_addr;
  logic [3:0]          pin_mbist_en;
  logic [3:0][2:0]     pin_mbist_sel;
  logic [3:0]          pin_mbist_a_men;
  logic [3:0]          pin_mbist_a_wen;
  logic [3:0]          pin_mbist_a_ren;
  logic [3:0][8:0]     pin_mbist_a_addr;
  logic [3:0]          pin_mbist_b_men;
  logic [3:0]          pin_mbist_b_ren;
  logic [3:0][8:0]     pin_mbist_b_addr;
  logic [3:0][31:0]    pin_mbist_din;
  logic [3:0][15:0]    pin_est_delay;
  logic [3:0]          pin_est_valid;
  logic [3:0]          pin_est_flag;
  logic [3:0]          pin_gap;
  logic [3:0][63:0]    pin_ret_data;
  logic [3:0]          pin_ret_valid;
  logic [16:0]         env_data;
  logic                env_valid;
  logic [3:0]          scan_link_1;
  logic [3:0]          scan_link_2;
  logic [3:0]          scan_link_3;

  // Synchronize the release of the clock-side reset, bypassed in test mode
  prd_sync #(.STAGES(2)) u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rst_sync)
  );

  assign core_rst_n = test_mode ? rst_n : rst_sync;

  // Start the partitions' reset pipeline, equal in depth to all four
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_rst_stage <= 1'b0;
    end else begin
      rx_rst_stage <= 1'b1;
    end
  end

  prd_regs #(.TAPS(TAPS)) u_regs (
    .reg_clk        (reg_clk),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .raw_rst_n      (rst_n),
    .raw_reg_rst_n  (reg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .reps           (reps),
    .win_start      (win_start),
    .win_len        (win_len),
    .thresh         (thresh),
    .cap_off        (cap_off),
    .log_addr       (log_addr),
    .ro_mask        (ro_mask),
    .trig_pol       (trig_pol),
    .arm            (arm),
    .capture        (capture),
    .tmpl_write     (tmpl_write),
    .tmpl_write_idx (tmpl_write_idx),
    .tmpl_write_tap (tmpl_write_tap),
    .log_read       (log_read),
    .run_state      (run_state),
    .ro_abort       (ro_abort),
    .cap_gap        (cap_gap),
    .rx_gap         (rx_gap),
    .mbist_en       (mbist_on),
    .rep_count      (rep_count),
    .trig_ignored   (trig_ignored),
    .log_ptr        (log_ptr),
    .log_wrapped    (log_wrapped),
    .log_entry      (log_entry),
    .est_delay      (est_last),
    .est_flag       (flag_last),
    .est_seen       (est_seen),
    .dly_delay      (dly_delay),
    .tmpl_codes     (tmpl_codes)
  );

  prd_timer #(.PROFILE_CYCLES(PROFILE_CYCLES)) u_timer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .trig         (trig),
    .trig_pol     (trig_pol),
    .mbist_en     (mbist_on),
    .arm          (arm),
    .capture      (capture),
    .win_start    (win_start),
    .win_len      (win_len),
    .reps         (reps),
    .thresh       (thresh),
    .ro_mask      (ro_mask),
    .cap_done     (cap_done),
    .ro_done      (ro_done),
    .cap_take     (cap_take),
    .ro_start     (ro_start),
    .sch_win      (sch_win),
    .sch_prof     (sch_prof),
    .sch_first    (sch_first),
    .sch_clr      (sch_clr),
    .run_thresh   (run_thresh),
    .run_mask     (run_mask),
    .run_state    (run_state),
    .rep_count    (rep_count),
    .trig_ignored (trig_ignored)
  );

  prd_tmpl #(.TAPS(TAPS)) u_tmpl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .env_data    (env_data),
    .env_valid   (env_valid),
    .capturing   (run_state == 2'd1),
    .idle        (run_state == 2'd0),
    .cap_take    (cap_take),
    .cap_off     (cap_off),
    .cap_done    (cap_done),
    .cap_gap     (cap_gap),
    .thresh_load (sch_clr),
    .thresh      (run_thresh),
    .write       (tmpl_write),
    .write_idx   (tmpl_write_idx),
    .write_tap   (tmpl_write_tap),
    .tmpl_we     (tmpl_we),
    .tmpl_idx    (tmpl_idx),
    .tmpl_tap    (tmpl_tap),
    .codes       (tmpl_codes)
  );

  prd_dcorr u_dcorr (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .clear     (sch_clr),
    .est_delay (est_delay),
    .est_valid (est_valid),
    .est_flag  (est_flag),
    .dly_delay (dly_delay),
    .dly_valid (dly_valid),
    .est_last  (est_last),
    .flag_last (flag_last),
    .est_seen  (est_seen),
    .log_write (log_write)
  );

  prd_log u_log (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .clear           (sch_clr),
    .write           (log_write),
    .write_data      (est_last),
    .write_ptr       (log_ptr),
    .wrapped         (log_wrapped),
    .read            (log_read),
    .read_addr       (log_addr),
    .entry           (log_entry),
    .bist_en_early   (log_en_early),
    .bist_en         (log_en),
    .bist_men        (log_men),
    .bist_wen        (log_wen),
    .bist_ren        (log_ren),
    .bist_addr       (log_bist_addr),
    .bist_din        (log_din),
    .chain_data      (east_data_3),
    .chain_data_out  (east_data_log),
    .bist_return     (east_valid_log)
  );

  prd_axis #(.DEPTH(READ_DEPTH)) u_axis (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ro_start      (ro_start),
    .run_mask      (run_mask),
    .mbist_en      (mbist_on),
    .clear         (sch_clr),
    .ro_done       (ro_done),
    .ro_abort      (ro_abort),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .ret_data      (ret_data),
    .ret_valid     (ret_valid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  prd_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .mbist_en     (mbist_en),
    .mbist_sel    (mbist_sel),
    .mbist_a_men  (mbist_a_men),
    .mbist_a_wen  (mbist_a_wen),
    .mbist_a_ren  (mbist_a_ren),
    .mbist_a_addr (mbist_a_addr),
    .mbist_b_men  (mbist_b_men),
    .mbist_b_ren  (mbist_b_ren),
    .mbist_b_addr (mbist_b_addr),
    .mbist_din    (mbist_din),
    .mbist_dout   (mbist_dout),
    .enabled      (mbist_on),
    .rx_sel       (rx_sel),
    .rx_a_men     (rx_a_men),
    .rx_a_wen     (rx_a_wen),
    .rx_a_ren     (rx_a_ren),
    .rx_a_addr    (rx_a_addr),
    .rx_b_men     (rx_b_men),
    .rx_b_ren     (rx_b_ren),
    .rx_b_addr    (rx_b_addr),
    .rx_din       (rx_din),
    .log_en_early (log_en_early),
    .log_en       (log_en),
    .log_men      (log_men),
    .log_wen      (log_wen),
    .log_ren      (log_ren),
    .log_addr     (log_bist_addr),
    .log_din      (log_din),
    .west_data    (west_data),
    .west_valid   (west_valid),
    .east_data    (east_data),
    .east_valid   (east_valid),
    .log_valid    (east_valid_log),
    .ret_data     (ret_data),
    .ret_valid    (ret_valid)
  );

  // Port registers next to each partition
  prd_rx_port #(.RETURN_CAPTURE(RETURN_CAPTURE)) u_port0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .raw_rst_n       (rst_n),
    .rx_rst_stage    (rx_rst_stage),
    .sch_win_in      (sch_win),
    .sch_prof_in     (sch_prof),
    .sch_first_in    (sch_first),
    .sch_clr_in      (sch_clr),
    .tmpl_we_in      (tmpl_we),
    .tmpl_idx_in     (tmpl_idx),
    .tmpl_tap_in     (tmpl_tap),
    .dly_delay_in    (dly_delay[0]),
    .dly_valid_in    (dly_valid),
    .rd_en_in        (rd_en[0]),
    .rd_addr_in      (rd_addr),
    .mbist_en_in     (mbist_on),
    .mbist_sel_in    (rx_sel[0]),
    .mbist_a_men_in  (rx_a_men),
    .mbist_a_wen_in  (rx_a_wen),
    .mbist_a_ren_in  (rx_a_ren),
    .mbist_a_addr_in (rx_a_addr),
    .mbist_b_men_in  (rx_b_men),
    .mbist_b_ren_in  (rx_b_ren),
    .mbist_b_addr_in (rx_b_addr),
    .mbist_din_in    (rx_din),
    .rx_rst_n        (pin_rst_n[0]),
    .sch_win         (pin_sch_win[0]),
    .sch_prof        (pin_sch_prof[0]),
    .sch_first       (pin_sch_first[0]),
    .sch_clr         (pin_sch_clr[0]),
    .tmpl_we         (pin_tmpl_we[0]),
    .tmpl_idx        (pin_tmpl_idx[0]),
    .tmpl_tap        (pin_tmpl_tap[0]),
    .dly_delay       (pin_dly_delay[0]),
    .dly_valid       (pin_dly_valid[0]),
    .rd_en           (pin_rd_en[0]),
    .rd_addr         (pin_rd_addr[0]),
    .mbist_en        (pin_mbist_en[0]),
    .mbist_sel       (pin_mbist_sel[0]),
    .mbist_a_men     (pin_mbist_a_men[0]),
    .mbist_a_wen     (pin_mbist_a_wen[0]),
    .mbist_a_ren     (pin_mbist_a_ren[0]),
    .mbist_a_addr    (pin_mbist_a_addr[0]),
    .mbist_b_men     (pin_mbist_b_men[0]),
    .mbist_b_ren     (pin_mbist_b_ren[0]),
    .mbist_b_addr    (pin_mbist_b_addr[0]),
    .mbist_din       (pin_mbist_din[0]),
    .est_delay       (pin_est_delay[0]),
    .est_valid       (pin_est_valid[0]),
    .est_flag        (pin_est_flag[0]),
    .gap             (pin_gap[0]),
    .ret_data        (pin_ret_data[0]),
    .ret_valid       (pin_ret_valid[0]),
    .est_delay_q     (est_delay[0]),
    .est_valid_q     (est_valid[0]),
    .est_flag_q      (est_flag[0]),
    .gap_q           (rx_gap[0]),
    .chain_data      (64'd0),
    .chain_valid     (1'b0),
    .chain_data_out  (west_data_0),
    .chain_valid_out (west_valid_0)
  );

  prd_rx_port #(.RETURN_CAPTURE(RETURN_CAPTURE)) u_port1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .raw_rst_n       (rst_n),
    .rx_rst_stage    (rx_rst_stage),
    .sch_win_in      (sch_win),
    .sch_prof_in     (sch_prof),
    .sch_first_in    (sch_first),
    .sch_clr_in      (sch_clr),
    .tmpl_we_in      (tmpl_we),
    .tmpl_idx_in     (tmpl_idx),
    .tmpl_tap_in     (tmpl_tap),
    .dly_delay_in    (dly_delay[1]),
    .dly_valid_in    (dly_valid),
    .rd_en_in        (rd_en[1]),
    .rd_addr_in      (rd_addr),
    .mbist_en_in     (mbist_on),
    .mbist_sel_in    (rx_sel[1]),
    .mbist_a_men_in  (rx_a_men),
    .mbist_a_wen_in  (rx_a_wen),
    .mbist_a_ren_in  (rx_a_ren),
    .mbist_a_addr_in (rx_a_addr),
    .mbist_b_men_in  (rx_b_men),
    .mbist_b_ren_in  (rx_b_ren),
    .mbist_b_addr_in (rx_b_addr),
    .mbist_din_in    (rx_din),
    .rx_rst_n        (pin_rst_n[1]),
    .sch_win         (pin_sch_win[1]),
    .sch_prof        (pin_sch_prof[1]),
    .sch_first       (pin_sch_first[1]),
    .sch_clr         (pin_sch_clr[1]),
    .tmpl_we         (pin_tmpl_we[1]),
    .tmpl_idx        (pin_tmpl_idx[1]),
    .tmpl_tap        (pin_tmpl_tap[1]),
    .dly_delay       (pin_dly_delay[1]),
    .dly_valid       (pin_dly_valid[1]),
    .rd_en           (pin_rd_en[1]),
    .rd_addr         (pin_rd_addr[1]),
    .mbist_en        (pin_mbist_en[1]),
    .mbist_sel       (pin_mbist_sel[1]),
    .mbist_a_men     (pin_mbist_a_men[1]),
    .mbist_a_wen     (pin_mbist_a_wen[1]),
    .mbist_a_ren     (pin_mbist_a_ren[1]),
    .mbist_a_addr    (pin_mbist_a_addr[1]),
    .mbist_b_men     (pin_mbist_b_men[1]),
    .mbist_b_ren     (pin_mbist_b_ren[1]),
    .mbist_b_addr    (pin_mbist_b_addr[1]),
    .mbist_din       (pin_mbist_din[1]),
    .est_delay       (pin_est_delay[1]),
    .est_valid       (pin_est_valid[1]),
    .est_flag        (pin_est_flag[1]),
    .gap             (pin_gap[1]),
    .ret_data        (pin_ret_data[1]),
    .ret_valid       (pin_ret_valid[1]),
    .est_delay_q     (est_delay[1]),
    .est_valid_q     (est_valid[1]),
    .est_flag_q      (est_flag[1]),
    .gap_q           (rx_gap[1]),
    .chain_data      (west_data_0),
    .chain_valid     (west_valid_0),
    .chain_data_out  (west_data),
    .chain_valid_out (west_valid)
  );

  prd_rx_port #(.RETURN_CAPTURE(RETURN_CAPTURE)) u_port2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .raw_rst_n       (rst_n),
    .rx_rst_stage    (rx_rst_stage),
    .sch_win_in      (sch_win),
    .sch_prof_in     (sch_prof),
    .sch_first_in    (sch_first),
    .sch_clr_in      (sch_clr),
    .tmpl_we_in      (tmpl_we),
    .tmpl_idx_in     (tmpl_idx),
    .tmpl_tap_in     (tmpl_tap),
    .dly_delay_in    (dly_delay[2]),
    .dly_valid_in    (dly_valid),
    .rd_en_in        (rd_en[2]),
    .rd_addr_in      (rd_addr),
    .mbist_en_in     (mbist_on),
    .mbist_sel_in    (rx_sel[2]),
    .mbist_a_men_in  (rx_a_men),
    .mbist_a_wen_in  (rx_a_wen),
    .mbist_a_ren_in  (rx_a_ren),
    .mbist_a_addr_in (rx_a_addr),
    .mbist_b_men_in  (rx_b_men),
    .mbist_b_ren_in  (rx_b_ren),
    .mbist_b_addr_in (rx_b_addr),
    .mbist_din_in    (rx_din),
    .rx_rst_n        (pin_rst_n[2]),
    .sch_win         (pin_sch_win[2]),
    .sch_prof        (pin_sch_prof[2]),
    .sch_first       (pin_sch_first[2]),
    .sch_clr         (pin_sch_clr[2]),
    .tmpl_we         (pin_tmpl_we[2]),
    .tmpl_idx        (pin_tmpl_idx[2]),
    .tmpl_tap        (pin_tmpl_tap[2]),
    .dly_delay       (pin_dly_delay[2]),
    .dly_valid       (pin_dly_valid[2]),
    .rd_en           (pin_rd_en[2]),
    .rd_addr         (pin_rd_addr[2]),
    .mbist_en        (pin_mbist_en[2]),
    .mbist_sel       (pin_mbist_sel[2]),
    .mbist_a_men     (pin_mbist_a_men[2]),
    .mbist_a_wen     (pin_mbist_a_wen[2]),
    .mbist_a_ren     (pin_mbist_a_ren[2]),
    .mbist_a_addr    (pin_mbist_a_addr[2]),
    .mbist_b_men     (pin_mbist_b_men[2]),
    .mbist_b_ren     (pin_mbist_b_ren[2]),
    .mbist_b_addr    (pin_mbist_b_addr[2]),
    .mbist_din       (pin_mbist_din[2]),
    .est_delay       (pin_est_delay[2]),
    .est_valid       (pin_est_valid[2]),
    .est_flag        (pin_est_flag[2]),
    .gap             (pin_gap[2]),
    .ret_data        (pin_ret_data[2]),
    .ret_valid       (pin_ret_valid[2]),
    .est_delay_q     (est_delay[2]),
    .est_valid_q     (est_valid[2]),
    .est_flag_q      (est_flag[2]),
    .gap_q           (rx_gap[2]),
    .chain_data      (east_data_log),
    .chain_valid     (east_valid_3),
    .chain_data_out  (east_data),
    .chain_valid_out (east_valid)
  );

  prd_rx_port #(.RETURN_CAPTURE(RETURN_CAPTURE)) u_port3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .raw_rst_n       (rst_n),
    .rx_rst_stage    (rx_rst_stage),
    .sch_win_in      (sch_win),
    .sch_prof_in     (sch_prof),
    .sch_first_in    (sch_first),
    .sch_clr_in      (sch_clr),
    .tmpl_we_in      (tmpl_we),
    .tmpl_idx_in     (tmpl_idx),
    .tmpl_tap_in     (tmpl_tap),
    .dly_delay_in    (dly_delay[3]),
    .dly_valid_in    (dly_valid),
    .rd_en_in        (rd_en[3]),
    .rd_addr_in      (rd_addr),
    .mbist_en_in     (mbist_on),
    .mbist_sel_in    (rx_sel[3]),
    .mbist_a_men_in  (rx_a_men),
    .mbist_a_wen_in  (rx_a_wen),
    .mbist_a_ren_in  (rx_a_ren),
    .mbist_a_addr_in (rx_a_addr),
    .mbist_b_men_in  (rx_b_men),
    .mbist_b_ren_in  (rx_b_ren),
    .mbist_b_addr_in (rx_b_addr),
    .mbist_din_in    (rx_din),
    .rx_rst_n        (pin_rst_n[3]),
    .sch_win         (pin_sch_win[3]),
    .sch_prof        (pin_sch_prof[3]),
    .sch_first       (pin_sch_first[3]),
    .sch_clr         (pin_sch_clr[3]),
    .tmpl_we         (pin_tmpl_we[3]),
    .tmpl_idx        (pin_tmpl_idx[3]),
    .tmpl_tap        (pin_tmpl_tap[3]),
    .dly_delay       (pin_dly_delay[3]),
    .dly_valid       (pin_dly_valid[3]),
    .rd_en           (pin_rd_en[3]),
    .rd_addr         (pin_rd_addr[3]),
    .mbist_en        (pin_mbist_en[3]),
    .mbist_sel       (pin_mbist_sel[3]),
    .mbist_a_men     (pin_mbist_a_men[3]),
    .mbist_a_wen     (pin_mbist_a_wen[3]),
    .mbist_a_ren     (pin_mbist_a_ren[3]),
    .mbist_a_addr    (pin_mbist_a_addr[3]),
    .mbist_b_men     (pin_mbist_b_men[3]),
    .mbist_b_ren     (pin_mbist_b_ren[3]),
    .mbist_b_addr    (pin_mbist_b_addr[3]),
    .mbist_din       (pin_mbist_din[3]),
    .est_delay       (pin_est_delay[3]),
    .est_valid       (pin_est_valid[3]),
    .est_flag        (pin_est_flag[3]),
    .gap             (pin_gap[3]),
    .ret_data        (pin_ret_data[3]),
    .ret_valid       (pin_ret_valid[3]),
    .est_delay_q     (est_delay[3]),
    .est_valid_q     (est_valid[3]),
    .est_flag_q      (est_flag[3]),
    .gap_q           (rx_gap[3]),
    .chain_data      (64'd0),
    .chain_valid     (1'b0),
    .chain_data_out  (east_data_3),
    .chain_valid_out (east_valid_3)
  );

  // Receiver partitions
  prd_rx u_rx0 (
    .clk          (clk),
    .rst_n        (pin_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .rx_i         (rx0_i),
    .rx_q         (rx0_q),
    .rx_valid     (rx0_valid),
    .sch_win      (pin_sch_win[0]),
    .sch_prof     (pin_sch_prof[0]),
    .sch_first    (pin_sch_first[0]),
    .sch_clr      (pin_sch_clr[0]),
    .tmpl_we      (pin_tmpl_we[0]),
    .tmpl_idx     (pin_tmpl_idx[0]),
    .tmpl_tap     (pin_tmpl_tap[0]),
    .dly_delay    (pin_dly_delay[0]),
    .dly_valid    (pin_dly_valid[0]),
    .rd_en        (pin_rd_en[0]),
    .rd_addr      (pin_rd_addr[0]),
    .mbist_en     (pin_mbist_en[0]),
    .mbist_sel    (pin_mbist_sel[0]),
    .mbist_a_men  (pin_mbist_a_men[0]),
    .mbist_a_wen  (pin_mbist_a_wen[0]),
    .mbist_a_ren  (pin_mbist_a_ren[0]),
    .mbist_a_addr (pin_mbist_a_addr[0]),
    .mbist_b_men  (pin_mbist_b_men[0]),
    .mbist_b_ren  (pin_mbist_b_ren[0]),
    .mbist_b_addr (pin_mbist_b_addr[0]),
    .mbist_din    (pin_mbist_din[0]),
    .est_delay    (pin_est_delay[0]),
    .est_valid    (pin_est_valid[0]),
    .est_flag     (pin_est_flag[0]),
    .env_data     (env_data),
    .env_valid    (env_valid),
    .gap          (pin_gap[0]),
    .ret_data     (pin_ret_data[0]),
    .ret_valid    (pin_ret_valid[0]),
    .scan_out     (scan_link_1)
  );

  // Only receiver 0 feeds the template capture
  /* verilator lint_off PINCONNECTEMPTY */
  prd_rx u_rx1 (
    .clk          (clk),
    .rst_n        (pin_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_link_1),
    .rx_i         (rx1_i),
    .rx_q         (rx1_q),
    .rx_valid     (rx1_valid),
    .sch_win      (pin_sch_win[1]),
    .sch_prof     (pin_sch_prof[1]),
    .sch_first    (pin_sch_first[1]),
    .sch_clr      (pin_sch_clr[1]),
    .tmpl_we      (pin_tmpl_we[1]),
    .tmpl_idx     (pin_tmpl_idx[1]),
    .tmpl_tap     (pin_tmpl_tap[1]),
    .dly_delay    (pin_dly_delay[1]),
    .dly_valid    (pin_dly_valid[1]),
    .rd_en        (pin_rd_en[1]),
    .rd_addr      (pin_rd_addr[1]),
    .mbist_en     (pin_mbist_en[1]),
    .mbist_sel    (pin_mbist_sel[1]),
    .mbist_a_men  (pin_mbist_a_men[1]),
    .mbist_a_wen  (pin_mbist_a_wen[1]),
    .mbist_a_ren  (pin_mbist_a_ren[1]),
    .mbist_a_addr (pin_mbist_a_addr[1]),
    .mbist_b_men  (pin_mbist_b_men[1]),
    .mbist_b_ren  (pin_mbist_b_ren[1]),
    .mbist_b_addr (pin_mbist_b_addr[1]),
    .mbist_din    (pin_mbist_din[1]),
    .est_delay    (pin_est_delay[1]),
    .est_valid    (pin_est_valid[1]),
    .est_flag     (pin_est_flag[1]),
    .env_data     (),
    .env_valid    (),
    .gap          (pin_gap[1]),
    .ret_data     (pin_ret_data[1]),
    .ret_valid    (pin_ret_valid[1]),
    .scan_out     (scan_link_2)
  );

  prd_rx u_rx2 (
    .clk          (clk),
    .rst_n        (pin_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_link_2),
    .rx_i         (rx2_i),
    .rx_q         (rx2_q),
    .rx_valid     (rx2_valid),
    .sch_win      (pin_sch_win[2]),
    .sch_prof     (pin_sch_prof[2]),
    .sch_first    (pin_sch_first[2]),
    .sch_clr      (pin_sch_clr[2]),
    .tmpl_we      (pin_tmpl_we[2]),
    .tmpl_idx     (pin_tmpl_idx[2]),
    .tmpl_tap     (pin_tmpl_tap[2]),
    .dly_delay    (pin_dly_delay[2]),
    .dly_valid    (pin_dly_valid[2]),
    .rd_en        (pin_rd_en[2]),
    .rd_addr      (pin_rd_addr[2]),
    .mbist_en     (pin_mbist_en[2]),
    .mbist_sel    (pin_mbist_sel[2]),
    .mbist_a_men  (pin_mbist_a_men[2]),
    .mbist_a_wen  (pin_mbist_a_wen[2]),
    .mbist_a_ren  (pin_mbist_a_ren[2]),
    .mbist_a_addr (pin_mbist_a_addr[2]),
    .mbist_b_men  (pin_mbist_b_men[2]),
    .mbist_b_ren  (pin_mbist_b_ren[2]),
    .mbist_b_addr (pin_mbist_b_addr[2]),
    .mbist_din    (pin_mbist_din[2]),
    .est_delay    (pin_est_delay[2]),
    .est_valid    (pin_est_valid[2]),
    .est_flag     (pin_est_flag[2]),
    .env_data     (),
    .env_valid    (),
    .gap          (pin_gap[2]),
    .ret_data     (pin_ret_data[2]),
    .ret_valid    (pin_ret_valid[2]),
    .scan_out     (scan_link_3)
  );

  prd_rx u_rx3 (
    .clk          (clk),
    .rst_n        (pin_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_link_3),
    .rx_i         (rx3_i),
    .rx_q         (rx3_q),
    .rx_valid     (rx3_valid),
    .sch_win      (pin_sch_win[3]),
    .sch_prof     (pin_sch_prof[3]),
    .sch_first    (pin_sch_first[3]),
    .sch_clr      (pin_sch_clr[3]),
    .tmpl_we      (pin_tmpl_we[3]),
    .tmpl_idx     (pin_tmpl_idx[3]),
    .tmpl_tap     (pin_tmpl_tap[3]),
    .dly_delay    (pin_dly_delay[3]),
    .dly_valid    (pin_dly_valid[3]),
    .rd_en        (pin_rd_en[3]),
    .rd_addr      (pin_rd_addr[3]),
    .mbist_en     (pin_mbist_en[3]),
    .mbist_sel    (pin_mbist_sel[3]),
    .mbist_a_men  (pin_mbist_a_men[3]),
    .mbist_a_wen  (pin_mbist_a_wen[3]),
    .mbist_a_ren  (pin_mbist_a_ren[3]),
    .mbist_a_addr (pin_mbist_a_addr[3]),
    .mbist_b_men  (pin_mbist_b_men[3]),
    .mbist_b_ren  (pin_mbist_b_ren[3]),
    .mbist_b_addr (pin_mbist_b_addr[3]),
    .mbist_din    (pin_mbist_din[3]),
    .est_delay    (pin_est_delay[3]),
    .est_valid    (pin_est_valid[3]),
    .est_flag     (pin_est_flag[3]),
    .env_data     (),
    .env_valid    (),
    .gap          (pin_gap[3]),
    .ret_data     (pin_ret_data[3]),
    .ret_valid    (pin_ret_valid[3]),
    .scan_out     (scan_out[3:0])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out[5:4] = 2'b00;

endmodule
