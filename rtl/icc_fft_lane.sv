module icc_fft_lane #(
  parameter bit MULTIPLY = 1'b1,
  parameter bit FUSED = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] operand_re,
  input  logic [17:0] operand_im,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] twiddle_re,
  input  logic [15:0] twiddle_im,
  input  logic        fused,
  input  logic [16:0] fused_re,
  input  logic [16:0] fused_im,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  shift,
  output logic [15:0] result_re,
  output logic [15:0] result_im
);

  // products kept in carry-save form
  logic [35:0]        save_re;
  logic [35:0]        save_im;
  logic [35:0]        save_carry_re;
  logic [35:0]        save_carry_im;
  logic [1:0]         shift_product;
  // the bits below the smallest shift only feed carries
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]        total_re;
  logic [35:0]        total_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0]        rounding;
  logic [35:0]        fused_re_scaled;
  logic [35:0]        fused_im_scaled;

  function automatic logic [15:0] round_saturate(input logic [21:0] value, input logic [1:0] amount);
    logic [21:0] shifted;
    case (amount)
      2'd0: shifted = value;
      2'd1: shifted = {value[21], value[21:1]};
      default: shifted = {{2{value[21]}}, value[21:2]};
    endcase
    if (shifted[21:15] == {7{shifted[15]}}) begin
      round_saturate = shifted[15:0];
    end else begin
      round_saturate = {shifted[21], {15{~shifted[21]}}};
    end
  endfunction

  // half of the final shift, added before it
  always_comb begin
    case (shift_product)
      2'd0: rounding = 36'd8192;
      2'd1: rounding = 36'd16384;
      default: rounding = 36'd32768;
    endcase
  end

  if (MULTIPLY) begin : g_multiply
    logic [35:0] product_re;
    logic [35:0] product_im;
    logic [35:0] carry_re;
    logic [35:0] carry_im;

    icc_fft_product #(
      .XW(16),
      .YW(18),
      .OW(36)
    ) u_real (
      .first_x(twiddle_re),
      .first_y(operand_re),
      .first_negate(1'b0),
      .second_x(twiddle_im),
      .second_y(operand_im),
      .second_negate(1'b1),
      .sum(product_re),
      .carry(carry_re)
    );

    icc_fft_product #(
      .XW(16),
      .YW(18),
      .OW(36)
    ) u_imag (
      .first_x(twiddle_im),
      .first_y(operand_re),
      .first_negate(1'b0),
      .second_x(twiddle_re),
      .second_y(operand_im),
      .second_negate(1'b0),
      .sum(product_im),
      .carry(carry_im)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        save_re <= '0;
        save_im <= '0;
        save_carry_re <= '0;
        save_carry_im <= '0;
      end else begin
        save_re <= product_re;
        save_im <= product_im;
        save_carry_re <= carry_re;
        save_carry_im <= carry_im;
      end
    end
  end else begin : g_scale
    // the operand is held once and scaled by 2^14 on the way out
    logic [17:0] scale_re;
    logic [17:0] scale_im;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scale_re <= '0;
        scale_im <= '0;
      end else begin
        scale_re <= operand_re;
        scale_im <= operand_im;
      end
    end

    assign save_re = {{4{scale_re[17]}}, scale_re, 14'd0};
    assign save_im = {{4{scale_im[17]}}, scale_im, 14'd0};
    assign save_carry_re = '0;
    assign save_carry_im = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_product <= 2'd0;
    end else begin
      shift_product <= shift;
    end
  end

  if (FUSED) begin : g_fused
    logic signed [16:0] fused_re_product;
    logic signed [16:0] fused_im_product;
    logic               fused_product;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fused_re_product <= '0;
        fused_im_product <= '0;
        fused_product <= 1'b0;
      end else begin
        fused_re_product <= fused_re;
        fused_im_product <= fused_im;
        fused_product <= fused;
      end
    end

    assign fused_re_scaled = fused_product ? {{5{fused_re_product[16]}}, fused_re_product, 14'd0} : 36'd0;
    assign fused_im_scaled = fused_product ? {{5{fused_im_product[16]}}, fused_im_product, 14'd0} : 36'd0;
  end else begin : g_unfused
    assign fused_re_scaled = '0;
    assign fused_im_scaled = '0;
  end

  // combine, round and saturate
  assign total_re = save_re + save_carry_re + fused_re_scaled + rounding;
  assign total_im = save_im + save_carry_im + fused_im_scaled + rounding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_re <= '0;
      result_im <= '0;
    end else begin
      result_re <= round_saturate(total_re[35:14], shift_product);
      result_im <= round_saturate(total_im[35:14], shift_product);
    end
  end

endmodule
