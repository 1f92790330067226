module icc_regs #(
  parameter int NOTCH_SECTIONS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         hreset_n_c,
  input  logic                         scan_en,

  input  logic                         req,
  input  logic [11:0]                  req_addr,
  input  logic                         req_write,
  input  logic [31:0]                  req_wdata,
  output logic                         ack,
  output logic [31:0]                  rsp_rdata,

  output logic                         pred_en,
  output logic [3:0]                   mu,
  output logic [3:0]                   delay_m1,
  output logic [7:0]                   elimit,
  output logic [5:0]                   notch_en,
  output logic [3:0]                   notch_mu,
  output logic [15:0]                  rho,
  output logic [NOTCH_SECTIONS-1:0]    notch_c_write,
  output logic [17:0]                  notch_c_wdata,
  input  logic [NOTCH_SECTIONS*18-1:0] notch_c_value,

  input  logic                         ready,
  input  logic                         pred_active,
  input  logic                         ev_early,
  input  logic                         ev_drop,
  input  logic                         ev_sat,
  input  logic                         energy_valid,
  input  logic [31:0]                  err_energy,
  input  logic [31:0]                  frame_count,
  input  logic [15:0]                  frame_cycles,

  output logic                         coef_req,
  output logic                         coef_write,
  output logic [7:0]                   coef_addr,
  output logic [47:0]                  coef_wdata,
  input  logic                         coef_ack,
  input  logic [47:0]                  coef_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h1CC0_0A00;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_NOTCH_CTRL = 10'd2;
  localparam logic [9:0] WORD_STATUS = 10'd3;
  localparam logic [9:0] WORD_ERR_ENERGY = 10'd4;
  localparam logic [9:0] WORD_FRAME_COUNT = 10'd5;
  localparam logic [9:0] WORD_COEF_ADDR = 10'd6;
  localparam logic [9:0] WORD_COEF_RE = 10'd7;
  localparam logic [9:0] WORD_COEF_IM = 10'd8;
  localparam logic [9:0] WORD_FRAME_CYCLES = 10'd9;
  localparam logic [9:0] WORD_NOTCH_C = 10'd16;

  logic                      handshake_rst_n;
  logic                      req_sync;
  logic                      coef_reply;
  logic                      pending;
  logic                      capture;
  logic                      issued;
  logic [11:0]               local_addr;
  logic                      local_write;
  logic                      start;
  logic                      coef_done;
  logic                      coef_read_done;

  logic [9:0]                word;
  logic                      sel_ctrl;
  logic                      sel_notch_ctrl;
  logic                      sel_status;
  logic                      sel_coef_addr;
  logic                      sel_coef_re;
  logic                      sel_coef_im;
  logic [NOTCH_SECTIONS-1:0] sel_notch_c;
  logic                      coef_access;

  logic                      write_ctrl;
  logic                      write_notch_ctrl;
  logic                      write_coef_addr;
  logic                      write_coef_re;
  logic                      write_coef_im;
  logic [NOTCH_SECTIONS-1:0] write_notch_c;
  logic                      read_plain;
  logic                      read_status;
  logic                      complete;

  logic                      reset_hold;
  logic                      config_enable;
  logic                      config_clk;
  logic                      hold_enable;
  logic                      hold_clk;
  logic                      read_enable;
  logic                      read_clk;

  logic [23:0]               coef_re_hold;
  logic [23:0]               coef_im_hold;
  logic [NOTCH_SECTIONS-1:0] notch_enable;
  logic [2:0]                sticky;
  logic [2:0]                sticky_events;
  logic [2:0]                sticky_cleared;
  logic [31:0]               status_value;
  logic [31:0]               plain_rdata;

  // handshake half, cleared by either domain's reset
  // hreset_n_c is hresetn taken on two clk edges, so the clear of issued and of the strobes that it drives
  // starts only at a clk edge. The request toggle, which hresetn also clears, passes four flops, so an
  // outstanding request that the bus reset withdraws is cleared here before it can be captured, even when
  // the copy's first flop takes the reset one edge after the toggle's and resolves late.
  assign handshake_rst_n = rst_n & hreset_n_c;

  icc_sync #(
    .DEPTH (4)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // a coefficient access already passed to icc_bin is finished even when
  // hresetn clears the handshake, so the write lands whole; coef_reply then
  // drops and the late coef_ack is not answered
  assign pending = req_sync ^ ack;
  assign capture = pending & !coef_req & !issued;
  assign start = issued;
  assign coef_done = coef_ack & coef_req;
  assign coef_read_done = coef_done & !coef_write;

  // address capture
  // The held address crosses from hclk into a register of its own before it is
  // decoded, so the crossing is a wire and the decode is timed on clk.
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      local_addr <= req_addr;
      local_write <= req_write;
    end
  end

  // address decode
  assign word = local_addr[11:2];
  assign sel_ctrl = (word == WORD_CTRL);
  assign sel_notch_ctrl = (word == WORD_NOTCH_CTRL);
  assign sel_status = (word == WORD_STATUS);
  assign sel_coef_addr = (word == WORD_COEF_ADDR);
  assign sel_coef_re = (word == WORD_COEF_RE);
  assign sel_coef_im = (word == WORD_COEF_IM);

  for (genvar i = 0; i < NOTCH_SECTIONS; i++) begin : g_sel_notch_c
    assign sel_notch_c[i] = (word == WORD_NOTCH_C + 10'(i));
  end

  assign coef_access = local_write ? sel_coef_im : sel_coef_re;

  // access strobes
  assign write_ctrl = start & local_write & sel_ctrl;
  assign write_notch_ctrl = start & local_write & sel_notch_ctrl;
  assign write_coef_addr = start & local_write & sel_coef_addr;
  assign write_coef_re = start & local_write & sel_coef_re;
  assign write_coef_im = start & local_write & sel_coef_im;
  assign write_notch_c = {NOTCH_SECTIONS{start & local_write}} & sel_notch_c;
  assign read_plain = start & !local_write & !sel_coef_re;
  assign read_status = read_plain & sel_status;
  assign complete = (start & !coef_access) | (coef_done & coef_reply);

  // handshake state
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ack <= 1'b0;
      coef_reply <= 1'b0;
    end else begin
      if (complete) begin
        ack <= !ack;
      end
      if (start & coef_access) begin
        coef_reply <= 1'b1;
      end else if (coef_done) begin
        coef_reply <= 1'b0;
      end
    end
  end

  // coefficient request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
      coef_write <= 1'b0;
    end else if (start & coef_access) begin
      coef_req <= 1'b1;
      coef_write <= local_write;
    end else if (coef_done) begin
      coef_req <= 1'b0;
    end
  end

  // gates open during reset
  // a simulation that starts with rst_n already low gives the gated flops no
  // reset edge, so they take their reset from a clock edge instead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  // control registers
  assign config_enable = write_ctrl | write_notch_ctrl | write_coef_addr | (|write_notch_c) | reset_hold;

  icc_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_enable),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_en <= 1'b0;
      mu <= 4'd2;
      delay_m1 <= 4'd0;
      elimit <= 8'hFF;
    end else if (write_ctrl) begin
      pred_en <= req_wdata[0];
      mu <= req_wdata[7:4];
      delay_m1 <= req_wdata[11:8];
      elimit <= req_wdata[31:24];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_enable <= '0;
      notch_mu <= 4'd4;
      rho <= 16'h7800;
    end else if (write_notch_ctrl) begin
      notch_enable <= req_wdata[NOTCH_SECTIONS-1:0];
      notch_mu <= req_wdata[11:8];
      rho <= req_wdata[31:16];
    end
  end

  assign notch_en = 6'(notch_enable);

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_addr <= 8'd0;
    end else if (write_coef_addr) begin
      coef_addr <= req_wdata[7:0];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_c_wdata <= 18'd0;
    end else if (|write_notch_c) begin
      notch_c_wdata <= req_wdata[17:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_c_write <= '0;
    end else begin
      notch_c_write <= write_notch_c;
    end
  end

  // coefficient holding registers
  assign hold_enable = write_coef_re | write_coef_im | coef_read_done | reset_hold;

  icc_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_enable),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_re_hold <= 24'd0;
    end else if (write_coef_re) begin
      coef_re_hold <= req_wdata[23:0];
    end
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_im_hold <= 24'd0;
    end else if (write_coef_im) begin
      coef_im_hold <= req_wdata[23:0];
    end else if (coef_read_done) begin
      coef_im_hold <= coef_rdata[47:24];
    end
  end

  assign coef_wdata = {coef_im_hold, coef_re_hold};

  // status, on the free-running clock so that no event or clear is lost
  assign sticky_events = {ev_sat, ev_drop, ev_early};
  assign sticky_cleared = read_status ? sticky : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 3'b000;
    end else begin
      sticky <= (sticky & ~sticky_cleared) | sticky_events;
    end
  end

  assign status_value = {21'd0, sticky, 6'd0, pred_active, ready};

  // read multiplexer
  always_comb begin
    plain_rdata = 32'd0;
    case (word)
      WORD_ID: plain_rdata = ID_VALUE;
      WORD_CTRL: plain_rdata = {elimit, 12'd0, delay_m1, mu, 3'd0, pred_en};
      WORD_NOTCH_CTRL: plain_rdata = {rho, 4'd0, notch_mu, 2'd0, notch_en};
      WORD_STATUS: plain_rdata = status_value;
      WORD_ERR_ENERGY: plain_rdata = err_energy;
      WORD_FRAME_COUNT: plain_rdata = frame_count;
      WORD_COEF_ADDR: plain_rdata = {24'd0, coef_addr};
      WORD_COEF_IM: plain_rdata = {{8{coef_im_hold[23]}}, coef_im_hold};
      WORD_FRAME_CYCLES: plain_rdata = {16'd0, frame_cycles};
      default: plain_rdata = 32'd0;
    endcase
    for (int i = 0; i < NOTCH_SECTIONS; i++) begin
      if (sel_notch_c[i]) begin
        plain_rdata = {{14{notch_c_value[18*i+17]}}, notch_c_value[18*i +: 18]};
      end
    end
  end

  // read data holding register, no reset
  assign read_enable = read_plain | (coef_read_done & coef_reply);

  icc_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (coef_done) begin
      rsp_rdata <= {{8{coef_rdata[23]}}, coef_rdata[23:0]};
    end else begin
      rsp_rdata <= plain_rdata;
    end
  end

endmodule
