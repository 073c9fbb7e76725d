// Signed saturation to a narrower width
module cvo_refine_saturate #(
  parameter int WIDTH_IN = 24,
  parameter int WIDTH_OUT = 16
) (
  input  logic signed [WIDTH_IN-1:0] value,
  output logic signed [WIDTH_OUT-1:0] result
);

  localparam logic signed [WIDTH_OUT-1:0] HIGH = {1'b0, {(WIDTH_OUT-1){1'b1}}};
  localparam logic signed [WIDTH_OUT-1:0] LOW = {1'b1, {(WIDTH_OUT-1){1'b0}}};

  logic fits;

  assign fits = (value[WIDTH_IN-1:WIDTH_OUT-1] == '0) || (value[WIDTH_IN-1:WIDTH_OUT-1] == '1);

  always_comb begin
    if (fits) begin
      result = value[WIDTH_OUT-1:0];
    end else if (value[WIDTH_IN-1]) begin
      result = LOW;
    end else begin
      result = HIGH;
    end
  end

endmodule
