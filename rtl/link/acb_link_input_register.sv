// Line input register

module acb_link_input_register (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_ctrl,
  output logic [63:0] word_data,
  output logic [7:0]  word_ctrl
);

  // Capture the word at the north pins
  always_ff @(posedge clk) begin
    word_data <= rx_data;
  end

  // Clear the flags in reset so that no start code is seen
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      word_ctrl <= '0;
    end else begin
      word_ctrl <= rx_ctrl;
    end
  end

endmodule
