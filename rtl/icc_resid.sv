module icc_resid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        y_valid,
  input  logic [31:0] y_data,
  input  logic        des_valid,
  input  logic [31:0] des_data,
  output logic        e_valid,
  output logic [31:0] e_data,
  output logic        pass_done,
  output logic [31:0] err_energy,
  output logic        ev_sat,
  input  logic        sample_valid,
  output logic        res_valid,
  output logic [15:0] res_data
);

  localparam int HELD_DEPTH = 16;
  localparam int QUEUE_DEPTH = 16;
  localparam logic [7:0] OUTPUT_START = 8'd96;

  logic        y_valid_port;
  logic [31:0] y_data_port;
  logic        des_valid_port;
  logic [31:0] des_data_port;
  logic        sample_port;

  logic [31:0] held_beats [HELD_DEPTH];
  logic [3:0]  held_write;
  logic [3:0]  held_read;
  logic [4:0]  held_count;
  logic        held_des;
  logic        held_any;
  logic [31:0] held_head;
  logic        take_held_x;
  logic        take_held_y;
  logic        push_des;
  logic        push_y;
  logic        held_push;
  logic        held_pop;
  logic        pair_formed;

  logic        pair_valid;
  logic [31:0] pair_x;
  logic [31:0] pair_y;
  logic        pair_first;
  logic        pair_last;
  logic [5:0]  pair_index;

  logic signed [16:0] difference_even;
  logic signed [16:0] difference_odd;
  logic signed [15:0] residual_even;
  logic signed [15:0] residual_odd;
  logic               clipped_even;
  logic               clipped_odd;
  logic               e_first;
  logic               e_last;
  logic               e_saturated;

  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic        square_saturated;
  logic [30:0] square_even;
  logic [30:0] square_odd;

  logic        energy_valid;
  logic        energy_first;
  logic        energy_last;
  logic        energy_saturated;
  logic [31:0] energy_pair;

  logic [37:0] energy_sum;
  logic        saturation_seen;
  logic        sum_done;

  logic [15:0] queue_words [QUEUE_DEPTH];
  logic [2:0]  queue_pair;
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic [3:0]  queue_read_next;
  logic        write_b;
  logic        write_a;
  logic [1:0]  words_out;
  logic [7:0]  word_addr;
  logic [7:0]  word_addr_next;

  logic        primed;
  logic [7:0]  read_addr;
  logic        read_issue;
  logic        read_issued;

  logic [15:0] a_rdata;

  // Squares are summed from the cross products of the low 15 bits, each taken
  // once, which costs about two thirds of a general product. With s the sign,
  // e^2 = low^2 + s 2^30 - s low 2^16, and the last term is added modulo 2^32.
  // Bit 1 of a square is always zero and is left out of the result.
  function automatic logic [30:0] square(input logic [15:0] value);
    logic [31:0] total;
    logic [31:0] row;
    total = '0;
    for (int i = 0; i < 14; i++) begin
      row = '0;
      for (int j = i + 1; j < 15; j++) begin
        row[i + j + 1] = value[i] & value[j];
      end
      total = total + row;
    end
    row = '0;
    for (int i = 0; i < 15; i++) begin
      row[2 * i] = value[i];
    end
    row[30] = value[15];
    total = total + row;
    row = value[15] ? {1'b1, ~value[14:0], 16'd0} : '0;
    total = total + row;
    row = '0;
    row[16] = value[15];
    total = total + row;
    return {total[31:2], total[0]};
  endfunction

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid_port <= 1'b0;
      y_data_port <= '0;
      des_valid_port <= 1'b0;
      des_data_port <= '0;
      sample_port <= 1'b0;
    end else begin
      y_valid_port <= y_valid;
      y_data_port <= y_data;
      des_valid_port <= des_valid;
      des_data_port <= des_data;
      sample_port <= sample_valid;
    end
  end

  // pairing of the y and des streams
  // Only the stream that runs ahead is held, so one buffer serves both.
  assign held_any = (held_count != 5'd0);
  assign held_head = held_beats[held_read];
  assign take_held_x = held_any & held_des;
  assign take_held_y = held_any & ~held_des;
  assign held_pop = (y_valid_port & take_held_x) | (des_valid_port & take_held_y);
  assign push_des = des_valid_port & (y_valid_port ? take_held_x : ~take_held_y);
  assign push_y = y_valid_port & (des_valid_port ? take_held_y : ~take_held_x);
  assign held_push = push_des | push_y;
  assign pair_formed = (y_valid_port & des_valid_port) | held_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HELD_DEPTH; i++) begin
        held_beats[i] <= '0;
      end
    end else if (held_push) begin
      held_beats[held_write] <= push_des ? des_data_port : y_data_port;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write <= '0;
      held_read <= '0;
      held_count <= '0;
      held_des <= 1'b0;
    end else begin
      if (held_push) begin
        held_write <= held_write + 4'd1;
        held_des <= push_des;
      end
      if (held_pop) begin
        held_read <= held_read + 4'd1;
      end
      if (held_push && !held_pop) begin
        assert (held_count != 5'(HELD_DEPTH));
        held_count <= held_count + 5'd1;
      end else if (held_pop && !held_push) begin
        held_count <= held_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_x <= '0;
      pair_y <= '0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_index <= '0;
    end else begin
      pair_valid <= pair_formed;
      if (pair_formed) begin
        pair_x <= take_held_x ? held_head : des_data_port;
        pair_y <= take_held_y ? held_head : y_data_port;
        pair_first <= (pair_index == 6'd0);
        pair_last <= (pair_index == 6'd63);
        pair_index <= pair_index + 6'd1;
      end
    end
  end

  // residual
  assign difference_even = 17'(signed'(pair_x[15:0])) - 17'(signed'(pair_y[15:0]));
  assign difference_odd = 17'(signed'(pair_x[31:16])) - 17'(signed'(pair_y[31:16]));
  assign clipped_even = (difference_even[16] != difference_even[15]);
  assign clipped_odd = (difference_odd[16] != difference_odd[15]);
  assign residual_even = clipped_even ? {difference_even[16], {15{~difference_even[16]}}} : difference_even[15:0];
  assign residual_odd = clipped_odd ? {difference_odd[16], {15{~difference_odd[16]}}} : difference_odd[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_data <= '0;
      e_first <= 1'b0;
      e_last <= 1'b0;
      e_saturated <= 1'b0;
    end else begin
      e_valid <= pair_valid;
      if (pair_valid) begin
        e_data <= {residual_odd, residual_even};
        e_first <= pair_first;
        e_last <= pair_last;
        e_saturated <= clipped_even | clipped_odd;
      end
    end
  end

  // error energy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      square_saturated <= 1'b0;
      square_even <= '0;
      square_odd <= '0;
    end else begin
      square_valid <= e_valid;
      if (e_valid) begin
        square_first <= e_first;
        square_last <= e_last;
        square_saturated <= e_saturated;
        square_even <= square(e_data[15:0]);
        square_odd <= square(e_data[31:16]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      energy_first <= 1'b0;
      energy_last <= 1'b0;
      energy_saturated <= 1'b0;
      energy_pair <= '0;
    end else begin
      energy_valid <= square_valid;
      if (square_valid) begin
        energy_first <= square_first;
        energy_last <= square_last;
        energy_saturated <= square_saturated;
        energy_pair <= {square_even[30:1], 1'b0, square_even[0]} + {square_odd[30:1], 1'b0, square_odd[0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_sum <= '0;
      saturation_seen <= 1'b0;
      sum_done <= 1'b0;
    end else begin
      sum_done <= energy_valid & energy_last;
      if (energy_valid && energy_first) begin
        energy_sum <= {6'd0, energy_pair};
        saturation_seen <= energy_saturated;
      end else if (energy_valid) begin
        energy_sum <= energy_sum + {6'd0, energy_pair};
        saturation_seen <= saturation_seen | energy_saturated;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_energy <= '0;
      pass_done <= 1'b0;
      ev_sat <= 1'b0;
    end else begin
      pass_done <= sum_done;
      ev_sat <= sum_done & saturation_seen;
      if (sum_done && energy_sum[37]) begin
        err_energy <= '1;
      end else if (sum_done) begin
        err_energy <= energy_sum[36:5];
      end
    end
  end

  // residual write queue
  // A word that loses port A to the output read waits here and goes out on the next free port.
  assign write_b = (queue_count != 5'd0);
  assign write_a = ~read_issue & (queue_count > 5'd1);
  assign words_out = {1'b0, write_b} + {1'b0, write_a};
  assign queue_write = {queue_pair, 1'b0};
  assign queue_read_next = queue_read + 4'd1;
  assign word_addr_next = word_addr + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_words[i] <= '0;
      end
    end else if (e_valid) begin
      queue_words[queue_write] <= e_data[15:0];
      queue_words[queue_write + 4'd1] <= e_data[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_pair <= '0;
      queue_read <= '0;
      queue_count <= '0;
      word_addr <= '0;
    end else begin
      if (e_valid) begin
        assert (queue_count - {3'd0, words_out} <= 5'(QUEUE_DEPTH - 2));
        queue_pair <= queue_pair + 3'd1;
      end
      queue_read <= queue_read + {2'b00, words_out};
      word_addr <= word_addr + {6'd0, words_out};
      queue_count <= queue_count + (e_valid ? 5'd2 : 5'd0) - {3'd0, words_out};
    end
  end

  // output pacing
  // read_addr starts at -160 mod 256, so it is m - K when sample m arrives.
  assign read_issue = sample_port & primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      read_addr <= OUTPUT_START;
      read_issued <= 1'b0;
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      if (sample_port && read_addr == 8'd255) begin
        primed <= 1'b1;
      end
      if (sample_port) begin
        read_addr <= read_addr + 8'd1;
      end
      read_issued <= read_issue;
      res_valid <= read_issued;
      if (read_issued) begin
        res_data <= a_rdata;
      end
    end
  end

  icc_sram_2p_256x16 u_buffer (
    .clk     (clk),
    .a_read  (read_issue),
    .a_write (write_a),
    .a_addr  (read_issue ? read_addr : word_addr_next),
    .a_wdata (queue_words[queue_read_next]),
    .a_rdata (a_rdata),
    .b_read  (1'b0),
    .b_write (write_b),
    .b_addr  (word_addr),
    .b_wdata (queue_words[queue_read]),
    .b_rdata ()
  );

endmodule
