module icc_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bank_half,
  input  logic        residual_active,
  input  logic        ref_start,
  input  logic        residual_start,
  input  logic        error_start,
  input  logic        forward_start,
  input  logic        multiply_start,
  output logic        pass_done,
  input  logic        ref_valid,
  input  logic [31:0] ref_data,
  output logic        des_start,
  output logic        y_valid,
  output logic [31:0] y_data,
  input  logic        e_valid,
  input  logic [31:0] e_data,
  output logic        bin_valid,
  output logic        bin_error,
  output logic [7:0]  bin_index,
  output logic [31:0] bin_data,
  input  logic        prod_valid,
  input  logic [31:0] prod_data
);

  localparam logic [2:0] KIND_LOAD = 3'd0;
  localparam logic [2:0] KIND_RESIDUAL = 3'd1;
  localparam logic [2:0] KIND_ERROR = 3'd2;
  localparam logic [2:0] KIND_FORWARD = 3'd3;
  localparam logic [2:0] KIND_MULTIPLY = 3'd4;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_FRONT = 3'd1;
  localparam logic [2:0] PHASE_DRAIN = 3'd2;
  localparam logic [2:0] PHASE_STAGES = 3'd3;
  localparam logic [2:0] PHASE_TAIL = 3'd4;

  localparam logic [1:0] SPAN_16 = 2'd0;
  localparam logic [1:0] SPAN_4 = 2'd1;
  localparam logic [1:0] SPAN_1 = 2'd2;
  localparam logic [1:0] SPAN_PAIR = 2'd3;

  localparam logic [1:0] FORM_FORWARD = 2'd0;
  localparam logic [1:0] FORM_INVERSE = 2'd1;
  localparam logic [1:0] FORM_SPLIT = 2'd2;
  localparam logic [1:0] FORM_MERGE = 2'd3;

  localparam logic [1:0] SHIFT_14 = 2'd0;
  localparam logic [1:0] SHIFT_15 = 2'd1;
  localparam logic [1:0] SHIFT_16 = 2'd2;

  // a radix-2 write lands 6 cycles after its operands are loaded and a stage
  // write 9 cycles after its read, while the next pass reads 3 cycles after
  // pass_done, so these waits keep every read behind the write it needs
  localparam logic [3:0] DRAIN_CYCLES = 4'd5;
  localparam logic [3:0] TAIL_CYCLES = 4'd6;

  // a merge result leaves its lane this many cycles after its slot
  localparam logic [7:0] MERGE_LATENCY = 8'd3;

  function automatic logic [1:0] bank_of(input logic [6:0] position);
    bank_of = {position[6], 1'b0} + position[5:4] + position[3:2] + position[1:0];
  endfunction

  // word address of lane q of a butterfly, within its region
  function automatic logic [4:0] lane_word(input logic [4:0] base_word, input logic [1:0] span, input logic [1:0] lane);
    case (span)
      SPAN_16: lane_word = {base_word[4], lane, base_word[1:0]};
      SPAN_4: lane_word = {base_word[4:2], lane};
      SPAN_1: lane_word = base_word;
      default: lane_word = {lane[1], base_word[3:0]};
    endcase
  endfunction

  // bin order of the split and merge: 0, 128, 64, 32, 96, then k, 128-k, 64-k, 64+k
  function automatic logic [7:0] bin_of_slot(input logic [7:0] slot);
    logic [7:0] prior;
    logic [7:0] group;
    prior = slot - 8'd1;
    group = {2'b00, prior[7:2]};
    case (slot)
      8'd0: bin_of_slot = 8'd0;
      8'd1: bin_of_slot = 8'd128;
      8'd2: bin_of_slot = 8'd64;
      8'd3: bin_of_slot = 8'd32;
      8'd4: bin_of_slot = 8'd96;
      default: begin
        case (prior[1:0])
          2'd0: bin_of_slot = group;
          2'd1: bin_of_slot = 8'd128 - group;
          2'd2: bin_of_slot = 8'd64 - group;
          default: bin_of_slot = 8'd64 + group;
        endcase
      end
    endcase
  endfunction

  // natural frequency index to its position after the last stage
  function automatic logic [6:0] digit_reverse(input logic [6:0] index);
    digit_reverse = {index[0], index[2:1], index[4:3], index[6:5]};
  endfunction

  function automatic logic [33:0] pair_sum(input logic [31:0] first, input logic [31:0] second);
    logic [16:0] sum_re;
    logic [16:0] sum_im;
    sum_re = {first[15], first[15:0]} + {second[15], second[15:0]};
    sum_im = {first[31], first[31:16]} - {second[31], second[31:16]};
    pair_sum = {sum_im, sum_re};
  endfunction

  function automatic logic [33:0] pair_difference(input logic [31:0] first, input logic [31:0] second);
    logic [16:0] difference_re;
    logic [16:0] difference_im;
    difference_re = {first[15], first[15:0]} - {second[15], second[15:0]};
    difference_im = {first[31], first[31:16]} + {second[31], second[31:16]};
    pair_difference = {difference_im, difference_re};
  endfunction

  // pass control
  logic [2:0] kind;
  logic [2:0] phase;
  logic [6:0] pair_count;
  logic [6:0] beat_count;
  logic       beat_odd;
  logic [7:0] read_count;
  logic       split_launch_phase;
  logic [1:0] stage;
  logic [4:0] step;
  logic [3:0] wait_count;
  logic       start;
  logic [2:0] start_kind;
  logic       other_half;
  logic       chain_half;

  // stream inputs
  logic        ref_valid_q;
  logic        e_valid_q;
  logic        prod_valid_q;
  logic [31:0] ref_word;
  logic [31:0] ref_hold;
  logic [31:0] e_word;
  logic [31:0] prod_word;
  logic [31:0] prod_previous;
  logic [31:0] prod_oldest;

  // merge
  logic       merge_run;
  logic       merge_seen;
  logic [7:0] merge_count;
  logic [7:0] merge_bin;
  logic       merge_slot;
  logic [1:0] merge_select;
  logic [7:0] pair_slot;
  logic [6:0] pair_group;
  logic       merge_pair;
  logic [1:0] merge_pair_form;
  logic [6:0] merge_pair_base;

  // issue
  logic       issue_stage;
  logic       issue_y;
  logic       issue_split;
  logic       issue_single;
  logic       launch_split;
  logic [7:0] launch_slot;
  logic [7:0] launch_bin;
  logic       issue_pair;
  logic [6:0] issue_base;
  logic [1:0] issue_span;
  logic [2:0] issue_source;
  logic [2:0] issue_region;
  logic [1:0] issue_rotation;
  logic [6:0] single_position;
  // bin 128 reads Z(0), so bit 7 of the bin index is dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] read_bin_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] pair_position;
  logic [2:0] pair_region;
  logic [31:0] pair_first;
  logic [31:0] pair_second;
  logic       front_last;

  // read side, issue to capture
  logic [3:0][4:0]  issue_word;
  logic [3:0]       read_enable;
  logic [2:0]       read_source;
  logic [3:0][2:0]  read_lane_bits;
  logic [1:0][1:0]  read_parity_bits;
  logic [3:0][7:0]  read_address;
  logic [3:0][31:0] read_data;
  logic [3:0][31:0] capture;
  logic [2:0]       read_stage;
  logic [2:0]       read_word;
  logic [2:0]       read_zero;
  logic [2:0]       read_y;
  logic [2:0]       read_first;
  logic [2:0]       read_split;
  logic [2:0]       read_error;
  logic [2:0]       read_inverse;
  logic [2:0][1:0]  read_rotation;
  logic [2:0][6:0]  read_base;
  logic [1:0]       read_span_first;
  logic [2:1][1:0]  read_span;
  logic [2:0][2:0]  read_region;
  logic [2:0][7:0]  read_slot;
  logic [2:0][7:0]  read_bin;

  // operation pipeline, operand stage (index 0) to result stage (index 4)
  logic [3:0][31:0] operand;
  logic [31:0]      single_word;
  logic [31:0]      split_previous;
  logic [31:0]      split_oldest;
  logic [4:0]       op_write;
  logic [4:0]       op_pair;
  logic [1:0]       op_inverse;
  logic [4:0][6:0]  op_base;
  logic [4:0][1:0]  op_span;
  logic [4:0][2:0]  op_region;
  logic [4:0]       op_split;
  logic [4:0]       op_error;
  logic [1:0][7:0]  op_slot;
  logic [4:0][7:0]  op_bin;
  logic [2:0]       op_merge;

  // butterfly adders
  logic [16:0] partial_re [4];
  logic [16:0] partial_im [4];
  logic [17:0] butterfly_re [4];
  logic [17:0] butterfly_im [4];

  // twiddle angles
  logic [7:0]       stage_angle;
  logic [7:0]       angle_single;
  logic [7:1]       angle_double;
  logic [7:2]       angle_triple;
  logic [3:1][7:0]  angle;
  logic [1:0]       split_form;
  logic [1:0]       lane_form;
  logic             main_inverse;
  logic [1:0]       main_form;
  logic [7:0]       merge_angle;
  logic [1:0]       merge_form;
  logic [3:1][15:0] table_re;
  logic [3:1][15:0] table_im;

  // lane inputs and results
  logic [3:0][35:0] lane_operand;
  logic [3:0][31:0] lane_twiddle;
  logic             split_fused;
  logic             merge_fused;
  logic [33:0]      split_fused_value;
  logic [33:0]      merge_fused_value;
  logic [3:0]       lane_fused;
  logic [3:0][33:0] lane_fused_value;
  logic [1:0]       main_lane_shift;
  logic [1:0]       split_lane_shift;
  logic [1:0]       merge_lane_shift;
  logic [3:0][1:0]  lane_shift;
  logic [3:0][31:0] lane_result;
  logic [31:0]      split_second;
  logic [31:0]      merge_second;
  logic [33:0]      split_sum;
  logic [33:0]      split_difference;
  logic [33:0]      merge_sum;
  logic [33:0]      merge_difference;
  logic [1:0]       main_shift;

  // write side
  logic [3:0][4:0]  result_word;
  logic [1:0]       write_parity_enable;
  logic [3:0]       write_enable;
  logic [2:0]       write_region;
  logic [3:0][2:0]  write_lane_bits;
  logic [1:0][1:0]  write_parity_bits;
  logic [3:0][7:0]  write_address;
  logic [3:0][31:0] write_data;
  logic [1:0]       write_rotation;

  // earlier merge results
  logic [31:0] merge_result_1;
  logic [31:0] merge_result_2;
  logic [31:0] merge_result_3;

  logic engine_clock;
  logic engine_enable;

  // clock gate
  assign engine_enable = (phase != PHASE_IDLE) | (|read_stage) | (|read_word) | (|read_split) | (|op_write) | (|op_split) | (|op_merge);

  icc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(engine_enable),
    .scan_en(scan_en),
    .gclk(engine_clock)
  );

  // pass start
  assign start = ref_start | residual_start | error_start | forward_start | multiply_start;

  always_comb begin
    if (ref_start) begin
      start_kind = KIND_LOAD;
    end else if (residual_start) begin
      start_kind = KIND_RESIDUAL;
    end else if (error_start) begin
      start_kind = KIND_ERROR;
    end else if (forward_start) begin
      start_kind = KIND_FORWARD;
    end else begin
      start_kind = KIND_MULTIPLY;
    end
  end

  // bank halves: the frame being loaded uses one half for its forward
  // transform, and its inverse transform and the error transform of the
  // previous frame use the other
  assign other_half = ~bank_half;
  assign chain_half = kind == KIND_FORWARD ? bank_half : other_half;

  // issue decode
  assign issue_stage = phase == PHASE_STAGES;
  assign issue_y = (phase == PHASE_FRONT) & (kind == KIND_RESIDUAL) & ~read_count[6];
  // one read past the last bin shifts the last pair into place
  assign issue_split = (phase == PHASE_FRONT) & (read_count <= 8'd129) & ((kind == KIND_MULTIPLY) | ((kind == KIND_ERROR) & ~split_launch_phase));
  assign issue_single = issue_split | (issue_y & residual_active);

  // the error split runs at half rate, launching each bin one cycle after its read
  assign launch_split = (phase == PHASE_FRONT) & ((kind == KIND_MULTIPLY) ? (read_count <= 8'd128) : ((kind == KIND_ERROR) & split_launch_phase));
  assign launch_slot = kind == KIND_MULTIPLY ? read_count : read_count - 8'd1;
  assign launch_bin = bin_of_slot(launch_slot);

  assign read_bin_index = bin_of_slot(read_count);

  always_comb begin
    if (kind == KIND_RESIDUAL) begin
      single_position = digit_reverse({1'b1, read_count[5:0]});
    end else begin
      single_position = digit_reverse(read_bin_index[6:0]);
    end
  end

  always_comb begin
    case (stage)
      2'd0: issue_base = {step[4], 2'b00, step[3:0]};
      2'd1: issue_base = {step[4:2], 2'b00, step[1:0]};
      default: issue_base = {step[4:0], 2'b00};
    endcase
  end

  assign issue_span = issue_stage ? stage : SPAN_1;
  assign issue_source = issue_stage ? {chain_half, stage} : {kind == KIND_ERROR ? other_half : bank_half, 2'b11};
  assign issue_region = {chain_half, stage + 2'd1};
  assign issue_rotation = issue_stage ? bank_of(issue_base) : bank_of(single_position);

  // merge schedule: slot i is formed while merge_count is i, and its
  // inverse radix-2 pair is issued when its result leaves the lane
  assign merge_slot = merge_run & (merge_count <= 8'd128) & (merge_count != 8'd1);

  always_comb begin
    if (merge_count == 8'd0) begin
      merge_select = 2'd0;
    end else if (merge_count == 8'd2) begin
      merge_select = 2'd1;
    end else if (merge_count[0]) begin
      merge_select = 2'd0;
    end else begin
      merge_select = 2'd2;
    end
  end

  always_comb begin
    case (merge_select)
      2'd0: merge_second = prod_word;
      2'd1: merge_second = prod_previous;
      default: merge_second = prod_oldest;
    endcase
  end

  assign pair_slot = merge_count - MERGE_LATENCY;
  assign pair_group = {1'b0, pair_slot[7:2]} - {6'd0, ~|pair_slot[1:0]};

  always_comb begin
    merge_pair = 1'b0;
    merge_pair_form = 2'd0;
    merge_pair_base = 7'd0;
    if (merge_run & (merge_count >= MERGE_LATENCY)) begin
      if (pair_slot == 8'd2) begin
        merge_pair = 1'b1;
        merge_pair_form = 2'd0;
        merge_pair_base = 7'd0;
      end else if (pair_slot == 8'd4) begin
        merge_pair = 1'b1;
        merge_pair_form = 2'd1;
        merge_pair_base = 7'd32;
      end else if ((pair_slot >= 8'd5) & (pair_slot <= 8'd128)) begin
        merge_pair = pair_slot[1] ~^ pair_slot[0];
        merge_pair_form = pair_slot[0] ? 2'd2 : 2'd3;
        merge_pair_base = pair_slot[0] ? 7'd64 - pair_group : pair_group;
      end
    end
  end

  // radix-2 pairs: reference beats, error beats or merge results
  always_comb begin
    pair_first = ref_hold;
    pair_second = ref_word;
    issue_pair = 1'b0;
    pair_position = {1'b0, pair_count[5:0]};
    pair_region = {other_half, 2'b00};
    case (kind)
      KIND_LOAD: begin
        issue_pair = (phase == PHASE_FRONT) & ref_valid_q & beat_odd;
        pair_region = {bank_half, 2'b00};
      end
      KIND_RESIDUAL: begin
        pair_first = 32'd0;
        pair_second = e_word;
        issue_pair = (phase == PHASE_FRONT) & e_valid_q & residual_active;
      end
      KIND_MULTIPLY: begin
        issue_pair = (phase == PHASE_FRONT) & merge_pair;
        pair_position = merge_pair_base;
        case (merge_pair_form)
          2'd0: pair_first = merge_result_2;
          2'd1: pair_first = merge_result_1;
          2'd2: pair_first = lane_result[3];
          default: pair_first = merge_result_3;
        endcase
        pair_second = merge_pair_form == 2'd2 ? merge_result_1 : lane_result[3];
      end
      default: begin
        issue_pair = 1'b0;
      end
    endcase
  end

  // last event of the front phase
  always_comb begin
    case (kind)
      KIND_LOAD: front_last = issue_pair & (pair_count == 7'd63);
      KIND_RESIDUAL: front_last = e_valid_q & (beat_count == 7'd63);
      KIND_ERROR: front_last = issue_split & (read_count == 8'd129);
      default: front_last = issue_pair & (pair_count == 7'd63);
    endcase
  end

  // pass sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= KIND_LOAD;
      phase <= PHASE_IDLE;
      pair_count <= 7'd0;
      beat_count <= 7'd0;
      beat_odd <= 1'b0;
      read_count <= 8'd0;
      split_launch_phase <= 1'b0;
      stage <= 2'd0;
      step <= 5'd0;
      wait_count <= 4'd0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            kind <= start_kind;
            phase <= forward_start ? PHASE_STAGES : PHASE_FRONT;
            pair_count <= 7'd0;
            beat_count <= 7'd0;
            beat_odd <= 1'b0;
            read_count <= 8'd0;
            split_launch_phase <= 1'b0;
            stage <= 2'd0;
            step <= 5'd0;
          end
        end
        PHASE_FRONT: begin
          if (ref_valid_q) begin
            beat_odd <= ~beat_odd;
          end
          if (e_valid_q) begin
            beat_count <= beat_count + 7'd1;
          end
          if (kind == KIND_ERROR) begin
            split_launch_phase <= ~split_launch_phase;
          end
          if (issue_y | issue_split) begin
            read_count <= read_count + 8'd1;
          end
          if (issue_pair) begin
            pair_count <= pair_count + 7'd1;
          end
          if (front_last) begin
            if ((kind == KIND_MULTIPLY) | ((kind == KIND_RESIDUAL) & residual_active)) begin
              phase <= PHASE_DRAIN;
              wait_count <= 4'd0;
            end else begin
              phase <= PHASE_IDLE;
              pass_done <= 1'b1;
            end
          end
        end
        PHASE_DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == DRAIN_CYCLES - 4'd1) begin
            phase <= PHASE_STAGES;
            stage <= 2'd0;
            step <= 5'd0;
          end
        end
        PHASE_STAGES: begin
          step <= step + 5'd1;
          if (step == 5'd31) begin
            stage <= stage + 2'd1;
            if (stage == 2'd2) begin
              phase <= PHASE_TAIL;
              wait_count <= 4'd0;
            end
          end
        end
        default: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == TAIL_CYCLES - 4'd1) begin
            phase <= PHASE_IDLE;
            pass_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // merge counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_run <= 1'b0;
      merge_seen <= 1'b0;
      merge_count <= 8'd0;
      merge_bin <= 8'd0;
    end else begin
      if (start) begin
        merge_seen <= 1'b0;
      end
      if ((kind == KIND_MULTIPLY) & (phase == PHASE_FRONT) & prod_valid_q & ~merge_seen) begin
        merge_seen <= 1'b1;
        merge_run <= 1'b1;
        merge_count <= 8'd0;
        merge_bin <= 8'd0;
      end else if (merge_run) begin
        merge_count <= merge_count + 8'd1;
        merge_bin <= bin_of_slot(merge_count + 8'd1);
        if (merge_count == 8'd128 + MERGE_LATENCY) begin
          merge_run <= 1'b0;
        end
      end
    end
  end

  // stream input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid_q <= 1'b0;
      e_valid_q <= 1'b0;
      prod_valid_q <= 1'b0;
    end else begin
      ref_valid_q <= ref_valid;
      e_valid_q <= e_valid;
      prod_valid_q <= prod_valid;
    end
  end

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      ref_word <= 32'd0;
      ref_hold <= 32'd0;
      e_word <= 32'd0;
      prod_word <= 32'd0;
      prod_previous <= 32'd0;
      prod_oldest <= 32'd0;
    end else begin
      ref_word <= ref_data;
      if (ref_valid_q & ~beat_odd) begin
        ref_hold <= ref_word;
      end
      e_word <= e_data;
      prod_word <= prod_data;
      prod_previous <= prod_word;
      prod_oldest <= prod_previous;
    end
  end

  // read issue
  // bits 2 and 0 of a lane's word follow the parity of its bank and the
  // region bits are common, so the banks share those address flops
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      issue_word[b] = lane_word(issue_stage ? issue_base[6:2] : single_position[6:2], issue_span, 2'(b) - issue_rotation);
      read_address[b] = {read_source, read_lane_bits[b][2:1], read_parity_bits[b % 2][1], read_lane_bits[b][0], read_parity_bits[b % 2][0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 4'd0;
      read_source <= 3'd0;
      read_lane_bits <= '0;
      read_parity_bits <= '0;
      read_stage <= 3'd0;
      read_word <= 3'd0;
      read_zero <= 3'd0;
      read_y <= 3'd0;
      read_first <= 3'd0;
      read_split <= 3'd0;
      read_error <= 3'd0;
      read_inverse <= 3'd0;
      read_rotation <= '0;
      read_base <= '0;
      read_span <= '0;
      read_region <= '0;
      read_slot <= '0;
      read_bin <= '0;
    end else begin
      read_source <= issue_source;
      for (int b = 0; b < 4; b++) begin
        read_enable[b] <= issue_stage | (issue_single & (issue_rotation == 2'(b)));
        read_lane_bits[b] <= {issue_word[b][4:3], issue_word[b][1]};
      end
      for (int p = 0; p < 2; p++) begin
        read_parity_bits[p] <= {issue_word[p][2], issue_word[p][0]};
      end
      read_stage <= {read_stage[1:0], issue_stage};
      read_word <= {read_word[1:0], issue_split | issue_y};
      read_zero <= {read_zero[1:0], issue_y & ~residual_active};
      read_y <= {read_y[1:0], issue_y};
      read_first <= {read_first[1:0], read_count == 8'd0};
      read_split <= {read_split[1:0], launch_split};
      read_error <= {read_error[1:0], kind == KIND_ERROR};
      read_inverse <= {read_inverse[1:0], kind == KIND_MULTIPLY};
      read_rotation <= {read_rotation[1:0], issue_rotation};
      read_base <= {read_base[1:0], issue_base};
      read_span <= {read_span[1], read_span_first};
      read_region <= {read_region[1:0], issue_region};
      read_slot <= {read_slot[1:0], launch_slot};
      read_bin <= {read_bin[1:0], launch_bin};
    end
  end

  // the span of a stage read is its stage, which the low source bits hold
  assign read_span_first = read_stage[0] ? read_source[1:0] : SPAN_1;

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [31:0] unused_rdata;
    icc_sram_2p_256x32 u_bank (
      .clk(clk),
      .a_read(read_enable[b]),
      .a_write(1'b0),
      .a_addr(read_address[b]),
      .a_wdata(32'd0),
      .a_rdata(read_data[b]),
      .b_read(1'b0),
      .b_write(write_enable[b]),
      .b_addr(write_address[b]),
      .b_wdata(write_data[b]),
      .b_rdata(unused_rdata)
    );
  end

  // capture at the bank pins, then the read permutation
  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
      operand <= '0;
      single_word <= 32'd0;
      split_previous <= 32'd0;
      split_oldest <= 32'd0;
    end else begin
      capture <= read_data;
      for (int q = 0; q < 4; q++) begin
        operand[q] <= capture[2'(q) + read_rotation[2]];
      end
      if (issue_pair) begin
        operand[0] <= pair_first;
        operand[1] <= pair_second;
        operand[2] <= 32'd0;
        operand[3] <= 32'd0;
      end
      if (read_word[2]) begin
        single_word <= read_zero[2] ? 32'd0 : capture[read_rotation[2]];
        split_previous <= single_word;
        split_oldest <= split_previous;
      end
    end
  end

  assign y_data = single_word;

  // operation control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_write <= 5'd0;
      op_pair <= 5'd0;
      op_inverse <= 2'd0;
      op_error <= 5'd0;
      op_base <= '0;
      op_span <= '0;
      op_region <= '0;
      op_split <= 5'd0;
      op_slot <= '0;
      op_bin <= '0;
      op_merge <= 3'd0;
      y_valid <= 1'b0;
      des_start <= 1'b0;
    end else begin
      op_write <= {op_write[3:0], read_stage[2] | issue_pair};
      op_pair <= {op_pair[3:0], issue_pair};
      op_inverse <= {op_inverse[0], issue_pair ? kind == KIND_MULTIPLY : read_inverse[2]};
      op_error <= {op_error[3:0], read_split[2] & read_error[2]};
      op_base <= {op_base[3:0], issue_pair ? pair_position : read_base[2]};
      op_span <= {op_span[3:0], issue_pair ? SPAN_PAIR : read_span[2]};
      op_region <= {op_region[3:0], issue_pair ? pair_region : read_region[2]};
      op_split <= {op_split[3:0], read_split[2]};
      op_slot <= {op_slot[0], read_slot[2]};
      op_bin <= {op_bin[3:0], read_bin[2]};
      op_merge <= {op_merge[1:0], merge_slot};
      y_valid <= read_y[2];
      des_start <= read_y[2] & read_first[2];
    end
  end

  assign bin_valid = op_split[4];
  assign bin_error = op_error[4];
  assign bin_index = op_bin[4];
  assign bin_data = lane_result[1];

  // twiddle angles, in steps of pi/128
  always_comb begin
    case (op_span[0])
      SPAN_16: stage_angle = {2'b00, op_base[0][3:0], 2'b00};
      SPAN_4: stage_angle = {2'b00, op_base[0][1:0], 4'd0};
      default: stage_angle = 8'd0;
    endcase
  end

  assign split_form = op_split[0] ? FORM_SPLIT : (op_inverse[0] ? FORM_INVERSE : FORM_FORWARD);
  assign merge_angle = merge_slot ? merge_bin : angle[3];
  assign merge_form = merge_slot ? FORM_MERGE : main_form;

  // first butterfly adders
  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        partial_re[q] <= 17'd0;
        partial_im[q] <= 17'd0;
      end
      angle_single <= 8'd0;
      angle_double <= 7'd0;
      angle_triple <= 6'd0;
      lane_form <= FORM_FORWARD;
      main_inverse <= 1'b0;
    end else begin
      partial_re[0] <= {operand[0][15], operand[0][15:0]} + {operand[2][15], operand[2][15:0]};
      partial_im[0] <= {operand[0][31], operand[0][31:16]} + {operand[2][31], operand[2][31:16]};
      partial_re[1] <= {operand[0][15], operand[0][15:0]} - {operand[2][15], operand[2][15:0]};
      partial_im[1] <= {operand[0][31], operand[0][31:16]} - {operand[2][31], operand[2][31:16]};
      partial_re[2] <= {operand[1][15], operand[1][15:0]} + {operand[3][15], operand[3][15:0]};
      partial_im[2] <= {operand[1][31], operand[1][31:16]} + {operand[3][31], operand[3][31:16]};
      partial_re[3] <= {operand[1][15], operand[1][15:0]} - {operand[3][15], operand[3][15:0]};
      partial_im[3] <= {operand[1][31], operand[1][31:16]} - {operand[3][31], operand[3][31:16]};
      angle_single <= op_split[0] ? op_bin[0] : stage_angle;
      angle_double <= op_pair[0] ? op_base[0][6:0] : stage_angle[6:0];
      angle_triple <= stage_angle[7:2] + {stage_angle[6:2], 1'b0};
      lane_form <= split_form;
      main_inverse <= op_inverse[0];
    end
  end

  // the double angle is even and the triple angle a multiple of four
  assign angle[1] = angle_single;
  assign angle[2] = {angle_double, 1'b0};
  assign angle[3] = {angle_triple, 2'b00};
  assign main_form = main_inverse ? FORM_INVERSE : FORM_FORWARD;

  // second butterfly adders
  always_comb begin
    butterfly_re[0] = {partial_re[0][16], partial_re[0]} + {partial_re[2][16], partial_re[2]};
    butterfly_im[0] = {partial_im[0][16], partial_im[0]} + {partial_im[2][16], partial_im[2]};
    butterfly_re[2] = {partial_re[0][16], partial_re[0]} - {partial_re[2][16], partial_re[2]};
    butterfly_im[2] = {partial_im[0][16], partial_im[0]} - {partial_im[2][16], partial_im[2]};
    if (op_inverse[1]) begin
      butterfly_re[1] = {partial_re[1][16], partial_re[1]} - {partial_im[3][16], partial_im[3]};
      butterfly_im[1] = {partial_im[1][16], partial_im[1]} + {partial_re[3][16], partial_re[3]};
      butterfly_re[3] = {partial_re[1][16], partial_re[1]} + {partial_im[3][16], partial_im[3]};
      butterfly_im[3] = {partial_im[1][16], partial_im[1]} - {partial_re[3][16], partial_re[3]};
    end else begin
      butterfly_re[1] = {partial_re[1][16], partial_re[1]} + {partial_im[3][16], partial_im[3]};
      butterfly_im[1] = {partial_im[1][16], partial_im[1]} - {partial_re[3][16], partial_re[3]};
      butterfly_re[3] = {partial_re[1][16], partial_re[1]} - {partial_im[3][16], partial_im[3]};
      butterfly_im[3] = {partial_im[1][16], partial_im[1]} + {partial_re[3][16], partial_re[3]};
    end
  end

  // split and merge pairs
  always_comb begin
    if (op_slot[1] <= 8'd2) begin
      split_second = split_previous;
    end else if (op_slot[1][0]) begin
      split_second = single_word;
    end else begin
      split_second = split_oldest;
    end
  end

  assign split_sum = pair_sum(split_previous, split_second);
  assign split_difference = pair_difference(split_previous, split_second);
  assign merge_sum = pair_sum(prod_previous, merge_second);
  assign merge_difference = pair_difference(prod_previous, merge_second);

  assign main_shift = op_inverse[1] ? SHIFT_14 : (op_pair[1] ? SHIFT_15 : SHIFT_16);

  // twiddle tables, lane 0 needs none
  icc_fft_twiddle u_twiddle_1 (
    .angle(angle[1]),
    .form(lane_form),
    .twiddle_re(table_re[1]),
    .twiddle_im(table_im[1])
  );

  icc_fft_twiddle u_twiddle_2 (
    .angle(angle[2]),
    .form(main_form),
    .twiddle_re(table_re[2]),
    .twiddle_im(table_im[2])
  );

  icc_fft_twiddle u_twiddle_3 (
    .angle(merge_angle),
    .form(merge_form),
    .twiddle_re(table_re[3]),
    .twiddle_im(table_im[3])
  );

  // lane operands
  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane_operand <= '0;
      lane_twiddle <= '0;
      split_fused <= 1'b0;
      merge_fused <= 1'b0;
      split_fused_value <= '0;
      merge_fused_value <= '0;
      main_lane_shift <= 2'd0;
      split_lane_shift <= 2'd0;
      merge_lane_shift <= 2'd0;
    end else begin
      lane_operand[0] <= {butterfly_im[0], butterfly_re[0]};
      lane_operand[1] <= op_split[1] ? {split_difference[33], split_difference[33:17], split_difference[16], split_difference[16:0]} : {butterfly_im[1], butterfly_re[1]};
      lane_operand[2] <= {butterfly_im[2], butterfly_re[2]};
      lane_operand[3] <= merge_slot ? {merge_difference[33], merge_difference[33:17], merge_difference[16], merge_difference[16:0]} : {butterfly_im[3], butterfly_re[3]};
      lane_twiddle[1] <= {table_im[1], table_re[1]};
      lane_twiddle[2] <= {table_im[2], table_re[2]};
      lane_twiddle[3] <= {table_im[3], table_re[3]};
      split_fused <= op_split[1];
      merge_fused <= merge_slot;
      split_fused_value <= split_sum;
      merge_fused_value <= merge_sum;
      main_lane_shift <= main_shift;
      split_lane_shift <= op_split[1] ? SHIFT_16 : main_shift;
      merge_lane_shift <= merge_slot ? SHIFT_14 : main_shift;
    end
  end

  // lanes 1 and 3 take the split and merge sums, lanes 0 and 2 share one shift
  assign lane_fused = {merge_fused, 1'b0, split_fused, 1'b0};
  assign lane_fused_value = {merge_fused_value, 34'd0, split_fused_value, 34'd0};
  assign lane_shift = {merge_lane_shift, main_lane_shift, split_lane_shift, main_lane_shift};

  // lanes: products, combine, round and saturate
  for (genvar l = 0; l < 4; l++) begin : g_lane
    icc_fft_lane #(
      .MULTIPLY(l != 0),
      .FUSED(l % 2 == 1)
    ) u_lane (
      .clk(engine_clock),
      .rst_n(rst_n),
      .operand_re(lane_operand[l][17:0]),
      .operand_im(lane_operand[l][35:18]),
      .twiddle_re(lane_twiddle[l][15:0]),
      .twiddle_im(lane_twiddle[l][31:16]),
      .fused(lane_fused[l]),
      .fused_re(lane_fused_value[l][16:0]),
      .fused_im(lane_fused_value[l][33:17]),
      .shift(lane_shift[l]),
      .result_re(lane_result[l][15:0]),
      .result_im(lane_result[l][31:16])
    );
  end

  // merge results held for the inverse radix-2 pairs
  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      merge_result_1 <= 32'd0;
      merge_result_2 <= 32'd0;
      merge_result_3 <= 32'd0;
    end else begin
      merge_result_1 <= lane_result[3];
      merge_result_2 <= merge_result_1;
      merge_result_3 <= merge_result_2;
    end
  end

  // write permutation
  // a radix-2 pair writes two banks of one parity, so the enables and address
  // bits 2 and 0 are shared by parity as on the read side
  assign write_rotation = bank_of(op_base[4]);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      result_word[b] = lane_word(op_base[4][6:2], op_span[4], 2'(b) - write_rotation);
      write_enable[b] = write_parity_enable[b % 2];
      write_address[b] = {write_region, write_lane_bits[b][2:1], write_parity_bits[b % 2][1], write_lane_bits[b][0], write_parity_bits[b % 2][0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_parity_enable <= 2'd0;
      write_region <= 3'd0;
      write_lane_bits <= '0;
      write_parity_bits <= '0;
    end else begin
      write_region <= op_region[4];
      for (int b = 0; b < 4; b++) begin
        write_lane_bits[b] <= {result_word[b][4:3], result_word[b][1]};
      end
      for (int p = 0; p < 2; p++) begin
        write_parity_enable[p] <= op_write[4] & (~op_pair[4] | (2'(p) == write_rotation) | (2'(p) == write_rotation + 2'd2));
        write_parity_bits[p] <= {result_word[p][2], result_word[p][0]};
      end
    end
  end

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        write_data[b] <= lane_result[2'(b) - write_rotation];
      end
    end
  end

  // a bank never reads and writes one word in the same cycle
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_enable[b] & write_enable[b]) begin
        assert (read_address[b] != write_address[b]);
      end
    end
  end

endmodule
