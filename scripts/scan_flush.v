// Scan flush bench
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam integer CHAINS = 8;
  localparam integer MAX_CYCLES = 65536;
  localparam integer FIXED_BITS = 64;
  localparam integer RANDOM_BITS = 192;
  localparam [7:0] FIXED_PATTERN = 8'b0011_0101;
  localparam real HALF_PERIOD_NS = 20.0;
  localparam integer PROGRESS_CYCLES = 250;
  localparam integer MISMATCH_PRINTS = 10;

  // tester side
  reg clock = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  // functional outputs, unobserved
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [1:0] axi_arid;
  wire [31:3] axi_araddr;
  wire [3:0] axi_arlen;
  wire axi_arvalid;
  wire axi_rready;
  wire [23:0] pix_data;
  wire pix_hsync;
  wire pix_vsync;
  wire pix_de;

  // all three clocks in phase at 25 MHz, resets released, shift held
  misty_dc dut (
    .clk_core    (clock),
    .rst_core_n  (1'b1),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_rid     (2'd0),
    .axi_rdata   (64'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .clk_apb     (clock),
    .rst_apb_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (10'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .clk_pix     (clock),
    .rst_pix_n   (1'b1),
    .pix_data    (pix_data),
    .pix_hsync   (pix_hsync),
    .pix_vsync   (pix_vsync),
    .pix_de      (pix_de)
  );

  reg [CHAINS-1:0] stream [0:MAX_CYCLES-1];
  integer length [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  integer seed;
  integer state;
  integer value;
  integer longest;
  integer cycles;
  integer cycle;
  integer chain;
  integer shifted;
  integer total_mismatches;
  integer prints;
  reg expected;

  initial begin

    // read the chain lengths
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("scan_flush: FAIL, no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = seed;
    cycles = longest + FIXED_BITS + RANDOM_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("scan_flush: FAIL, %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // fill every chain's stream: the fixed pattern, then random bits
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < FIXED_BITS) begin
          stream[cycle][chain] = FIXED_PATTERN[7 - cycle % 8];
        end else begin
          stream[cycle][chain] = $random(state);
        end
      end
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan_flush: chain %0d, %0d flip-flops", chain, length[chain]);
    end
    $display("scan_flush: shifting %0d cycles at 25 MHz, pattern 0011 0101 then random bits (seed %0d)", cycles, seed);

    // shift, with the data set while the clock is low and scan_out sampled at the falling edge
    total_mismatches = 0;
    prints = 0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = stream[cycle];
      #(HALF_PERIOD_NS) clock = 1'b1;
      #(HALF_PERIOD_NS) clock = 1'b0;
      shifted = cycle + 1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (shifted >= length[chain]) begin
          expected = stream[shifted - length[chain]][chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            total_mismatches = total_mismatches + 1;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = shifted;
            end
            if (prints < MISMATCH_PRINTS) begin
              $display("scan_flush: chain %0d, shift %0d, scan_out %b, expected %b", chain, shifted, scan_out[chain], expected);
              prints = prints + 1;
            end
          end
        end
      end
      if (shifted % PROGRESS_CYCLES == 0 || shifted == cycles) begin
        $display("scan_flush: %0d of %0d shifts, %0d mismatches", shifted, cycles, total_mismatches);
      end
    end

    // report each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0) begin
        $display("scan_flush: chain %0d, length %0d, %0d bits compared, no mismatch", chain, length[chain], compared[chain]);
      end else begin
        $display("scan_flush: chain %0d, length %0d, %0d bits compared, %0d mismatches from shift %0d", chain, length[chain],
          compared[chain], mismatches[chain], first_mismatch[chain]);
      end
    end
    if (total_mismatches == 0) begin
      $display("scan_flush: PASS");
    end else begin
      $display("scan_flush: FAIL, %0d mismatches", total_mismatches);
    end
    $finish;
  end

endmodule
