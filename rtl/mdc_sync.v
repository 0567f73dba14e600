// Flip-flop synchronizer
module mdc_sync #(
  parameter WIDTH = 1,
  parameter STAGES = 2
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] data_async,
  output [WIDTH-1:0] data_sync
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= {WIDTH{1'b0}};
      stage2 <= {WIDTH{1'b0}};
    end else begin
      stage1 <= data_async;
      stage2 <= stage1;
    end
  end

  // add a third stage where asked
  generate
    if (STAGES > 2) begin : extra
      reg [WIDTH-1:0] stage3;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage3 <= {WIDTH{1'b0}};
        end else begin
          stage3 <= stage2;
        end
      end

      assign data_sync = stage3;
    end else begin : direct
      assign data_sync = stage2;
    end
  endgenerate

endmodule
