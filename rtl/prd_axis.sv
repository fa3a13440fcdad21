// Bin readout on AXI4-Stream

module prd_axis #(
  // beats in flight from a read decision to the output register
  parameter int DEPTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ro_start,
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
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [4:0]          fifo_count;
  logic                push;
  logic                pop;
  logic                out_free;
  logic                taken;
  logic                close_needed;
  logic                close_load;
  logic                finished;

  assign issuing = active && !closing && (issued != 12'(BEATS));
  assign issue = issuing && (credits != 5'(DEPTH));
  assign out_free = !m_axis_tvalid || m_axis_tready;
  assign taken = m_axis_tvalid && m_axis_tready;
  assign push = active && !closing && ret_valid;
  assign pop = active && !closing && out_free && (fifo_count != 5'd0);

  // A closing beat ends an open packet, or stands alone before the first beat
  assign close_needed = (loaded == 12'd0) || (loaded[8:0] != 9'd0);
  assign close_load = closing && out_free && close_needed && !(m_axis_tvalid && m_axis_tlast);
  assign finished = (taken && m_axis_tlast && (closing || (loaded == 12'(BEATS))))
                 || (closing && !m_axis_tvalid && !close_needed);

  // Follow the readout from start to the last beat taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      closing <= 1'b0;
      ro_done <= 1'b0;
      ro_abort <= 1'b0;
    end else begin
      ro_done <= 1'b0;
      if (clear) begin
        ro_abort <= 1'b0;
      end
      if (ro_start) begin
        active <= 1'b1;
        closing <= 1'b0;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      rd_addr <= '0;
      issued <= '0;
      credits <= '0;
    end else begin
      rd_en <= '0;
      if (ro_start) begin
        issued <= '0;
        credits <= '0;
      end else begin
        if (issue) begin
          rd_en[issued[10:9]] <= 1'b1;
          rd_addr <= issued[8:0];
          issued <= issued + 12'd1;
        end
        credits <= credits + 5'(issue) - 5'(pop);
      end
    end
  end

  // Buffer the returning bins
  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_ptr] <= ret_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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

  // Offer one beat and hold it until taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
      loaded <= '0;
    end else begin
      if (ro_start) begin
        loaded <= '0;
      end
      if (pop) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= fifo[read_ptr];
        m_axis_tlast <= (loaded[8:0] == 9'd511);
        m_axis_tuser <= loaded[10:9];
        loaded <= loaded + 12'd1;
      end else if (close_load) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= '0;
        m_axis_tlast <= 1'b1;
        m_axis_tuser <= loaded[10:9];
      end else if (taken) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

endmodule
