// Delay log

module prd_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // one entry per repetition
  input  logic        write,
  input  logic [63:0] write_data,
  output logic [7:0]  write_ptr,
  output logic        wrapped,

  // register reads
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [63:0] entry,

  // memory test, aligned for the fixed read latency
  input  logic        bist_en_early,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,

  // return bus of the east half
  input  logic [63:0] chain_data,
  output logic [63:0] chain_data_out,
  output logic        bist_return
);

  logic        read_pending;
  logic [7:0]  read_addr_q;
  logic        blocked;
  logic        write_go;
  logic        read_go;
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [7:0]  ram_addr;
  logic [63:0] ram_din;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic [31:0] bist_din_q;
  logic [63:0] ram_dout;
  logic        read_done;
  logic        read_done_func;
  logic        dout_clk;
  logic [63:0] dout_q;
  logic        entry_load;
  logic        entry_clk;
  logic        input_clk;

  // Keep functional accesses off the macro in the cycle before and after
  // its BIST enable changes.
  assign blocked = bist_en_early || bist_en || bist_en_q;

  // Give a log write priority over a register read
  assign write_go = write && !blocked;
  assign read_go = read_pending && !write && !blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_addr_q <= '0;
    end else begin
      if (read) begin
        read_pending <= 1'b1;
        read_addr_q <= read_addr;
      end else if (read_go || blocked) begin
        read_pending <= 1'b0;
      end
    end
  end

  // Advance the write pointer, cleared when a run is armed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      wrapped <= 1'b0;
    end else if (clear) begin
      write_ptr <= '0;
      wrapped <= 1'b0;
    end else if (write_go) begin
      write_ptr <= write_ptr + 8'd1;
      if (write_ptr == 8'hFF) begin
        wrapped <= 1'b1;
      end
    end
  end

  // Register the macro inputs next to the macro. A memory test access
  // passes only while the enable is high in its own cycle and in the cycles
  // on either side, so that an access issued too close to a change of
  // mbist_en or to the end of a reset never meets a BIST_EN change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      ram_men <= write_go || read_go;
      ram_wen <= write_go;
      ram_ren <= read_go;
      bist_men_q <= bist_men && bist_en_early && bist_en && bist_en_q;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
    end
  end

  // Follow the BIST enable without a reset. A reset drops the access at
  // once and clears bist_en, and BIST_EN falls at the next edge, so the
  // macro sees no access in the cycle before or after the change.
  always_ff @(posedge clk) begin
    bist_en_q <= bist_en;
  end

  // Clock the address and data registers only for an access
  // The macro reads them only beside its functional or BIST enable, and
  // those load from the same terms in the same cycle.
  prd_icg u_input_icg (
    .clk     (clk),
    .en      (write_go || read_go || bist_en),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    ram_addr <= write_go ? write_ptr : read_addr_q;
    ram_din <= write_data;
    bist_addr_q <= bist_addr;
    bist_din_q <= bist_din;
  end

  prd_ram_1p #(.WORDS(256), .BITS(64)) u_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (ram_men),
    .wen       (ram_wen),
    .ren       (ram_ren),
    .addr      (ram_addr),
    .din       (ram_din),
    .dout      (ram_dout),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  ({bist_din_q, bist_din_q})
  );

  // Register the read data once, for the function and the memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_done_func <= 1'b0;
      entry_load <= 1'b0;
      bist_return <= 1'b0;
    end else begin
      read_done <= bist_en_q ? (bist_men_q && bist_ren_q) : (ram_men && ram_ren);
      read_done_func <= !bist_en_q && ram_men && ram_ren;
      entry_load <= read_done_func;
      bist_return <= read_done && !read_done_func;
    end
  end

  prd_icg u_dout_icg (
    .clk     (clk),
    .en      (read_done),
    .test_en (scan_en),
    .gclk    (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout_q <= ram_dout;
  end

  // Capture a whole entry for the two register reads
  // The gate opens during reset, as for the register file.
  prd_icg u_entry_icg (
    .clk     (clk),
    .en      (entry_load || !rst_n),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= dout_q;
    end
  end

  // Merge the memory test read-back into the return bus
  assign chain_data_out = chain_data | (bist_return ? dout_q : 64'd0);

endmodule
