module icc_bin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [7:0]  clear_addr,
  input  logic        multiply_active,
  input  logic [3:0]  update_mu,
  input  logic        bin_valid,
  input  logic        bin_error,
  input  logic [7:0]  bin_index,
  input  logic [31:0] bin_data,
  output logic        prod_valid,
  output logic [31:0] prod_data,
  output logic        update_done,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [7:0]  coef_addr,
  input  logic [47:0] coef_wdata,
  output logic        coef_ack,
  output logic [47:0] coef_rdata
);

  localparam logic [1:0] PART_LOW = 2'd1;
  localparam logic [1:0] PART_HIGH = 2'd2;

  function automatic logic [31:0] select_part(input logic [31:0] word, input logic [1:0] part);
    case (part)
      PART_LOW: select_part = {16'd0, word[15:0]};
      PART_HIGH: select_part = {16'd0, word[31:16]};
      default: select_part = word;
    endcase
  endfunction

  // input registers
  logic        in_valid;
  logic        in_error;
  logic [7:0]  in_index;
  logic [31:0] in_data;
  logic [15:0] low_hold;
  logic        error_write;
  logic        error_high;
  logic [7:0]  error_addr;
  logic        multiply_active_q;
  logic        clear_q;
  logic [7:0]  clear_addr_q;

  // held-spectrum port
  logic        held_read;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        held_capture_enable;
  logic [31:0] held_capture;

  // coefficient port sources
  logic        multiply_read;
  logic [7:0]  multiply_addr;
  logic        update_read;
  logic [7:0]  update_raddr;
  logic        update_we;
  logic [7:0]  update_waddr;
  logic [47:0] update_wdata;
  logic        access_read;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [47:0] access_wdata;
  logic        coef_read_pin;
  logic        coef_write_pin;
  logic [7:0]  coef_addr_pin;
  logic [47:0] coef_wdata_pin;
  logic [47:0] coef_rdata_pin;
  logic        coef_capture_enable;
  logic [47:0] coef_capture;
  logic        access_pending;
  logic        access_capture;
  logic        coef_hold;
  logic        coef_busy;

  // multiply pipeline
  logic [5:0]  multiply_pipe;
  logic [31:0] data_delay_1;
  logic [31:0] data_delay_2;
  logic [31:0] data_delay_3;

  // update control
  logic        update_start;
  logic [3:0]  mu_q;
  logic [15:0] gradient_rounding;
  logic [6:0]  update_valid;
  logic [2:0]  update_bin_zero;
  logic [6:0][7:0] update_bin;
  logic [31:0] spectrum_held;

  // shared multiplier
  logic        gradient_mode;
  logic [31:0] operand_x;
  logic [47:0] operand_y;
  logic        mode_product;
  logic [41:0] product_re;
  logic [41:0] product_im;
  logic [41:0] carry_re;
  logic [41:0] carry_im;
  logic [41:0] save_re;
  logic [41:0] save_im;
  logic [41:0] save_carry_re;
  logic [41:0] save_carry_im;
  logic        mode_sum;
  logic signed [41:0] rounding;
  logic signed [41:0] sum_re;
  logic signed [41:0] sum_im;
  logic signed [33:0] step_re;
  logic signed [33:0] step_im;
  logic signed [34:0] updated_re;
  logic signed [34:0] updated_im;

  logic bin_clock;
  logic bin_enable;

  function automatic logic [15:0] saturate_16(input logic [20:0] value);
    if (value[20:15] == {6{value[15]}}) begin
      saturate_16 = value[15:0];
    end else begin
      saturate_16 = {value[20], {15{~value[20]}}};
    end
  endfunction

  function automatic logic [23:0] saturate_24(input logic [34:0] value);
    if (value[34:23] == {12{value[23]}}) begin
      saturate_24 = value[23:0];
    end else begin
      saturate_24 = {value[34], {23{~value[34]}}};
    end
  endfunction

  // clock gate
  assign bin_enable = in_valid | (|multiply_pipe) | (|update_valid) | access_pending | access_capture;

  icc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(bin_enable),
    .scan_en(scan_en),
    .gclk(bin_clock)
  );

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_error <= 1'b0;
      in_index <= 8'd0;
      in_data <= 32'd0;
      multiply_active_q <= 1'b0;
      clear_q <= 1'b0;
      clear_addr_q <= 8'd0;
    end else begin
      in_valid <= bin_valid;
      in_error <= bin_error;
      in_index <= bin_index;
      in_data <= bin_data;
      multiply_active_q <= multiply_active;
      clear_q <= clear;
      clear_addr_q <= clear_addr;
    end
  end

  // held spectrum, with A(0) and A(128) in word 0 and E(0) and E(128) in word
  // 128; an error bin reads A(k) at once and writes E(k) a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write <= 1'b0;
      held_addr <= 8'd0;
      held_wdata <= 32'd0;
      low_hold <= 16'd0;
      error_write <= 1'b0;
      error_high <= 1'b0;
      error_addr <= 8'd0;
    end else begin
      held_write <= 1'b0;
      error_write <= 1'b0;
      if (in_valid & in_error) begin
        held_addr <= {1'b0, in_index[7] ? 7'd0 : in_index[6:0]};
        error_write <= in_index != 8'd0;
        error_high <= in_index[7];
        error_addr <= {1'b1, in_index[7] ? 7'd0 : in_index[6:0]};
      end else if (in_valid) begin
        held_write <= in_index != 8'd0;
        held_addr <= {1'b0, in_index[7] ? 7'd0 : in_index[6:0]};
        held_wdata <= in_index[7] ? {in_data[15:0], low_hold} : in_data;
      end else if (error_write) begin
        held_write <= 1'b1;
        held_addr <= error_addr;
        held_wdata <= error_high ? {data_delay_1[15:0], low_hold} : data_delay_1;
      end
      if (in_valid & (in_index == 8'd0)) begin
        low_hold <= in_data[15:0];
      end
    end
  end

  icc_sram_1p_256x32 u_held (
    .clk(clk),
    .read(held_read),
    .write(held_write),
    .addr(held_addr),
    .wdata(held_wdata),
    .rdata(held_rdata)
  );

  // the update pipeline's first stages mark the read and its capture
  assign held_read = update_valid[0];
  assign held_capture_enable = update_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_capture <= 32'd0;
    end else if (held_capture_enable) begin
      held_capture <= held_rdata;
    end
  end

  // coefficient access, served while no pass or clear owns C
  // An access waits while an update runs, so that a read never sees a half-updated pair. It does not wait
  // for the update to start, because that needs the next frame's samples, which may never come.
  assign update_done = update_we & ~(|update_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_hold <= 1'b0;
    end else if (update_start) begin
      coef_hold <= 1'b1;
    end else if (update_done) begin
      coef_hold <= 1'b0;
    end
  end

  assign coef_busy = clear_q | multiply_active_q | coef_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 8'd0;
      access_wdata <= 48'd0;
      access_pending <= 1'b0;
      access_capture <= 1'b0;
      coef_ack <= 1'b0;
    end else begin
      access_read <= 1'b0;
      access_write <= 1'b0;
      coef_ack <= 1'b0;
      if (coef_req & ~access_pending & ~coef_ack & ~coef_busy) begin
        access_read <= ~coef_write;
        access_write <= coef_write;
        access_addr <= coef_addr;
        access_wdata <= coef_wdata;
        access_pending <= 1'b1;
      end
      access_capture <= access_read | access_write;
      if (access_capture) begin
        access_pending <= 1'b0;
        coef_ack <= 1'b1;
      end
    end
  end

  assign coef_rdata = coef_capture;

  // coefficient port
  assign coef_read_pin = multiply_read | update_read | access_read;
  assign coef_write_pin = clear_q | update_we | access_write;

  always_comb begin
    if (clear_q) begin
      coef_addr_pin = clear_addr_q;
    end else if (update_we) begin
      coef_addr_pin = update_waddr;
    end else if (update_read) begin
      coef_addr_pin = update_raddr;
    end else if (access_read | access_write) begin
      coef_addr_pin = access_addr;
    end else begin
      coef_addr_pin = multiply_addr;
    end
  end

  always_comb begin
    if (clear_q) begin
      coef_wdata_pin = 48'd0;
    end else if (update_we) begin
      coef_wdata_pin = update_wdata;
    end else begin
      coef_wdata_pin = access_wdata;
    end
  end

  icc_sram_1p_256x48 u_coef (
    .clk(clk),
    .read(coef_read_pin),
    .write(coef_write_pin),
    .addr(coef_addr_pin),
    .wdata(coef_wdata_pin),
    .rdata(coef_rdata_pin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_capture_enable <= 1'b0;
      coef_capture <= 48'd0;
    end else begin
      coef_capture_enable <= coef_read_pin;
      if (coef_capture_enable) begin
        coef_capture <= coef_rdata_pin;
      end
    end
  end

  // multiply pass: Y = A W, with W read while A waits three cycles
  assign multiply_addr = update_bin[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_read <= 1'b0;
      multiply_pipe <= 6'd0;
      prod_valid <= 1'b0;
    end else begin
      multiply_read <= in_valid & ~in_error & multiply_active_q;
      multiply_pipe <= {multiply_pipe[4:0], in_valid & ~in_error};
      prod_valid <= multiply_pipe[5];
    end
  end

  // update: each error bin reads W(k) five cycles after it arrives and
  // writes it back three cycles later, so reads and writes of C alternate
  assign update_read = update_valid[4];
  assign update_raddr = update_bin[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_start <= 1'b0;
      mu_q <= 4'd0;
      gradient_rounding <= 16'd0;
      update_valid <= 7'd0;
      update_bin_zero <= 3'd0;
      update_bin <= '0;
    end else begin
      update_start <= in_valid & in_error & (in_index == 8'd0);
      if (update_start) begin
        mu_q <= update_mu;
        gradient_rounding <= update_mu == 4'd0 ? 16'd0 : 16'd1 << (update_mu - 4'd1);
      end
      update_valid <= {update_valid[5:0], in_valid & in_error};
      update_bin_zero <= {update_bin_zero[1:0], in_index == 8'd0};
      update_bin <= {update_bin[5:0], in_index};
    end
  end

  // update write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_we <= 1'b0;
      update_waddr <= 8'd0;
      update_wdata <= 48'd0;
    end else begin
      update_we <= update_valid[6];
      update_waddr <= update_bin[6];
      update_wdata <= {saturate_24(updated_im), saturate_24(updated_re)};
    end
  end

  assign updated_re = 35'(signed'(coef_capture[23:0])) + 35'(step_re);
  assign updated_im = 35'(signed'(coef_capture[47:24])) + 35'(step_im);

  // multiplier operands
  assign gradient_mode = update_valid[2];
  // bin 128 has bit 7 set, bin 0 takes the low half of word 0
  assign spectrum_held = select_part(held_capture, {update_bin[2][7], update_bin_zero[2]});

  always_ff @(posedge bin_clock or negedge rst_n) begin
    if (!rst_n) begin
      data_delay_1 <= 32'd0;
      data_delay_2 <= 32'd0;
      data_delay_3 <= 32'd0;
      operand_x <= 32'd0;
      operand_y <= 48'd0;
      mode_product <= 1'b0;
    end else begin
      data_delay_1 <= in_data;
      data_delay_2 <= data_delay_1;
      data_delay_3 <= data_delay_2;
      if (gradient_mode) begin
        operand_x <= spectrum_held;
        operand_y <= {{8{data_delay_3[31]}}, data_delay_3[31:16], {8{data_delay_3[15]}}, data_delay_3[15:0]};
      end else begin
        operand_x <= data_delay_3;
        operand_y <= multiply_active_q ? coef_capture : 48'd0;
      end
      mode_product <= gradient_mode;
    end
  end

  // products in carry-save form: A W, or conj(A) E for the gradient
  icc_fft_product #(
    .XW(16),
    .YW(24),
    .OW(42)
  ) u_real (
    .first_x(operand_x[15:0]),
    .first_y(operand_y[23:0]),
    .first_negate(1'b0),
    .second_x(operand_x[31:16]),
    .second_y(operand_y[47:24]),
    .second_negate(~mode_product),
    .sum(product_re),
    .carry(carry_re)
  );

  icc_fft_product #(
    .XW(16),
    .YW(24),
    .OW(42)
  ) u_imag (
    .first_x(operand_x[15:0]),
    .first_y(operand_y[47:24]),
    .first_negate(1'b0),
    .second_x(operand_x[31:16]),
    .second_y(operand_y[23:0]),
    .second_negate(mode_product),
    .sum(product_im),
    .carry(carry_im)
  );

  always_ff @(posedge bin_clock or negedge rst_n) begin
    if (!rst_n) begin
      save_re <= '0;
      save_im <= '0;
      save_carry_re <= '0;
      save_carry_im <= '0;
      mode_sum <= 1'b0;
    end else begin
      save_re <= product_re;
      save_im <= product_im;
      save_carry_re <= carry_re;
      save_carry_im <= carry_im;
      mode_sum <= mode_product;
    end
  end

  // combine with the rounding of the following shift
  assign rounding = mode_sum ? {26'd0, gradient_rounding} : 42'sd1048576;

  always_ff @(posedge bin_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      sum_re <= save_re + save_carry_re + rounding;
      sum_im <= save_im + save_carry_im + rounding;
    end
  end

  // product out, gradient step
  always_ff @(posedge bin_clock or negedge rst_n) begin
    if (!rst_n) begin
      prod_data <= 32'd0;
      step_re <= '0;
      step_im <= '0;
    end else begin
      prod_data <= {saturate_16(sum_im[41:21]), saturate_16(sum_re[41:21])};
      step_re <= 34'(sum_re >>> mu_q);
      step_im <= 34'(sum_im >>> mu_q);
    end
  end

  // the next multiply pass must find the update finished
  always_ff @(posedge clk) begin
    if (in_valid & ~in_error) begin
      assert (~(|update_valid) & ~update_we);
    end
  end

  // one user of the coefficient port at a time
  always_ff @(posedge clk) begin
    assert ($onehot0({clear_q, multiply_read, update_read, update_we, access_read | access_write}));
  end

  // error bins come every other cycle, between the held-spectrum writes
  always_ff @(posedge clk) begin
    if (in_valid) begin
      assert (~error_write);
    end
  end

endmodule
