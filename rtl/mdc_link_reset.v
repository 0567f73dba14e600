// Link reset synchronizer
module mdc_link_reset (
  input  clk,
  input  rst_local_n,
  input  rst_remote_n,
  input  scan_mode,
  output rst_link_n
);

  reg stage1;
  reg stage2;

  // assert at once for the local reset, two edges after the remote one
  // The remote reset is sampled as data, so the registers that it clears here change only at an
  // edge of this clock, and no register of this domain that keeps running takes a value in mid-cycle.
  always @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= rst_remote_n;
      stage2 <= stage1;
    end
  end

  // bypass in scan mode so the reset is controllable from its ports
  assign rst_link_n = scan_mode ? (rst_local_n & rst_remote_n) : stage2;

endmodule
