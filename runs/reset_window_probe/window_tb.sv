`timescale 1ns / 1ps

module window_tb;

  localparam realtime CLK_PERIOD = 7.142;
  localparam realtime HCLK_PERIOD = 10.0;
  localparam realtime INPUT_DELAY = 2.0;
  localparam int RESET_CYCLES = 4;
  localparam int TIMEOUT = 2000;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_NOTCH_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_COEF_ADDR = 12'h018;
  localparam logic [11:0] ADDRESS_COEF_RE = 12'h01C;
  localparam logic [11:0] ADDRESS_COEF_IM = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h1CC0_0A00;
  localparam logic [31:0] CTRL_RESET = 32'hFF00_0020;
  localparam logic [31:0] NOTCH_OLD = 32'h7800_0400;
  localparam logic [31:0] NOTCH_NEW = 32'h7000_0B07;
  localparam logic [7:0]  COEF_WORD = 8'h05;
  localparam logic [23:0] COEF_RE_FIRST = 24'h12_3456;
  localparam logic [23:0] COEF_RE_SECOND = 24'h6D_CBA9;
  localparam logic [23:0] COEF_IM_FIRST = 24'h0A_5A5A;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hready;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire         res_valid;
  wire  [15:0] res_data;
  wire  [7:0]  scan_out;

  icc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (1'b0),
    .smp_data  (14'd0),
    .res_valid (res_valid),
    .res_data  (res_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'b010),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  logic data_phase = 1'b0;
  assign hready = data_phase ? hreadyout : 1'b1;

  realtime clk_edge = 0.0;
  realtime hclk_edge = 0.0;
  always @(posedge clk) clk_edge = $realtime;
  always @(posedge hclk) hclk_edge = $realtime;

  // netlist nets and pins, found by name
  wire issued = dut.\u_regs.issued ;
  wire ack_event = dut.\u_ahb.ack_sync ^ dut.\u_ahb.ack_last ;
  wire core_clear_n = dut.\u_regs.handshake_rst_n ;
  wire ahb_clear_n = dut.\u_ahb.handshake_rst_n ;
  wire issued_clock = dut.\u_regs.issued_reg .CLK;
  wire ack_clock = dut.\u_ahb.ack_last_reg .CLK;
  wire config_clk = dut.\u_regs.config_clk ;
  wire coef_clock = dut.\u_bin.u_coef.u_macro .A_CLK;
  wire coef_men = dut.\u_bin.u_coef.u_macro .A_MEN;
  wire coef_wen = dut.\u_bin.u_coef.u_macro .A_WEN;
  wire coef_ren = dut.\u_bin.u_coef.u_macro .A_REN;
  wire [47:0] coef_din = dut.\u_bin.u_coef.u_macro .A_DIN;
  wire [7:0] coef_addr = dut.\u_bin.u_coef.u_macro .A_ADDR;

  // The disturbed transfer. Its marked cycle is the one in which issued (hresetn cases) or ack_event
  // (rst_n case) is 1, and it ends at the next port edge of that signal's clock. With the cycle anchor
  // the reset falls lead ns before that edge, with the address anchor lead ns after the hclk edge that
  // starts the transfer's address phase.
  string point_case;
  bit ahb_side;
  bit address_anchor;
  realtime lead;
  bit armed = 1'b0;
  bit watching = 1'b0;
  bit counting = 1'b0;
  bit reset_done = 1'b0;
  bit late;
  realtime reset_fall;
  realtime address_edge;
  realtime marked_end;
  realtime clear_time;
  realtime config_edge;
  event address_taken;

  wire marked = ahb_side ? ack_event : issued;
  wire clear_n = ahb_side ? ahb_clear_n : core_clear_n;

  task automatic assert_reset(input realtime when);
    armed = 1'b0;
    reset_fall = when;
    late = when < $realtime;
    if (!late) #(when - $realtime);
    if (ahb_side) rst_n = 1'b0;
    else hresetn = 1'b0;
    reset_done = 1'b1;
  endtask

  always @(posedge marked) begin
    if (watching && marked_end == 0.0) begin
      marked_end = ahb_side ? hclk_edge + HCLK_PERIOD : clk_edge + CLK_PERIOD;
      if (armed && !address_anchor) assert_reset(marked_end - lead);
    end
  end

  always @(address_taken) begin
    if (armed && address_anchor) assert_reset(address_edge + lead);
  end

  always @(negedge clear_n) begin
    if (watching && clear_time == 0.0) clear_time = $realtime;
  end

  always @(posedge config_clk) begin
    if (watching) config_edge = $realtime;
  end

  // accesses of C from the disturbed transfer to the end of the read-back
  int coef_writes;
  int coef_reads;
  logic [47:0] last_coef_din;
  logic [7:0] last_coef_addr;

  always @(posedge coef_clock) begin
    if (counting && coef_men === 1'b1 && coef_wen === 1'b1) begin
      coef_writes++;
      last_coef_din = coef_din;
      last_coef_addr = coef_addr;
    end
    if (counting && coef_men === 1'b1 && coef_ren === 1'b1) coef_reads++;
  end

  task automatic watch();
    marked_end = 0.0;
    clear_time = 0.0;
    config_edge = 0.0;
    coef_writes = 0;
    coef_reads = 0;
    last_coef_din = 'x;
    last_coef_addr = 'x;
    watching = 1'b1;
    counting = 1'b1;
    armed = 1'b1;
  endtask

  function automatic string relative(input realtime time_value);
    if (time_value == 0.0) return "none";
    return $sformatf("%.3f", time_value - marked_end);
  endfunction

  function automatic string timing();
    string anchor_name;
    string clear;
    anchor_name = address_anchor ? "after_address" : "before_end";
    if (late) anchor_name = {anchor_name, "_late"};
    clear = relative(clear_time);
    if (marked_end == 0.0) clear = "no_marked_cycle";
    return $sformatf("%s %6.3f ns reset %.3f end %.3f clear-end %s", anchor_name, lead, reset_fall, marked_end, clear);
  endfunction

  // a transfer, with hreadyout and hresp at each hclk edge of its data phase
  int cycles;
  logic [31:0] last_hrdata;
  logic last_hresp;
  logic cycle_hreadyout [64];
  logic cycle_hresp [64];

  task automatic transfer(input logic [11:0] address, input logic write, input logic [31:0] data);
    @(posedge hclk);
    address_edge = $realtime;
    -> address_taken;
    #(INPUT_DELAY);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    @(posedge hclk);
    #(INPUT_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwdata = write ? data : '0;
    data_phase = 1'b1;
    cycles = 0;
    forever begin
      @(posedge hclk);
      if (cycles < 64) begin
        cycle_hreadyout[cycles] = hreadyout;
        cycle_hresp[cycles] = hresp;
      end
      cycles++;
      if (hreadyout !== 1'b0 || cycles >= TIMEOUT) break;
    end
    last_hrdata = hrdata;
    last_hresp = hresp;
    #(INPUT_DELAY);
    data_phase = 1'b0;
    hwdata = '0;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    transfer(address, 1'b1, data);
    if (last_hresp !== 1'b0 || cycles >= TIMEOUT) begin
      $display("SETUP FAIL write 0x%03h 0x%08h: response %b after %0d cycles", address, data, last_hresp, cycles);
    end
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    transfer(address, 1'b0, '0);
    data = last_hrdata;
    if (last_hresp !== 1'b0 || cycles >= TIMEOUT) begin
      $display("SETUP FAIL read 0x%03h: response %b after %0d cycles", address, last_hresp, cycles);
    end
  endtask

  // held for the specification's minimum of four cycles of each clock, then time for both domains to leave it
  task automatic end_reset();
    wait (reset_done);
    reset_done = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #(INPUT_DELAY);
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    watching = 1'b0;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && polls < 200) begin
      read_word(ADDRESS_STATUS, status);
      polls++;
    end
    if (status[0] !== 1'b1) $display("SETUP FAIL STATUS 0x%08h after %0d reads", status, polls);
  endtask

  // NOTCH_CTRL written while hresetn falls: the old word, the new one, or a mixture
  task automatic notch_point();
    logic [31:0] readback;
    logic [31:0] previous;
    string outcome;
    write_word(ADDRESS_NOTCH_CTRL, NOTCH_OLD);
    read_word(ADDRESS_NOTCH_CTRL, previous);
    watch();
    transfer(ADDRESS_NOTCH_CTRL, 1'b1, NOTCH_NEW);
    end_reset();
    read_word(ADDRESS_NOTCH_CTRL, readback);
    counting = 1'b0;
    if (previous !== NOTCH_OLD) outcome = "SETUP";
    else if (readback === NOTCH_OLD) outcome = "none";
    else if (readback === NOTCH_NEW) outcome = "whole";
    else outcome = "MIXED";
    $display("POINT notch %s config_clk-end %s readback %08h rho %04h %s",
             timing(), relative(config_edge), readback, readback[31:16], outcome);
  endtask

  // A COEF_RE read after a COEF_IM write while hresetn falls. The holding registers then differ from
  // C[COEF_WORD] in the real part, so a write of the held pair shows in the read-back.
  task automatic coef_point();
    logic [31:0] real_part;
    logic [31:0] imaginary_part;
    string outcome;
    write_word(ADDRESS_COEF_ADDR, 32'(COEF_WORD));
    write_word(ADDRESS_COEF_RE, 32'(COEF_RE_FIRST));
    write_word(ADDRESS_COEF_IM, 32'(COEF_IM_FIRST));
    write_word(ADDRESS_COEF_RE, 32'(COEF_RE_SECOND));
    watch();
    transfer(ADDRESS_COEF_RE, 1'b0, '0);
    end_reset();
    read_word(ADDRESS_COEF_RE, real_part);
    read_word(ADDRESS_COEF_IM, imaginary_part);
    counting = 1'b0;
    if (coef_writes == 0 && real_part[23:0] === COEF_RE_FIRST && imaginary_part[23:0] === COEF_IM_FIRST) begin
      outcome = (coef_reads == 2) ? "read" : "none";
    end else if (real_part[23:0] === COEF_RE_SECOND) begin
      outcome = "STALE_PAIR";
    end else begin
      outcome = "CHANGED";
    end
    $display("POINT coef %s C reads %0d writes %0d last %h at %h readback re %08h im %08h %s",
             timing(), coef_reads, coef_writes, last_coef_din, last_coef_addr, real_part, imaginary_part, outcome);
  endtask

  // CTRL read after an ID read while rst_n falls: OKAY with CTRL, or ERROR over two cycles
  task automatic read_point();
    logic [31:0] identity;
    string outcome;
    string trace;
    read_word(ADDRESS_ID, identity);
    watch();
    transfer(ADDRESS_CTRL, 1'b0, '0);
    trace = "";
    for (int i = 0; i < cycles && i < 64; i++) begin
      trace = {trace, $sformatf(" %b%b", cycle_hreadyout[i], cycle_hresp[i])};
    end
    if (identity !== ID_VALUE) outcome = "SETUP";
    else if (cycles >= TIMEOUT) outcome = "HUNG";
    else if (last_hresp === 1'b0 && last_hrdata === CTRL_RESET) outcome = "okay";
    else if (last_hresp === 1'b0) outcome = "OKAY_MIXED";
    else if (cycles >= 2 && cycle_hreadyout[cycles - 2] === 1'b0 && cycle_hresp[cycles - 2] === 1'b1) outcome = "error";
    else outcome = "ERROR_ONE_CYCLE";
    end_reset();
    counting = 1'b0;
    $display("POINT read %s cycles %0d hreadyout,hresp:%s hrdata %08h %s", timing(), cycles, trace, last_hrdata, outcome);
  endtask

  string anchor;
  realtime first;
  realtime last;
  realtime step;
  int points;
  realtime port_time;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("case=%s", point_case)) point_case = "notch";
    if (!$value$plusargs("anchor=%s", anchor)) anchor = "cycle";
    if (!$value$plusargs("first=%f", first)) first = -1.0;
    if (!$value$plusargs("last=%f", last)) last = 3.5;
    if (!$value$plusargs("step=%f", step)) step = 0.02;
    ahb_side = (point_case == "read");
    address_anchor = (anchor == "address");

    // both resets from the start, as at power-up
    hresetn = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES + 2) @(posedge hclk);
    #(INPUT_DELAY);
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge hclk);

    // clock arrival at the handshake flops after the port edge
    @(posedge clk);
    port_time = $realtime;
    @(posedge issued_clock);
    $display("LATENCY clk to u_regs.issued_reg %.3f ns", $realtime - port_time);
    @(posedge hclk);
    port_time = $realtime;
    @(posedge ack_clock);
    $display("LATENCY hclk to u_ahb.ack_last_reg %.3f ns", $realtime - port_time);

    if (point_case == "coef") wait_ready();

    points = $rtoi((last - first) / step + 0.5) + 1;
    for (int i = 0; i < points; i++) begin
      lead = first + i * step;
      if (point_case == "notch") notch_point();
      else if (point_case == "coef") coef_point();
      else if (point_case == "read") read_point();
      else $fatal(1, "unknown case %s", point_case);
    end
    $display("DONE %s %s, %0d points, %t", point_case, anchor, points, $realtime);
    $finish;
  end

endmodule
