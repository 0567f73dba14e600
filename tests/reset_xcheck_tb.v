// Reset X-propagation testbench
`timescale 1ns/1ps

module reset_xcheck_tb;

  // clocks and reset length of the specification
  localparam real CORE_PERIOD_NS = 12.5;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real PIX_PERIOD_NS = 13.468;
  localparam real RESET_NS = 80.0;

  // synchronizer release and output registers, in clk_apb cycles (the slowest clock)
  localparam integer SETTLE_CYCLES = 8;

  // time from a release to the next reset, long enough for a frame event that switches the planes on
  localparam real OBSERVE_NS = 120000.0;

  localparam [23:0] BLANK = 24'h108080;

  // background colour written by configure, unlike BLANK (the reset value); the lists hold only NOP commands, so
  // every active pixel of a shown frame is the background
  localparam [23:0] BACKGROUND = 24'h2A5F3C;

  // active pixels of one line; a step sees the frame that configure starts (not shown, the timing generator locks at
  // the next frame start), then the first line of the next frame and part of its second before the next reset
  localparam integer LINE_PIXELS = 1280;

  localparam integer REPORT_LIMIT = 5;
  localparam integer APB_TIMEOUT_CYCLES = 200;
  localparam integer STEPS = 5;

  // clocks
  reg clk_core = 1'b0;
  reg clk_apb = 1'b0;
  reg clk_pix = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;

  initial begin
    #(PIX_PERIOD_NS / 3.0);
    forever #(PIX_PERIOD_NS / 2.0) clk_pix = ~clk_pix;
  end

  // design ports
  reg         rst_core_n = 1'b1;
  reg         rst_apb_n = 1'b1;
  reg         rst_pix_n = 1'b1;
  wire [1:0]  axi_arid;
  wire [31:3] axi_araddr;
  wire [3:0]  axi_arlen;
  wire        axi_arvalid;
  wire        axi_arready;
  reg  [1:0]  axi_rid = 2'd0;
  reg  [63:0] axi_rdata = 64'd0;
  reg  [1:0]  axi_rresp = 2'd0;
  reg         axi_rlast = 1'b0;
  reg         axi_rvalid = 1'b0;
  wire        axi_rready;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [11:2] apb_paddr = 10'd0;
  reg  [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  wire [7:0]  scan_out;
  wire [23:0] pix_data;
  wire        pix_hsync;
  wire        pix_vsync;
  wire        pix_de;

  misty_dc dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .clk_pix     (clk_pix),
    .rst_pix_n   (rst_pix_n),
    .pix_data    (pix_data),
    .pix_hsync   (pix_hsync),
    .pix_vsync   (pix_vsync),
    .pix_de      (pix_de)
  );

  // AXI fabric
  // Every beat returns zero, which the list processors run as NOP commands, so the list requesters keep
  // fetching up to their budgets and the AXI port carries traffic when a reset arrives.
  reg [1:0]  burst_id [0:7];
  reg [4:0]  burst_beats [0:7];
  reg [2:0]  burst_head = 3'd0;
  reg [2:0]  burst_tail = 3'd0;
  reg [3:0]  burst_count = 4'd0;
  reg [4:0]  beat_count = 5'd0;
  reg [4:0]  latency_count = 5'd0;

  assign axi_arready = rst_core_n && (burst_count < 4'd8);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      burst_head <= 3'd0;
      burst_tail <= 3'd0;
      burst_count <= 4'd0;
      beat_count <= 5'd0;
      latency_count <= 5'd0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end else begin

      // accept an address
      if (axi_arvalid === 1'b1 && axi_arready) begin
        burst_id[burst_tail] <= axi_arid;
        burst_beats[burst_tail] <= {1'b0, axi_arlen} + 5'd1;
        burst_tail <= burst_tail + 3'd1;
      end

      // return the oldest burst after a short latency
      if (axi_rvalid && axi_rready === 1'b1 && axi_rlast) begin
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
        burst_head <= burst_head + 3'd1;
        beat_count <= 5'd0;
        latency_count <= 5'd0;
      end else if (axi_rvalid && axi_rready === 1'b1) begin
        beat_count <= beat_count + 5'd1;
        axi_rlast <= (beat_count + 5'd2 == burst_beats[burst_head]);
      end else if (!axi_rvalid && burst_count != 4'd0) begin
        latency_count <= latency_count + 5'd1;
        if (latency_count == 5'd16) begin
          axi_rvalid <= 1'b1;
          axi_rid <= burst_id[burst_head];
          axi_rlast <= (burst_beats[burst_head] == 5'd1);
        end
      end

      // count the bursts held
      burst_count <= burst_count
                     + ((axi_arvalid === 1'b1 && axi_arready) ? 4'd1 : 4'd0)
                     - ((axi_rvalid && axi_rready === 1'b1 && axi_rlast) ? 4'd1 : 4'd0);
    end
  end

  // APB master
  integer apb_errors = 0;

  task apb_write(input [11:0] address, input [31:0] data);
    integer cycles;
    begin
      @(posedge clk_apb);
      #1;
      apb_psel = 1'b1;
      apb_pwrite = 1'b1;
      apb_paddr = address[11:2];
      apb_pwdata = data;
      @(posedge clk_apb);
      #1;
      apb_penable = 1'b1;
      cycles = 0;
      @(posedge clk_apb);
      while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT_CYCLES) begin
        cycles = cycles + 1;
        @(posedge clk_apb);
      end
      if (cycles >= APB_TIMEOUT_CYCLES) begin
        apb_errors = apb_errors + 1;
        $display("%0.1f ns: APB write of 0x%03h got no PREADY in %0d cycles", $realtime, address,
                 APB_TIMEOUT_CYCLES);
      end
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  // configure a short frame, the interrupt and both planes
  // A frame of four lines (89 us) brings pix_vsync and a frame event into each observed interval.
  task configure;
    begin
      apb_write(12'h040, 32'h0000_0006);
      apb_write(12'h044, 32'h0000_0672);
      apb_write(12'h04C, 32'h0000_0004);
      apb_write(12'h050, 32'h0003_0002);
      apb_write(12'h054, 32'h0000_0002);
      apb_write(12'h040, 32'h0000_0007);
      apb_write(12'h010, 32'h0000_00FF);
      apb_write(12'h014, {8'd0, BACKGROUND});
      apb_write(12'h020, 32'h0000_2000);
      apb_write(12'h024, 32'h0000_3000);
      apb_write(12'h004, 32'h0000_0003);
    end
  endtask

  // output monitors
  reg     checking = 1'b0;
  integer step = 0;
  integer samples [0:STEPS];
  integer unknowns [0:STEPS];
  integer shown [0:STEPS];

  task report_unknown(input [8*16-1:0] name, input [63:0] value);
    begin
      unknowns[step] = unknowns[step] + 1;
      if (unknowns[step] <= REPORT_LIMIT)
        $display("%0.1f ns: %0s is unknown (%h)", $realtime, name, value);
    end
  endtask

  // sample each domain in the middle of its cycle
  always @(negedge clk_core) begin
    if (checking) begin
      samples[step] = samples[step] + 1;
      if (^axi_arvalid === 1'bx)
        report_unknown("axi_arvalid", axi_arvalid);
      if (axi_arvalid === 1'b1 && ^{axi_arid, axi_araddr, axi_arlen} === 1'bx)
        report_unknown("axi_ar fields", {axi_arid, axi_araddr, axi_arlen});
      if (^axi_rready === 1'bx)
        report_unknown("axi_rready", axi_rready);
    end
  end

  always @(negedge clk_apb) begin
    if (checking) begin
      samples[step] = samples[step] + 1;
      if (^apb_pready === 1'bx)
        report_unknown("apb_pready", apb_pready);
      if (^apb_pslverr === 1'bx)
        report_unknown("apb_pslverr", apb_pslverr);
      if (^irq === 1'bx)
        report_unknown("irq", irq);
    end
  end

  always @(negedge clk_pix) begin
    if (checking) begin
      samples[step] = samples[step] + 1;
      if (^pix_hsync === 1'bx)
        report_unknown("pix_hsync", pix_hsync);
      if (^pix_vsync === 1'bx)
        report_unknown("pix_vsync", pix_vsync);
      if (^pix_de === 1'bx)
        report_unknown("pix_de", pix_de);
      if (pix_de === 1'b0 && pix_data !== BLANK)
        report_unknown("pix_data blank", pix_data);
      // active pixels: unknown data or a colour that is neither the background nor BLANK (not yet shown) is a fault
      if (pix_de === 1'b1 && pix_data === BACKGROUND)
        shown[step] = shown[step] + 1;
      else if (pix_de === 1'b1 && pix_data !== BLANK)
        report_unknown("pix_data active", pix_data);
    end
  end

  // activity seen at the outputs, so that a quiet port is visible in the log
  integer arvalid_rises = 0;
  integer hsync_rises = 0;
  integer vsync_rises = 0;
  integer de_rises = 0;

  always @(posedge axi_arvalid) arvalid_rises = arvalid_rises + 1;
  always @(posedge pix_hsync) hsync_rises = hsync_rises + 1;
  always @(posedge pix_vsync) vsync_rises = vsync_rises + 1;
  always @(posedge pix_de) de_rises = de_rises + 1;

  // pulse resets of a mask (core, apb, pix) together at the minimum length
  task pulse_resets(input [2:0] mask);
    begin
      if (mask[0])
        rst_core_n = 1'b0;
      if (mask[1])
        rst_apb_n = 1'b0;
      if (mask[2])
        rst_pix_n = 1'b0;
      #(RESET_NS);
      rst_core_n = 1'b1;
      rst_apb_n = 1'b1;
      rst_pix_n = 1'b1;
    end
  endtask

  // one step: the reset, the settling time, then checks under traffic until the next step
  integer passed = 0;
  integer failed = 0;
  real    released_ns;

  task run_step(input [2:0] mask, input [8*32-1:0] name);
    integer before_arvalid;
    integer before_hsync;
    integer before_vsync;
    integer before_de;
    begin
      step = step + 1;
      samples[step] = 0;
      unknowns[step] = 0;
      shown[step] = 0;
      before_arvalid = arvalid_rises;
      before_hsync = hsync_rises;
      before_vsync = vsync_rises;
      before_de = de_rises;
      $display("%0.1f ns: step %0d, %0s, asserted for %0.0f ns", $realtime, step, name, RESET_NS);
      @(posedge clk_pix);
      #(PIX_PERIOD_NS / 5.0);
      pulse_resets(mask);
      released_ns = $realtime;
      repeat (SETTLE_CYCLES)
        @(posedge clk_apb);
      checking = 1'b1;
      configure;
      #(OBSERVE_NS - ($realtime - released_ns));
      checking = 1'b0;
      $display("%0.1f ns: step %0d, %0d samples from %0.1f ns, %0d unknown; arvalid %0d, hsync %0d, vsync %0d, de %0d rises; %0d active pixels showed the background",
               $realtime, step, samples[step], released_ns + SETTLE_CYCLES * APB_PERIOD_NS, unknowns[step],
               arvalid_rises - before_arvalid, hsync_rises - before_hsync, vsync_rises - before_vsync,
               de_rises - before_de, shown[step]);
      // the display must come back after the reset: at least one whole line shows the background
      if (shown[step] < LINE_PIXELS)
        $display("step %0d: %0d active pixels showed the background, fewer than the %0d of one line", step,
                 shown[step], LINE_PIXELS);
      if (unknowns[step] == 0 && apb_errors == 0 && shown[step] >= LINE_PIXELS) begin
        passed = passed + 1;
        $display("step %0d PASS: %0s", step, name);
      end else begin
        failed = failed + 1;
        $display("step %0d FAIL: %0s", step, name);
      end
      apb_errors = 0;
    end
  endtask

  // main sequence
  // Every register and memory starts unknown, and the clocks run for a while before the first reset.
  initial begin
    #(10 * APB_PERIOD_NS);
    run_step(3'b111, "all resets, from power-up");
    run_step(3'b001, "rst_core_n alone");
    run_step(3'b010, "rst_apb_n alone");
    run_step(3'b100, "rst_pix_n alone");
    run_step(3'b111, "all resets together");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
