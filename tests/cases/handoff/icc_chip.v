module icc_chip (
  clk,
  rst_n,
  smp_valid,
  smp_data,
  res_valid,
  res_data,
  hclk,
  hresetn,
  hsel,
  haddr,
  htrans,
  hwrite,
  hsize,
  hwdata,
  hready,
  hreadyout,
  hrdata,
  hresp,
  test_mode,
  scan_en,
  scan_in,
  scan_out
);
  input clk;
  input rst_n;
  input smp_valid;
  input [13:0] smp_data;
  output res_valid;
  output [15:0] res_data;
  input hclk;
  input hresetn;
  input hsel;
  input [11:0] haddr;
  input [1:0] htrans;
  input hwrite;
  input [2:0] hsize;
  input [31:0] hwdata;
  input hready;
  output hreadyout;
  output [31:0] hrdata;
  output hresp;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  icc u_icc (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
