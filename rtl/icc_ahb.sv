module icc_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        core_reset_n_h,
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rsp_rdata
);

  logic handshake_rst_n;
  logic ack_sync;
  logic ack_last;
  logic ack_event;
  logic await_wdata;
  logic error_first;
  logic data_wait;
  logic address_phase;
  logic size_ok;
  logic transfer_ok;
  logic issue_read;
  logic issue_write;
  logic load_address;
  logic load_wdata;
  logic load_rdata;
  logic hreadyout_next;
  logic hresp_next;
  logic await_wdata_next;

  // the handshake half also clears while the core domain is in reset
  // core_reset_n_h is the core's reset taken on two hclk edges. The acknowledge, which the core's reset
  // clears, passes four flops, so its clear never reaches ack_event before this copy has cleared the
  // handshake, even when the copy's first flop takes the reset one edge after the toggle's and resolves late.
  assign handshake_rst_n = hresetn & core_reset_n_h;

  // acknowledge from the core domain
  icc_sync #(
    .DEPTH (4)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (handshake_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  always_ff @(posedge hclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ack_last <= 1'b0;
    end else begin
      ack_last <= ack_sync;
    end
  end

  assign ack_event = ack_sync ^ ack_last;

  // transfer decode
  assign error_first = !hreadyout & hresp;
  assign data_wait = !hreadyout & !hresp;
  assign address_phase = hsel & htrans[1] & hready & hreadyout;
  assign size_ok = (hsize == 3'b010);
  assign transfer_ok = size_ok & core_reset_n_h;
  assign issue_read = address_phase & size_ok & !hwrite;
  assign issue_write = data_wait & await_wdata;

  always_comb begin
    hreadyout_next = hreadyout;
    hresp_next = hresp;
    await_wdata_next = await_wdata;
    if (hreadyout) begin
      hreadyout_next = !address_phase;
      hresp_next = address_phase & !transfer_ok;
      await_wdata_next = address_phase & hwrite;
    end else if (error_first) begin
      hreadyout_next = 1'b1;
    end else if (await_wdata) begin
      await_wdata_next = 1'b0;
    end else if (ack_event) begin
      hreadyout_next = 1'b1;
    end else begin
      hresp_next = !core_reset_n_h;
    end
  end

  // response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      await_wdata <= 1'b0;
    end else begin
      hreadyout <= hreadyout_next;
      hresp <= hresp_next;
      await_wdata <= await_wdata_next;
    end
  end

  // request toggle, held at zero by the reset while the core is in reset
  always_ff @(posedge hclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      req <= 1'b0;
    end else if (issue_read | issue_write) begin
      req <= !req;
    end
  end

  // holding registers
  // no functional reset, so that a bus reset never changes a request that
  // the core domain may be reading; they load only while both domains run
  assign load_address = address_phase & transfer_ok & hresetn;
  assign load_wdata = issue_write & core_reset_n_h;

  always_ff @(posedge hclk) begin
    if (load_address) begin
      req_addr <= haddr;
      req_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (load_wdata) begin
      req_wdata <= hwdata;
    end
  end

  // read data
  assign load_rdata = data_wait & !await_wdata & ack_event & !req_write;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (load_rdata) begin
      hrdata <= rsp_rdata;
    end
  end

endmodule
