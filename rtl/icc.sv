module icc #(
  parameter int NOTCH_SECTIONS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [13:0] smp_data,
  output logic        res_valid,
  output logic [15:0] res_data,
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
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic core_reset_n_h;
  logic hreset_n_c;

  icc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // the AHB front end sees the core's reset as the core does, after its synchronizer
  icc_reset_copy u_core_reset_ahb (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n_h)
  );

  icc_reset_copy u_ahb_reset_core (
    .clk       (clk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hreset_n_c)
  );

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // register handshake
  logic        req;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] rsp_rdata;

  icc_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .core_reset_n_h (core_reset_n_h),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .req            (req),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .rsp_rdata      (rsp_rdata)
  );

  // register file
  logic                         pred_en;
  logic [3:0]                   mu;
  logic [3:0]                   delay_m1;
  logic [7:0]                   elimit;
  logic [5:0]                   notch_en;
  logic [3:0]                   notch_mu;
  logic [15:0]                  rho;
  logic [NOTCH_SECTIONS-1:0]    notch_c_write;
  logic [17:0]                  notch_c_wdata;
  logic [NOTCH_SECTIONS*18-1:0] notch_c_value;
  logic                         ready;
  logic                         pred_active;
  logic                         ev_early;
  logic                         ev_drop;
  logic                         ev_sat;
  logic                         energy_valid;
  logic [31:0]                  err_energy;
  logic [31:0]                  frame_count;
  logic [15:0]                  frame_cycles;
  logic                         coef_req;
  logic                         coef_write;
  logic [7:0]                   coef_addr;
  logic [47:0]                  coef_wdata;
  logic                         coef_ack;
  logic [47:0]                  coef_rdata;

  icc_regs #(
    .NOTCH_SECTIONS (NOTCH_SECTIONS)
  ) u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hreset_n_c    (hreset_n_c),
    .scan_en       (scan_en),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .rsp_rdata     (rsp_rdata),
    .pred_en       (pred_en),
    .mu            (mu),
    .delay_m1      (delay_m1),
    .elimit        (elimit),
    .notch_en      (notch_en),
    .notch_mu      (notch_mu),
    .rho           (rho),
    .notch_c_write (notch_c_write),
    .notch_c_wdata (notch_c_wdata),
    .notch_c_value (notch_c_value),
    .ready         (ready),
    .pred_active   (pred_active),
    .ev_early      (ev_early),
    .ev_drop       (ev_drop),
    .ev_sat        (ev_sat),
    .energy_valid  (energy_valid),
    .err_energy    (err_energy),
    .frame_count   (frame_count),
    .frame_cycles  (frame_cycles),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack),
    .coef_rdata    (coef_rdata)
  );

  // sample input
  logic        sample_valid;
  logic [15:0] sample_data;

  icc_input u_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ready        (ready),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .ev_early     (ev_early),
    .ev_drop      (ev_drop)
  );

  // notch cascade
  logic [NOTCH_SECTIONS-1:0] slot_start;
  logic [NOTCH_SECTIONS-1:0] cascade_enable;
  logic [3:0]                cascade_mu;
  logic [15:0]               cascade_rho;
  logic [15:0]               section_data [NOTCH_SECTIONS+1];
  logic [6:0]                x_delay;
  logic                      x_valid;

  assign section_data[0] = sample_data;

  // NOTCH_CTRL is taken once for each accepted sample, so that every section runs the sample with one setting
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cascade_enable <= '0;
      cascade_mu <= 4'd4;
      cascade_rho <= 16'h7800;
    end else if (sample_valid) begin
      cascade_enable <= notch_en[NOTCH_SECTIONS-1:0];
      cascade_mu <= notch_mu;
      cascade_rho <= rho;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_start <= '0;
    end else begin
      slot_start <= {slot_start[NOTCH_SECTIONS-2:0], sample_valid};
    end
  end

  for (genvar i = 0; i < NOTCH_SECTIONS; i++) begin : g_notch
    icc_notch u_notch (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .sample_accept (sample_valid),
      .slot_start    (slot_start[i]),
      .u_data        (section_data[i]),
      .enable        (cascade_enable[i]),
      .mu            (cascade_mu),
      .rho           (cascade_rho),
      .c_write       (notch_c_write[i]),
      .c_wdata       (notch_c_wdata),
      .c_value       (notch_c_value[i*18 +: 18]),
      .v_data        (section_data[i+1])
    );
  end

  // x(n) is registered at t6 of the last section and read at its t7
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      x_delay <= '0;
    end else begin
      x_delay <= {x_delay[5:0], slot_start[NOTCH_SECTIONS-1]};
    end
  end

  assign x_valid = x_delay[6];

  // overlap buffer
  logic        clear;
  logic [7:0]  clear_addr;
  logic [4:0]  delay;
  logic        boundary;
  logic        frame_full;
  logic        ref_start;
  logic        ref_valid;
  logic [31:0] ref_data;
  logic        des_start;
  logic        des_valid;
  logic [31:0] des_data;

  icc_ovl u_ovl (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .clear      (clear),
    .clear_addr (clear_addr),
    .x_valid    (x_valid),
    .x_data     (section_data[NOTCH_SECTIONS]),
    .delay      (delay),
    .boundary   (boundary),
    .frame_full (frame_full),
    .ref_start  (ref_start),
    .ref_valid  (ref_valid),
    .ref_data   (ref_data),
    .des_start  (des_start),
    .des_valid  (des_valid),
    .des_data   (des_data)
  );

  // residual unit
  logic        y_valid;
  logic [31:0] y_data;
  logic        e_valid;
  logic [31:0] e_data;
  logic        pass_done;

  icc_resid u_resid (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .y_valid      (y_valid),
    .y_data       (y_data),
    .des_valid    (des_valid),
    .des_data     (des_data),
    .e_valid      (e_valid),
    .e_data       (e_data),
    .pass_done    (pass_done),
    .err_energy   (err_energy),
    .ev_sat       (ev_sat),
    .sample_valid (sample_valid),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  assign energy_valid = pass_done;

  // frame engine
  logic        bank_half;
  logic        residual_active;
  logic        residual_start;
  logic        error_start;
  logic        forward_start;
  logic        multiply_start;
  logic        multiply_active;
  logic [3:0]  update_mu;
  logic        engine_done;
  logic        bin_valid;
  logic        bin_error;
  logic [7:0]  bin_index;
  logic [31:0] bin_data;
  logic        prod_valid;
  logic [31:0] prod_data;
  logic        update_done;

  icc_seq u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pred_en         (pred_en),
    .mu              (mu),
    .delay_m1        (delay_m1),
    .boundary        (boundary),
    .frame_full      (frame_full),
    .pass_done       (engine_done),
    .residual_done   (pass_done),
    .update_done     (update_done),
    .clear           (clear),
    .clear_addr      (clear_addr),
    .ready           (ready),
    .delay           (delay),
    .pred_active     (pred_active),
    .frame_count     (frame_count),
    .frame_cycles    (frame_cycles),
    .bank_half       (bank_half),
    .residual_active (residual_active),
    .ref_start       (ref_start),
    .residual_start  (residual_start),
    .error_start     (error_start),
    .forward_start   (forward_start),
    .multiply_start  (multiply_start),
    .multiply_active (multiply_active),
    .update_mu       (update_mu)
  );

  icc_fft u_fft (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bank_half       (bank_half),
    .residual_active (residual_active),
    .ref_start       (ref_start),
    .residual_start  (residual_start),
    .error_start     (error_start),
    .forward_start   (forward_start),
    .multiply_start  (multiply_start),
    .pass_done       (engine_done),
    .ref_valid       (ref_valid),
    .ref_data        (ref_data),
    .des_start       (des_start),
    .y_valid         (y_valid),
    .y_data          (y_data),
    .e_valid         (e_valid),
    .e_data          (e_data),
    .bin_valid       (bin_valid),
    .bin_error       (bin_error),
    .bin_index       (bin_index),
    .bin_data        (bin_data),
    .prod_valid      (prod_valid),
    .prod_data       (prod_data)
  );

  icc_bin u_bin (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .clear           (clear),
    .clear_addr      (clear_addr),
    .multiply_active (multiply_active),
    .update_mu       (update_mu),
    .bin_valid       (bin_valid),
    .bin_error       (bin_error),
    .bin_index       (bin_index),
    .bin_data        (bin_data),
    .prod_valid      (prod_valid),
    .prod_data       (prod_data),
    .update_done     (update_done),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata)
  );

endmodule
