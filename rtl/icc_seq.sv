module icc_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pred_en,
  input  logic [3:0]  mu,
  input  logic [3:0]  delay_m1,
  input  logic        boundary,
  input  logic        frame_full,
  input  logic        pass_done,
  input  logic        residual_done,
  input  logic        update_done,
  output logic        clear,
  output logic [7:0]  clear_addr,
  output logic        ready,
  output logic [4:0]  delay,
  output logic        pred_active,
  output logic [31:0] frame_count,
  output logic [15:0] frame_cycles,
  output logic        bank_half,
  output logic        residual_active,
  output logic        ref_start,
  output logic        residual_start,
  output logic        error_start,
  output logic        forward_start,
  output logic        multiply_start,
  output logic        multiply_active,
  output logic [3:0]  update_mu
);

  localparam logic [2:0] STATE_CLEAR = 3'd0;
  localparam logic [2:0] STATE_IDLE = 3'd1;
  localparam logic [2:0] STATE_LOAD = 3'd2;
  localparam logic [2:0] STATE_FULL = 3'd3;
  localparam logic [2:0] STATE_RESIDUAL = 3'd4;
  localparam logic [2:0] STATE_ERROR = 3'd5;
  localparam logic [2:0] STATE_FORWARD = 3'd6;
  localparam logic [2:0] STATE_MULTIPLY = 3'd7;

  logic [2:0]  state;
  logic        frame_en;
  logic [3:0]  frame_mu;
  logic        full_seen;
  logic [15:0] period_cycles;

  // the prediction of frame k is made from its own boundary, but its residual,
  // error transform and update wait for x(128k + 127) and so run from the
  // boundary of frame k + 1, ahead of that frame's transforms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      clear <= 1'b1;
      clear_addr <= 8'd0;
      ready <= 1'b0;
      delay <= 5'd1;
      pred_active <= 1'b0;
      frame_en <= 1'b0;
      frame_mu <= 4'd0;
      bank_half <= 1'b0;
      residual_active <= 1'b0;
      ref_start <= 1'b0;
      residual_start <= 1'b0;
      error_start <= 1'b0;
      forward_start <= 1'b0;
      multiply_start <= 1'b0;
      multiply_active <= 1'b0;
      update_mu <= 4'd0;
    end else begin
      ref_start <= 1'b0;
      residual_start <= 1'b0;
      error_start <= 1'b0;
      forward_start <= 1'b0;
      multiply_start <= 1'b0;
      // the last active frame's update runs after the next boundary, so
      // PRED_ACTIVE stays up until it has written its last bin
      if (update_done & ~frame_en) begin
        pred_active <= 1'b0;
      end
      case (state)
        STATE_CLEAR: begin
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'd255) begin
            clear <= 1'b0;
            ready <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (boundary) begin
            frame_en <= pred_en;
            frame_mu <= mu;
            residual_active <= frame_en;
            update_mu <= frame_mu;
            pred_active <= pred_en | frame_en;
            bank_half <= ~bank_half;
            if (~pred_en) begin
              delay <= {1'b0, delay_m1} + 5'd1;
            end
            ref_start <= pred_en;
            state <= pred_en ? STATE_LOAD : STATE_FULL;
          end
        end
        STATE_LOAD: begin
          if (pass_done) begin
            state <= STATE_FULL;
          end
        end
        STATE_FULL: begin
          if (full_seen | frame_full) begin
            residual_start <= 1'b1;
            state <= STATE_RESIDUAL;
          end
        end
        STATE_RESIDUAL: begin
          if (pass_done) begin
            if (residual_active) begin
              error_start <= 1'b1;
              state <= STATE_ERROR;
            end else if (frame_en) begin
              forward_start <= 1'b1;
              state <= STATE_FORWARD;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_ERROR: begin
          if (pass_done) begin
            if (frame_en) begin
              forward_start <= 1'b1;
              state <= STATE_FORWARD;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_FORWARD: begin
          if (pass_done) begin
            multiply_start <= 1'b1;
            multiply_active <= 1'b1;
            state <= STATE_MULTIPLY;
          end
        end
        default: begin
          if (pass_done) begin
            multiply_active <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // the last sample of the previous frame, which may come after the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_seen <= 1'b0;
    end else if (residual_start) begin
      full_seen <= 1'b0;
    end else if (frame_full) begin
      full_seen <= 1'b1;
    end
  end

  // engine occupancy from each boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_cycles <= 16'd0;
      frame_cycles <= 16'd0;
    end else begin
      if ((state == STATE_IDLE) & boundary) begin
        period_cycles <= 16'd1;
      end else if ((state != STATE_IDLE) & (state != STATE_CLEAR) & (period_cycles != 16'hFFFF)) begin
        period_cycles <= period_cycles + 16'd1;
      end
      if ((state != STATE_IDLE) & (state != STATE_CLEAR) & (period_cycles > frame_cycles)) begin
        frame_cycles <= period_cycles;
      end
    end
  end

  // frames completed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else if (residual_done) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // the engine must be free at every frame boundary
  always_ff @(posedge clk) begin
    if (boundary) begin
      assert (state == STATE_IDLE);
    end
  end

endmodule
