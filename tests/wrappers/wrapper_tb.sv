// Testbench of the memory wrappers' checks

`timescale 1ns / 1ps

module wrapper_tb;

  localparam real PERIOD_NS = 8.0;
  localparam int RELEASE_CYCLE = 32;
  localparam int BANK_FAULT_CYCLE = 36;
  localparam int TEST_CYCLE = 40;

  // A two-state simulator sees rst_n low at the edge before the first drive, so the case
  // that never starts the checks holds rst_n low for at most six driven cycles at a time
  localparam int SHORT_RESET_CYCLES = 6;

  // The start cases hold rst_n low for eight cycles from cycle 2, so the checks start at the edge
  // that samples cycle 10
  localparam int START_RESET_CYCLE = 2;
  localparam int START_RESET_CYCLES = 8;
  localparam int FIRST_CHECK_CYCLE = START_RESET_CYCLE + START_RESET_CYCLES;

  logic clk = 1'b0;
  logic rst_n;
  logic write;
  logic read;
  logic test_write;
  logic test_read;
  logic bist_en;
  logic [8:0] write_addr;
  logic [8:0] read_addr;
  logic [31:0] data;
  logic fault_2p = 1'b0;
  logic fault_banked = 1'b0;
  logic fault_1p = 1'b0;
  logic same_bank = 1'b0;
  int cycle = 0;
  int low_cycles = 0;
  string name;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Wrappers under test
`ifdef WRAPPERS_IHP
  prd_ram_2p u_ram_2p (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_men       (write | fault_2p),
    .a_wen       (write),
    .a_addr      (write_addr),
    .a_din       (data),
    .a_dout      (),
    .b_men       (read),
    .b_ren       (read),
    .b_addr      (read_addr),
    .b_dout      (),
    .bist_en     (bist_en),
    .bist_a_men  ({2{test_write}}),
    .bist_a_wen  (test_write),
    .bist_a_ren  (1'b0),
    .bist_a_addr (write_addr),
    .bist_a_din  (data[15:0]),
    .bist_b_men  ({2{test_read}}),
    .bist_b_ren  (test_read),
    .bist_b_addr (read_addr)
  );

  prd_ram_1p u_ram_1p (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (write | read | fault_1p),
    .wen       (write),
    .ren       (read & ~write),
    .addr      (write ? write_addr[7:0] : read_addr[7:0]),
    .din       ({2{data}}),
    .dout      (),
    .bist_en   (bist_en),
    .bist_men  (test_write | test_read),
    .bist_wen  (test_write),
    .bist_ren  (test_read),
    .bist_addr (write_addr[7:0]),
    .bist_din  ({2{data}})
  );
`endif

  prd_ram_banked u_ram_banked (
    .clk       (clk),
    .rst_n     (rst_n),
    .w_men     (write | fault_banked),
    .w_addr    (write_addr),
    .w_din     (data),
    .r_men     (read),
    .r_addr    (same_bank ? write_addr : read_addr),
    .r_dout    (),
    .bist_en   (bist_en),
    .bist_men  ({1'b0, test_write | test_read}),
    .bist_wen  (test_write),
    .bist_ren  (test_read),
    .bist_addr (write_addr[7:0]),
    .bist_din  (data)
  );

  // Time of the falling edge that drives a cycle's pins
  function automatic real cycle_ns(int number);
    return PERIOD_NS * (number + 1);
  endfunction

  // Pick 0, 1 or x
  function automatic logic any_bit();
    case ($urandom_range(2))
      0: return 1'b0;
      1: return 1'b1;
      default: return 1'bx;
    endcase
  endfunction

  // Drive one cycle's pins at the falling edge, with the case's fault
  task automatic drive(logic reset_in, logic write_in, logic read_in, logic test_write_in,
                       logic test_read_in, logic bist_in);
    @(negedge clk);
    rst_n = reset_in;
    if (name == "unstarted" && low_cycles == SHORT_RESET_CYCLES)
      rst_n = 1'b1;
    low_cycles = rst_n === 1'b0 ? low_cycles + 1 : 0;
    write = write_in;
    read = read_in;
    test_write = test_write_in;
    test_read = test_read_in;
    bist_en = bist_in;
    write_addr = {cycle[7:0], 1'b0};
    read_addr = {cycle[7:0] + 8'd1, 1'b1};
    data = $urandom;
    fault_2p = name == "bist_2p" && cycle == TEST_CYCLE;
    fault_banked = name == "bist_banked" && cycle == TEST_CYCLE;
    fault_1p = name == "bist_1p" && cycle == TEST_CYCLE;
    same_bank = name == "bank" && cycle == BANK_FAULT_CYCLE
      || name == "eighth_edge" && cycle == FIRST_CHECK_CYCLE - 1
      || name == "first_edge" && cycle == FIRST_CHECK_CYCLE;
    if (fault_2p || fault_banked || fault_1p)
      $display("wrapper_tb: port enabled beside the BIST_EN rise in cycle %0d, %0.1f ns", cycle,
               cycle_ns(cycle));
    if (same_bank)
      $display("wrapper_tb: write and read of one bank in cycle %0d, %0.1f ns", cycle, cycle_ns(cycle));
    cycle++;
  endtask

  // Write and read different banks in every cycle
  task automatic traffic(int cycles);
    repeat (cycles) drive(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
  endtask

  // Hold every port idle
  task automatic idle(int cycles, logic reset_in, logic bist_in);
    repeat (cycles) drive(reset_in, 1'b0, 1'b0, 1'b0, 1'b0, bist_in);
  endtask

  // Alternate test writes and reads, one access a cycle
  task automatic memory_test(int cycles);
    for (int index = 0; index < cycles; index++)
      drive(1'b1, 1'b0, 1'b0, index % 2 == 0, index % 2 == 1, 1'b1);
  endtask

  // Break one rule in this cycle, then idle: BIST_EN rises beside enabled ports on IHP, and the
  // write and the read take one bank on sky130
  task automatic start_fault(logic reset_in);
    $display("wrapper_tb: rule broken in cycle %0d, %0.1f ns, with rst_n %b", cycle, cycle_ns(cycle), reset_in);
`ifdef WRAPPERS_IHP
    drive(reset_in, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
    idle(1, 1'b1, 1'b1);
`else
    drive(reset_in, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    idle(1, 1'b1, 1'b0);
`endif
    idle(2, 1'b1, 1'b0);
  endtask

  // Leave function for memory test with an idle cycle on each side of the BIST_EN rise
  task automatic enter_test();
    $display("wrapper_tb: BIST_EN rises in cycle %0d, %0.1f ns", cycle + 1, cycle_ns(cycle + 1));
    idle(1, 1'b1, 1'b0);
    idle(1, 1'b1, 1'b1);
  endtask

  // Return to function the same way
  task automatic leave_test();
    idle(1, 1'b1, 1'b1);
    idle(1, 1'b1, 1'b0);
    $display("wrapper_tb: BIST_EN fell in cycle %0d", cycle - 1);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name))
      name = "good";
    if (!(name inside {"good", "bist_2p", "bist_banked", "bist_1p", "bank", "unstarted", "eighth_edge", "first_edge"}))
      $fatal(1, "wrapper_tb: unknown case %s", name);
`ifdef WRAPPERS_IHP
    $display("wrapper_tb: case %s on the IHP wrappers", name);
`else
    $display("wrapper_tb: case %s on the sky130 banked wrapper", name);
`endif
    if (name == "unstarted")
      $display("wrapper_tb: rst_n rises after every %0d low cycles, so no check starts", SHORT_RESET_CYCLES);

    // Hold rst_n high from time 0 in the start cases, so that both kinds of simulator count the same edges
    if (name inside {"eighth_edge", "first_edge"}) begin
      rst_n = 1'b1;
      idle(START_RESET_CYCLE, 1'b1, 1'b0);
    end

    // Break a rule at the eighth low edge of an eight-cycle reset, or at the first edge after it
    if (name inside {"eighth_edge", "first_edge"}) begin
      $display("wrapper_tb: rst_n low for %0d cycles from cycle %0d", START_RESET_CYCLES, cycle);
      idle(START_RESET_CYCLES - 1, 1'b0, 1'b0);
      if (name == "eighth_edge") begin
        start_fault(1'b0);
      end else begin
        idle(1, 1'b0, 1'b0);
        start_fault(1'b1);
      end
    end else begin
      // Start from unknown pins, then toggle BIST_EN beside random enables early in the reset
      drive(1'b0, any_bit(), any_bit(), any_bit(), any_bit(), 1'bx);
      drive(1'b0, 1'b1, any_bit(), 1'b1, any_bit(), 1'b1);
      drive(1'b0, 1'b1, any_bit(), any_bit(), 1'b1, 1'b0);
      drive(1'b0, any_bit(), 1'b1, any_bit(), any_bit(), 1'b1);
      $display("wrapper_tb: BIST_EN toggled beside random and unknown enables in cycles %0d to %0d", cycle - 4,
               cycle - 1);
      idle(RELEASE_CYCLE - cycle, 1'b0, 1'b0);
      $display("wrapper_tb: power-up reset released in cycle %0d, %0.1f ns", cycle, cycle_ns(cycle));
    end

    // Function, then a memory test that BIST_EN enters in cycle TEST_CYCLE
    traffic(TEST_CYCLE - 1 - cycle);
    enter_test();
    memory_test(12);
    leave_test();
    traffic(10);

    // Cut a memory test by rst_n. The test enables clear at once and BIST_EN falls two
    // cycles later, as the partition sequences it.
    enter_test();
    memory_test(7);
    $display("wrapper_tb: rst_n falls in the memory test in cycle %0d, %0.1f ns", cycle,
             cycle_ns(cycle));
    idle(2, 1'b0, 1'b1);
    idle(10, 1'b0, 1'b0);
    $display("wrapper_tb: rst_n rises in cycle %0d", cycle);
    idle(3, 1'b1, 1'b0);
    traffic(10);

    // Enter memory test again after the reset, then finish in function
    enter_test();
    memory_test(6);
    leave_test();
    traffic(5);
    idle(2, 1'b1, 1'b0);
    $display("wrapper_tb: case %s ran to cycle %0d, %0.1f ns", name, cycle, $realtime);
    $finish;
  end

endmodule
