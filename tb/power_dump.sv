// Activity dump for power

module power_dump;

  misty_dc_tb tb ();

  // window settings
  string vcd_file = "activity.vcd";
  int start_frame = 2;
  int window_lines = 4;

  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("power_frame=%d", start_frame));
    void'($value$plusargs("power_lines=%d", window_lines));
  end

  // count frame starts as the bench does: the first rise of pix_de after a pix_vsync pulse
  // The outputs are sampled on the falling edge of clk_pix, away from their own edge.
  logic vsync_last = 1'b0;
  logic de_last = 1'b0;
  logic vsync_seen = 1'b0;
  int frame_starts = 0;
  int lines_dumped = -1;

  // The window runs from the rise of pix_de that starts the frame to the rise that begins line
  // window_lines, so it covers whole line periods of active lines.
  always @(negedge tb.clk_pix) begin
    if (tb.pix_vsync && !vsync_last)
      vsync_seen = 1'b1;
    if (tb.pix_de && !de_last) begin
      if (vsync_seen) begin
        vsync_seen = 1'b0;
        frame_starts = frame_starts + 1;
      end
      if (lines_dumped >= 0)
        lines_dumped = lines_dumped + 1;
      // end the run with the window, because Verilator ignores $dumpoff
      if (lines_dumped == window_lines) begin
        $dumpflush;
        $display("%0.1f ns: power window ends after %0d lines", $realtime, window_lines);
        $finish;
      end
      if (lines_dumped == -1 && frame_starts == start_frame) begin
        $dumpfile(vcd_file);
        $dumpvars(0, tb.dut);
        lines_dumped = 0;
        $display("%0.1f ns: power window starts at frame start %0d", $realtime, start_frame);
      end
    end
    vsync_last = tb.pix_vsync;
    de_last = tb.pix_de;
  end

endmodule
