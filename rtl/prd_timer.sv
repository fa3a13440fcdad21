// Repetition timer and run state

module prd_timer #(
  // cycles from this timer's sch_prof register to its ro_start register
  parameter int PROFILE_CYCLES = 800
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        trig,
  input  logic        trig_pol,
  input  logic        mbist_en,

  // commands and settings
  input  logic        arm,
  input  logic        capture,
  input  logic [7:0]  win_start,
  input  logic [7:0]  win_len,
  input  logic [13:0] reps,
  input  logic [31:0] thresh,
  input  logic [3:0]  ro_mask,

  // template capture and readout
  input  logic        cap_done,
  input  logic        ro_done,
  output logic        cap_take,
  output logic        ro_start,

  // schedule toward the partitions
  output logic        sch_win,
  output logic        sch_prof,
  output logic        sch_first,
  output logic        sch_clr,
  output logic [31:0] run_thresh,
  output logic [3:0]  run_mask,

  // status
  output logic [1:0]  run_state,
  output logic [14:0] rep_count,
  output logic [15:0] trig_ignored
);

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_CAPTURE = 2'd1;
  localparam logic [1:0] STATE_ARMED   = 2'd2;
  localparam logic [1:0] STATE_READOUT = 2'd3;

  // Triggers closer than this are ignored, so the resampler can take 515
  // reads for each 512-bin profile.
  localparam int MIN_SPACING = 515;

  // A trigger at cycle T is taken only when T is at least r + 512, where r
  // is the first cycle with rst_n high at the pin, or the first cycle with
  // mbist_en low after it falls. This counter starts 2 cycles after r.
  localparam int FILL_CYCLES = 511;

  localparam logic [7:0] WIN_LEN_MIN = 8'd32;
  localparam logic [7:0] WIN_LEN_MAX = 8'd224;
  localparam logic [3:0] RUN_MASK_RESET = 4'hF;

  logic [9:0]  done_cycles;
  logic        trig_now;
  logic        trig_last;
  logic        trig_event;
  logic        trig_take;
  logic        open_for_trigger;
  logic        mbist_stop;
  logic [9:0]  since_take;
  logic [9:0]  fill;
  logic        cap_waiting;
  logic [13:0] started_left;
  logic        started_all;
  logic [13:0] done_left;
  logic        first_next;
  logic [7:0]  run_ws;
  logic [7:0]  run_wl;
  logic        prof_pending;
  logic        prof_first;
  logic [7:0]  start_left;
  logic        prof_fire;
  logic [7:0]  win_left;
  logic [1:0]  slot_busy;
  logic [9:0]  slot_left [2];
  logic        slot_next;
  logic        rep_done;
  logic        arm_take;
  logic        settings_clk;

  assign done_cycles = 10'(PROFILE_CYCLES - 1);

  // Register the trigger at the pin
  // A level held through reset gives no event, because the last value
  // resets to one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_now <= 1'b1;
      trig_last <= 1'b1;
      mbist_stop <= 1'b0;
    end else begin
      trig_now <= trig;
      trig_last <= trig_now;
      mbist_stop <= mbist_en;
    end
  end

  // Compare both samples under the same polarity, so that a change of the
  // polarity alone never makes an event.
  assign trig_event = (trig_now ^ trig_pol) && !(trig_last ^ trig_pol);

  // Decide whether this trigger starts a repetition or a capture
  // Memory test must be off in the trigger's own cycle (mbist_en, registered
  // once like trig_now) and in the cycle before (mbist_stop), whose fall the
  // fill count has not seen yet.
  assign open_for_trigger = ((run_state == STATE_ARMED) && !started_all)
                         || ((run_state == STATE_CAPTURE) && cap_waiting);

  assign trig_take = trig_event
                  && open_for_trigger
                  && (since_take == 10'(MIN_SPACING))
                  && (fill == 10'(FILL_CYCLES))
                  && !mbist_en
                  && !mbist_stop;

  // Count cycles since the last taken trigger and since the buffers refilled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_take <= 10'(MIN_SPACING);
      fill <= '0;
    end else begin
      if (trig_take) begin
        since_take <= 10'd1;
      end else if (since_take != 10'(MIN_SPACING)) begin
        since_take <= since_take + 10'd1;
      end
      if (mbist_stop) begin
        fill <= '0;
      end else if (fill != 10'(FILL_CYCLES)) begin
        fill <= fill + 10'd1;
      end
    end
  end

  // Start the window countdown of a taken trigger
  assign prof_fire = prof_pending && (start_left == 8'd0);

  // Find the repetition whose profile has been averaged
  assign rep_done = (slot_busy[0] && (slot_left[0] == 10'd0))
                 || (slot_busy[1] && (slot_left[1] == 10'd0));

  // Step the run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= STATE_IDLE;
      cap_waiting <= 1'b0;
      cap_take <= 1'b0;
      ro_start <= 1'b0;
      sch_clr <= 1'b0;
      started_left <= '0;
      started_all <= 1'b0;
      done_left <= '0;
      first_next <= 1'b0;
      rep_count <= '0;
      trig_ignored <= '0;
    end else begin
      cap_take <= 1'b0;
      ro_start <= 1'b0;
      sch_clr <= 1'b0;

      // Count ignored trigger events, saturating
      if (trig_event && !trig_take && (trig_ignored != 16'hFFFF)) begin
        trig_ignored <= trig_ignored + 16'd1;
      end

      case (run_state)
        STATE_IDLE: begin
          // Commands, like triggers, need memory test off in their own cycle
          // too, which mbist_en shows one cycle before mbist_stop
          if (arm && !mbist_en && !mbist_stop) begin
            run_state <= STATE_ARMED;
            sch_clr <= 1'b1;
            started_left <= reps;
            started_all <= 1'b0;
            done_left <= reps;
            first_next <= 1'b1;
            rep_count <= '0;
            trig_ignored <= {15'd0, trig_event};
          end else if (capture && !mbist_en && !mbist_stop) begin
            run_state <= STATE_CAPTURE;
            cap_waiting <= 1'b1;
          end
        end
        STATE_CAPTURE: begin
          if (mbist_stop) begin
            run_state <= STATE_IDLE;
            cap_waiting <= 1'b0;
          end else if (trig_take) begin
            cap_waiting <= 1'b0;
            cap_take <= 1'b1;
          end else if (cap_done) begin
            run_state <= STATE_IDLE;
          end
        end
        STATE_ARMED: begin
          if (mbist_stop) begin
            run_state <= STATE_IDLE;
          end else begin
            if (trig_take) begin
              first_next <= 1'b0;
              if (started_left == 14'd0) begin
                started_all <= 1'b1;
              end else begin
                started_left <= started_left - 14'd1;
              end
            end
            if (rep_done) begin
              rep_count <= rep_count + 15'd1;
              if (done_left == 14'd0) begin
                // Skip the readout when the mask selects no receiver
                if (run_mask == 4'd0) begin
                  run_state <= STATE_IDLE;
                end else begin
                  run_state <= STATE_READOUT;
                  ro_start <= 1'b1;
                end
              end else begin
                done_left <= done_left - 14'd1;
              end
            end
          end
        end
        default: begin
          if (ro_done) begin
            run_state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Copy the settings into the run when it is armed, on their own gate that
  // also opens in reset
  assign arm_take = (run_state == STATE_IDLE) && arm && !mbist_en && !mbist_stop;

  prd_icg u_settings_gate (
    .clk     (clk),
    .en      (arm || !rst_n),
    .test_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_ws <= '0;
      run_wl <= WIN_LEN_MAX;
      run_thresh <= '0;
      run_mask <= RUN_MASK_RESET;
    end else if (arm_take) begin
      run_ws <= win_start;
      run_thresh <= thresh;
      run_mask <= ro_mask;
      if (win_len < WIN_LEN_MIN) begin
        run_wl <= WIN_LEN_MIN;
      end else if (win_len > WIN_LEN_MAX) begin
        run_wl <= WIN_LEN_MAX;
      end else begin
        run_wl <= win_len;
      end
    end
  end

  // Generate the window and profile strobes of each repetition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_pending <= 1'b0;
      prof_first <= 1'b0;
      start_left <= '0;
      win_left <= '0;
      sch_win <= 1'b0;
      sch_prof <= 1'b0;
      sch_first <= 1'b0;
    end else begin
      sch_prof <= prof_fire;
      sch_first <= prof_fire && prof_first;
      if (mbist_stop) begin
        prof_pending <= 1'b0;
        sch_win <= 1'b0;
      end else begin
        if (trig_take && (run_state == STATE_ARMED)) begin
          prof_pending <= 1'b1;
          prof_first <= first_next;
          start_left <= run_ws;
        end else if (prof_fire) begin
          prof_pending <= 1'b0;
        end else if (prof_pending) begin
          start_left <= start_left - 8'd1;
        end
        if (prof_fire) begin
          sch_win <= 1'b1;
          win_left <= run_wl - 8'd1;
        end else if (sch_win) begin
          if (win_left == 8'd0) begin
            sch_win <= 1'b0;
          end else begin
            win_left <= win_left - 8'd1;
          end
        end
      end
    end
  end

  // Time each profile to its last bin update, two in flight at most
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_left[0] <= '0;
      slot_left[1] <= '0;
      slot_next <= 1'b0;
    end else if (mbist_stop) begin
      slot_busy <= '0;
      slot_next <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_busy[s]) begin
          if (slot_left[s] == 10'd0) begin
            slot_busy[s] <= 1'b0;
          end else begin
            slot_left[s] <= slot_left[s] - 10'd1;
          end
        end
      end
      if (prof_fire) begin
        slot_busy[slot_next] <= 1'b1;
        slot_left[slot_next] <= done_cycles;
        slot_next <= !slot_next;
      end
    end
  end

endmodule
