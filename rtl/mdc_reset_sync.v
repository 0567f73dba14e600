// Reset synchronizer
module mdc_reset_sync (
  input  clk,
  input  rst_async_n,
  input  scan_mode,
  output rst_sync_n
);

  reg stage1;
  reg stage2;

  // assert at once, release after two edges
  always @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // bypass in scan mode so the reset is controllable from its port
  assign rst_sync_n = scan_mode ? rst_async_n : stage2;

endmodule
