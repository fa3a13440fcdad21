// Bin readout on AXI4-Stream

module prd_axis #(
  // beats in flight from a read decision to the output register
  parameter int DEPTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ro_start,
  input  logic [3:0]       run_mask,
  input  logic             mbist_en,
  input  logic             clear,
  output logic             ro_done,
  output logic             ro_abort,

  // bin reads, one partition at a time
  output logic [3:0]       rd_en,
  output logic [8:0]       rd_addr,

  // shared return bus
  input  logic [63:0]      ret_data,
  input  logic             ret_valid,

  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast,
  output logic [1:0]       m_axis_tuser
);

  localparam int BEATS = 2048;
  localparam int PTR_BITS = $clog2(DEPTH);

  logic                active;
  logic                closing;
  logic                issuing;
  logic [11:0]         issued;
  logic [11:0]         loaded;
  logic [4:0]          credits;
  logic                issue;
  logic [63:0]         fifo [DEPTH];
  logic [63:0]         fifo_out;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [4:0]          fifo_count;
  logic                push;
  logic                pop;
  logic                out_free;
  logic                taken;
  logic                skid_valid;
  logic [63:0]         skid_data;
  logic                skid_last;
  logic [1:0]          skid_user;
  logic                offered_any;
  logic                offered_last;
  logic [1:0]          offered_user;
  logic                close_needed;
  logic                close_load;
  logic                finished;
  logic [1:0]          first_receiver;
  logic [2:0]          next_receiver [4];
  logic                stream_clk;
  logic                skid_clk;
  logic                mbist_last;
  logic                start_stopped;
  logic                start_closed;

  assign issuing = active && !closing && (issued != 12'(BEATS));
  assign issue = issuing && (credits != 5'(DEPTH));
  assign out_free = !m_axis_tvalid || m_axis_tready;
  assign taken = m_axis_tvalid && m_axis_tready;
  assign push = active && !closing && ret_valid;

  // Pop into the output or the skid register, so m_axis_tready only selects
  // what the output register loads and never reaches the buffer's counters.
  assign pop = active && !closing && !skid_valid && (fifo_count != 5'd0);

  // A closing beat ends an open packet, or stands alone before the first beat
  assign close_needed = !offered_any || !offered_last;
  assign close_load = closing && out_free && close_needed && !(m_axis_tvalid && m_axis_tlast);
  assign finished = (taken && m_axis_tlast && (closing || (loaded == 12'(BEATS))))
                 || (closing && !m_axis_tvalid && !close_needed);

  // Close a readout that starts while mbist_en or its copy of the cycle
  // before is high, before it issues a read, because the partitions hold off
  // reads next to the change and would return no word. Where the rise is the
  // older one, load the closing beat at once, so that it comes three cycles
  // after the rise at the pin, as in a running readout.
  assign start_stopped = ro_start && (mbist_en || mbist_last);
  assign start_closed = ro_start && mbist_last;

  // Find the lowest selected receiver
  always_comb begin
    first_receiver = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (run_mask[n]) begin
        first_receiver = 2'(n);
      end
    end
  end

  // Find the next selected receiver above each one, or 4 at the end
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      next_receiver[r] = 3'd4;
      for (int n = 3; n > r; n--) begin
        if (run_mask[n]) begin
          next_receiver[r] = 3'(n);
        end
      end
    end
  end

  // Clock the counters and the output register only during a readout
  // Nothing behind this gate changes outside a readout, and the last beat
  // taken clears m_axis_tvalid while active is still high. The gate also
  // opens in reset, since a reset that is low from power-up has no edge to
  // clear these registers by in simulation.
  prd_icg u_stream_gate (
    .clk     (clk),
    .en      (active || ro_start || !rst_n),
    .test_en (scan_en),
    .gclk    (stream_clk)
  );

  // Follow the readout from start to the last beat taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_last <= 1'b0;
      active <= 1'b0;
      closing <= 1'b0;
      ro_done <= 1'b0;
      ro_abort <= 1'b0;
    end else begin
      mbist_last <= mbist_en;
      ro_done <= 1'b0;
      if (clear) begin
        ro_abort <= 1'b0;
      end
      if (ro_start) begin
        active <= 1'b1;
        closing <= start_stopped;
        if (start_stopped) begin
          ro_abort <= 1'b1;
        end
      end else if (active && mbist_en && !closing) begin
        // Close the packet on offer when memory test takes the macros
        closing <= 1'b1;
        ro_abort <= 1'b1;
      end else if (finished) begin
        active <= 1'b0;
        closing <= 1'b0;
        ro_done <= 1'b1;
      end
    end
  end

  // Issue bin reads while the buffer has room for their data
  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      rd_addr <= '0;
      issued <= '0;
      credits <= '0;
    end else begin
      rd_en <= '0;
      if (ro_start) begin
        issued <= {1'b0, first_receiver, 9'd0};
        credits <= '0;
      end else begin
        if (issue) begin
          rd_en[issued[10:9]] <= 1'b1;
          rd_addr <= issued[8:0];
          issued[8:0] <= issued[8:0] + 9'd1;
          // Step from bin 511 straight to the next selected receiver, which
          // spends no cycle on a masked one. A receiver of 4 ends the reads.
          if (issued[8:0] == 9'd511) begin
            issued[11:9] <= next_receiver[issued[10:9]];
          end
        end
        credits <= credits + 5'(issue) - 5'(pop);
      end
    end
  end

  // Buffer the returning bins, each entry on its own gate
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;

    prd_icg u_entry_gate (
      .clk     (clk),
      .en      (push && (write_ptr == PTR_BITS'(k))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= ret_data;
    end

    assign fifo[k] = entry_data;
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fifo_count <= '0;
    end else if (ro_start || closing) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      fifo_count <= fifo_count + 5'(push) - 5'(pop);
    end
  end

  // Select the oldest entry, whose pointer never passes DEPTH - 1
  always_comb begin
    fifo_out = fifo[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (read_ptr == PTR_BITS'(k)) begin
        fifo_out = fifo[k];
      end
    end
  end

  // Number each popped beat, which gives its receiver and tlast
  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
    end else if (ro_start) begin
      loaded <= {1'b0, first_receiver, 9'd0};
    end else if (pop) begin
      loaded[8:0] <= loaded[8:0] + 9'd1;
      if (loaded[8:0] == 9'd511) begin
        loaded[11:9] <= next_receiver[loaded[10:9]];
      end
    end
  end

  // Hold a popped beat while the output register is taken
  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (closing || ro_start) begin
      skid_valid <= 1'b0;
    end else if (pop && !out_free) begin
      skid_valid <= 1'b1;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end
  end

  prd_icg u_skid_gate (
    .clk     (clk),
    .en      (pop),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (pop) begin
      skid_data <= fifo_out;
      skid_last <= (loaded[8:0] == 9'd511);
      skid_user <= loaded[10:9];
    end
  end

  // Offer one beat and hold it until taken
  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (out_free) begin
      if (skid_valid && !closing) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= skid_data;
        m_axis_tlast <= skid_last;
        m_axis_tuser <= skid_user;
      end else if (pop) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= fifo_out;
        m_axis_tlast <= (loaded[8:0] == 9'd511);
        m_axis_tuser <= loaded[10:9];
      end else if (close_load) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= '0;
        m_axis_tlast <= 1'b1;
        m_axis_tuser <= offered_user;
      end else if (start_closed) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= '0;
        m_axis_tlast <= 1'b1;
        m_axis_tuser <= first_receiver;
      end else begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  // Remember the last beat offered, for the closing beat
  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      offered_any <= 1'b0;
      offered_last <= 1'b0;
      offered_user <= '0;
    end else if (ro_start) begin
      offered_any <= 1'b0;
      offered_last <= 1'b0;
      offered_user <= first_receiver;
    end else if (out_free && !closing && (skid_valid || pop)) begin
      offered_any <= 1'b1;
      offered_last <= skid_valid ? skid_last : (loaded[8:0] == 9'd511);
      offered_user <= skid_valid ? skid_user : loaded[10:9];
    end
  end

endmodule
