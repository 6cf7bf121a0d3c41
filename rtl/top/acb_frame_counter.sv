// Core frame counter

module acb_frame_counter (
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic [23:0] frame_count
);

  // Count core cycles, wrapping modulo 2^24
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 24'd1;
    end
  end

endmodule
