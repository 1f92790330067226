module icc_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic        smp_valid,
  input  logic [13:0] smp_data,
  output logic        sample_valid,
  output logic [15:0] sample_data,
  output logic        ev_early,
  output logic        ev_drop
);

  logic        port_valid;
  logic [13:0] port_data;
  logic [2:0]  holdoff;
  logic        spaced;
  logic        accept;
  logic [13:0] sample_word;

  // port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= smp_valid;
      port_data <= smp_data;
    end
  end

  // spacing check, eight cycles between accepted samples
  assign spaced = (holdoff == 3'd0);
  assign accept = port_valid & ready & spaced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 3'd0;
    end else if (accept) begin
      holdoff <= 3'd7;
    end else if (!spaced) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  // sample and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      ev_early <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      sample_valid <= accept;
      ev_drop <= port_valid & !ready;
      ev_early <= port_valid & ready & !spaced;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_word <= '0;
    end else if (accept) begin
      sample_word <= port_data;
    end
  end

  assign sample_data = {{2{sample_word[13]}}, sample_word};

endmodule
