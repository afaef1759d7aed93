module oitc_pointer_sync (
  input  logic       clk,
  input  logic [7:0] gray,
  output logic [7:0] binary
);

  logic [7:0] gray_sync;

  oitc_sync #(
    .WIDTH (8)
  ) u_sync (
    .clk (clk),
    .d   (gray),
    .q   (gray_sync)
  );

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      binary[b] <= ^(gray_sync >> b);
    end
  end

endmodule
