// Credit link stage

module link_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             up_valid,
  input  logic [WIDTH-1:0] up_data,
  output logic             up_credit,
  output logic             down_valid,
  output logic [WIDTH-1:0] down_data,
  input  logic             down_credit
);

  logic             valid_q;
  logic [WIDTH-1:0] data_q;
  logic             credit_q;

  // Forward the word, return the credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      valid_q <= up_valid;
      credit_q <= down_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (up_valid) begin
      data_q <= up_data;
    end
  end

  assign down_valid = valid_q;
  assign down_data = data_q;
  assign up_credit = credit_q;

endmodule
