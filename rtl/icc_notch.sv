module icc_notch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_accept,
  input  logic        slot_start,
  input  logic [15:0] u_data,
  input  logic        enable,
  input  logic [3:0]  mu,
  input  logic [15:0] rho,
  input  logic        c_write,
  input  logic [17:0] c_wdata,
  output logic [17:0] c_value,
  output logic [15:0] v_data
);

  logic [7:1]  slot_step;
  logic [7:0]  slot_cycle;
  logic        slot_clock_enable;
  logic        gclk;

  logic        write_pending;
  logic        write_armed;
  logic [17:0] write_value;
  logic [17:0] armed_value;

  logic               active;
  logic [15:0]        rho_slot;
  logic signed [17:0] coef;
  logic               gradient_valid;
  logic signed [15:0] u_delay1;
  logic signed [15:0] u_delay2;
  logic signed [15:0] v_delay1;
  logic signed [15:0] v_delay2;

  logic signed [16:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [34:0] product;
  logic signed [35:0] accumulator;
  logic signed [23:0] gradient_step;

  logic signed [16:0] operand_a_next;
  logic signed [17:0] operand_b_next;
  logic signed [23:0] gradient_scaled;
  logic signed [24:0] coef_sum;
  logic signed [23:0] coef_rounded;
  logic signed [17:0] coef_updated;
  logic signed [17:0] coef_next;
  logic signed [34:0] product_rounded;
  logic signed [17:0] rho_squared;
  logic signed [19:0] rho_coef_wide;
  logic signed [17:0] rho_coef;
  logic signed [35:0] accumulate_base;
  logic signed [35:0] accumulate_term;
  logic signed [35:0] accumulate_sum;
  logic signed [35:0] output_sum;
  logic signed [19:0] output_wide;
  logic signed [15:0] v_next;

  // slot timing, one flop per cycle on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_step <= '0;
    end else begin
      slot_step <= {slot_step[6:1], slot_start};
    end
  end

  assign slot_cycle = {slot_step, slot_start};
  assign slot_clock_enable = |slot_cycle;

  icc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (slot_clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // coefficient write
  // A write waits for the next accepted sample, which copies it into the value that its slot takes, as
  // NOTCH_CTRL is taken for the whole cascade. A later write then waits for the sample after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_value <= '0;
    end else if (c_write) begin
      write_value <= c_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_armed <= 1'b0;
      armed_value <= '0;
    end else if (sample_accept) begin
      write_pending <= 1'b0;
      write_armed <= write_pending | c_write;
      armed_value <= c_write ? c_wdata : write_value;
    end else begin
      if (c_write) begin
        write_pending <= 1'b1;
      end
      if (slot_cycle[1]) begin
        write_armed <= 1'b0;
      end
    end
  end

  // coefficient update from the previous gradient, shifted in slot cycle 0 and added in cycle 1
  assign gradient_scaled = product[34:11];
  assign coef_sum = {{6{coef[17]}}, coef, 1'b0} + {gradient_step[23], gradient_step} + 25'sd1;
  assign coef_rounded = coef_sum[24:1];

  // c is held one step inside -1.0 to 1.0, where the section is stable for every rho below 1.0. At exactly
  // 1.0 the rounded rho products put a pole on the unit circle for rho from 0x7F81.
  always_comb begin
    if (coef_rounded > 24'sd65535) begin
      coef_updated = 18'sd65535;
    end else if (coef_rounded < -24'sd65535) begin
      coef_updated = -18'sd65535;
    end else begin
      coef_updated = coef_rounded[17:0];
    end
  end

  always_comb begin
    if (write_armed) begin
      coef_next = armed_value;
    end else if (active && gradient_valid) begin
      coef_next = coef_updated;
    end else begin
      coef_next = coef;
    end
  end

  // rounded products
  assign product_rounded = product + 35'sd16384;
  assign rho_squared = product_rounded[32:15];
  assign rho_coef_wide = product_rounded[34:15];

  always_comb begin
    if (rho_coef_wide[19:17] == {3{rho_coef_wide[19]}}) begin
      rho_coef = rho_coef_wide[17:0];
    end else begin
      rho_coef = {rho_coef_wide[19], {17{~rho_coef_wide[19]}}};
    end
  end

  // the first two accumulated products share one adder, the third joins at the output
  assign accumulate_base = slot_step[4] ? {{4{u_delay2[15]}}, u_delay2, 16'h8000} : accumulator;
  assign accumulate_term = slot_step[4] ? ~{product, 1'b0} : {product, 1'b0};
  assign accumulate_sum = accumulate_base + accumulate_term + 36'(slot_step[4]);

  assign output_sum = accumulator - {product, 1'b0} + {{4{u_data[15]}}, u_data, 16'd0};
  assign output_wide = output_sum[35:16];

  always_comb begin
    if (output_wide[19:15] == {5{output_wide[19]}}) begin
      v_next = output_wide[15:0];
    end else begin
      v_next = {output_wide[19], {15{~output_wide[19]}}};
    end
  end

  // multiplier operands
  // Operand a has a 17th bit so that rho, an unsigned 16-bit field, multiplies
  // exactly. A disabled slot loads no operands, so the gradient product of the
  // last enabled slot is formed again at every edge until the next enabled slot.
  always_comb begin
    operand_a_next = operand_a;
    operand_b_next = operand_b;
    if (slot_cycle[0] && enable) begin
      operand_a_next = {1'b0, rho};
      operand_b_next = {2'b00, rho};
    end
    if (slot_cycle[1] && active) begin
      operand_a_next = {1'b0, rho_slot};
      operand_b_next = coef_next;
    end
    if (slot_cycle[2] && active) begin
      operand_a_next = 17'(v_delay2);
      operand_b_next = rho_squared;
    end
    if (slot_cycle[3] && active) begin
      operand_a_next = 17'(v_delay1);
      operand_b_next = rho_coef;
    end
    if (slot_cycle[4] && active) begin
      operand_a_next = 17'(u_delay1);
      operand_b_next = coef;
    end
    if (slot_cycle[6] && active) begin
      operand_a_next = 17'(v_next);
      operand_b_next = 18'(u_delay1);
    end
  end

  // datapath, clocked only during the slot
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      rho_slot <= '0;
      coef <= '0;
      gradient_valid <= 1'b0;
      operand_a <= '0;
      operand_b <= '0;
      product <= '0;
      accumulator <= '0;
      gradient_step <= '0;
      u_delay1 <= '0;
      u_delay2 <= '0;
      v_delay1 <= '0;
      v_delay2 <= '0;
      v_data <= '0;
    end else begin
      operand_a <= operand_a_next;
      operand_b <= operand_b_next;
      product <= operand_a * operand_b;

      if (slot_cycle[0]) begin
        active <= enable;
        rho_slot <= rho;
      end

      if (slot_cycle[0] && enable) begin
        gradient_step <= gradient_scaled >>> mu;
      end

      if (slot_cycle[1]) begin
        coef <= coef_next;
      end

      if (slot_cycle[1] && write_armed) begin
        gradient_valid <= 1'b0;
      end else if (slot_cycle[6] && active) begin
        gradient_valid <= 1'b1;
      end

      if ((slot_cycle[4] || slot_cycle[5]) && active) begin
        accumulator <= accumulate_sum;
      end

      if (slot_cycle[6] && active) begin
        v_data <= v_next;
        u_delay2 <= u_delay1;
        u_delay1 <= u_data;
        v_delay2 <= v_delay1;
        v_delay1 <= v_next;
      end else if (slot_cycle[6]) begin
        v_data <= u_data;
      end
    end
  end

  assign c_value = coef;

endmodule
