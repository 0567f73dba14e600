// Misty-DC top-level testbench

module misty_dc_tb;

  // figures of the specification
  localparam logic [23:0] BLANK = 24'h108080;
  localparam int LINE_PIXELS = 1280;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real PIX_PERIOD_NS = 13.468;
  localparam real GRANT_WINDOW_NS = 1650 * 13.468;
  localparam real RESET_MIN_NS = 80.0;
  localparam int IRQ_FOLLOW_CYCLES = 6;
  localparam int APB_MIN_ACCESS_CYCLES = 3;

  // bench sizes and margins
  localparam real INPUT_DELAY_NS = 1.0;
  localparam int MEMORY_WORDS = 65536;
  localparam logic [63:0] PLACE_FILL = 64'hA5C3_5A3C_A5C3_5A3C;
  localparam int PROGRAM_LINES = 4096;
  localparam int EXPECTED_WORDS = 1 << 21;
  localparam int APB_TIMEOUT_CYCLES = 200;
  localparam int FAIL_LIMIT = 20;
  localparam int MISMATCH_PRINTS = 8;
  localparam int LINE_EVENT_EARLY_H = 1264;
  localparam int LINE_EVENT_SETTLED_H = 1300;

  // program operations
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WAIT_FRAMES = 3;
  localparam int OP_WAIT_PIX = 4;
  localparam int OP_CHECK_FRAMES = 5;
  localparam int OP_LATENCY = 6;
  localparam int OP_RESET = 7;
  localparam int OP_WAIT_IRQ = 8;
  localparam int OP_GRANT = 9;
  localparam int OP_RESET_RESTORE = 16;
  localparam int OP_RESET_AT = 17;
  localparam int OP_RESET_SWEEP = 18;
  localparam int OP_RESET_RANDOM = 19;
  localparam int OP_ACCESS_AFTER_RESET = 20;
  localparam int OP_REGISTER_CHECK = 21;
  localparam int OP_ACCESS_IN_RESET = 22;
  localparam int OP_BUS_ERROR = 23;

  // reset mask bits
  localparam int MASK_CORE = 1;
  localparam int MASK_APB = 2;
  localparam int MASK_PIX = 4;

  // register indices (byte offset / 4)
  localparam int R_ID = 0;
  localparam int R_CTRL = 1;
  localparam int R_STATUS = 2;
  localparam int R_IRQ_STATUS = 3;
  localparam int R_IRQ_ENABLE = 4;
  localparam int R_BACKGROUND = 5;
  localparam int R_SLOT_TABLE = 6;
  localparam int R_P0_LIST = 8;
  localparam int R_P1_LIST = 9;
  localparam int R_TG_CTRL = 16;
  localparam int R_TG_HTOTAL = 17;
  localparam int R_TG_HSYNC = 18;
  localparam int R_TG_VTOTAL = 19;
  localparam int R_TG_VSYNC = 20;
  localparam int R_TG_VACTIVE = 21;
  localparam int REGISTERS = 22;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_pix = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_apb_n = 1'b1;
  logic rst_pix_n = 1'b1;

  // AXI read port
  wire [1:0] axi_arid;
  wire [31:3] axi_araddr;
  wire [3:0] axi_arlen;
  wire axi_arvalid;
  logic axi_arready = 1'b0;
  logic [1:0] axi_rid = 2'd0;
  logic [63:0] axi_rdata = 64'd0;
  logic [1:0] axi_rresp = 2'd0;
  logic axi_rlast = 1'b0;
  logic axi_rvalid = 1'b0;
  wire axi_rready;

  // APB port and interrupt
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:2] apb_paddr = 10'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  // video output and test ports
  wire [23:0] pix_data;
  wire pix_hsync;
  wire pix_vsync;
  wire pix_de;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  // build the design at another decode width with +define+BENCH_DECODE_WIDTH=N
`ifdef BENCH_DECODE_WIDTH
  localparam int DECODE_WIDTH = `BENCH_DECODE_WIDTH;

  misty_dc #(
    .DECODE_WIDTH(DECODE_WIDTH)
  ) dut (
`else
  localparam int DECODE_WIDTH = 1;

  misty_dc dut (
`endif
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .pix_data(pix_data),
    .pix_hsync(pix_hsync),
    .pix_vsync(pix_vsync),
    .pix_de(pix_de)
  );

  // run settings
  string test_name = "workload";
  string case_folder = "";
  real core_period_ns = 12.5;
  real watchdog_us = 10000.0;
  int seed = 1;

  // verdict counters
  int fail_count = 0;
  longint lost_pixels = 0;
  longint checked_pixels = 0;
  int frames_compared = 0;
  longint timing_checked = 0;
  int apb_accesses = 0;
  int beats_issued = 0;
  int beats_returned = 0;

  // fabric memory, program and expected frames
  logic [63:0] memory [0:MEMORY_WORDS-1];
  logic [63:0] placed_scan [0:MEMORY_WORDS-1];
  bit memory_placed [0:MEMORY_WORDS-1];
  logic [127:0] program_memory [0:PROGRAM_LINES-1];
  logic [31:0] expected_memory [0:EXPECTED_WORDS-1];
  int expected_words_loaded = 0;

  // register state that the bench expects in the design, and the state that the program set
  logic [31:0] shadow [0:REGISTERS-1];
  logic [31:0] configured [0:REGISTERS-1];

  // reset history per domain, sampled at each edge
  logic [7:0] core_reset_history = 8'h00;
  logic [7:0] apb_reset_history = 8'h00;
  logic [7:0] pix_reset_history = 8'h00;
  logic initial_reset_done = 1'b0;
  int core_reset_count = 0;
  int apb_reset_count = 0;
  int pix_reset_count = 0;

  // beats in flight per ARID
  int in_flight [0:3] = '{0, 0, 0, 0};

  // output timing reference, locked at each frame start
  logic timing_locked = 1'b0;
  int line_count = 0;

  // fabric settings
  int fabric_latency = 96;
  int grant_beats = 400;
  int address_window = 0;
  logic [31:0] error_start = 32'd0;
  logic [31:0] error_end = 32'd0;

  // verdict
  logic bench_finished = 1'b0;

  // print the verdict once, and stop the calling process
  task automatic finish_bench();
    if (bench_finished)
      wait (1'b0);
    bench_finished = 1'b1;
    if (test_name == "workload")
      $display("FIGURE lost_pixels %0d", lost_pixels);
    $display("fabric: %0d beats issued, %0d returned; timing compared over %0d pixel clocks; %0d APB accesses",
             beats_issued, beats_returned, timing_checked, apb_accesses);
    $display("checked pixels %0d, lost pixels %0d, frames compared %0d, errors %0d", checked_pixels, lost_pixels,
             frames_compared, fail_count);
    if (fail_count == 0 && lost_pixels == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  task automatic fail(input string message);
    fail_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (fail_count >= FAIL_LIMIT) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endtask

  // register map

  function automatic logic is_mapped(input logic [11:0] address);
    case (address)
      12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024,
      12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic is_timing(input logic [11:0] address);
    return address >= 12'h040 && address <= 12'h054;
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      R_ID: return 32'h4D444301;
      R_BACKGROUND: return 32'h00108080;
      R_SLOT_TABLE: return 32'h8DDDDDDD;
      R_TG_CTRL: return 32'h00000007;
      R_TG_HTOTAL: return 32'h00000672;
      R_TG_HSYNC: return 32'h0596056E;
      R_TG_VTOTAL: return 32'h000002EE;
      R_TG_VSYNC: return 32'h02DA02D5;
      R_TG_VACTIVE: return 32'h000002D0;
      default: return 32'h00000000;
    endcase
  endfunction

  // select the bits that a write sets (IRQ_STATUS bits are write-one-to-clear)
  function automatic logic [31:0] writable_bits(input int index);
    case (index)
      R_CTRL: return 32'h00000003;
      R_IRQ_STATUS: return 32'h000000FF;
      R_IRQ_ENABLE: return 32'h000000FF;
      R_BACKGROUND: return 32'h00FFFFFF;
      R_SLOT_TABLE: return 32'hFFFFFFFF;
      R_P0_LIST: return 32'hFFFFFFF8;
      R_P1_LIST: return 32'hFFFFFFF8;
      R_TG_CTRL: return 32'h00000007;
      R_TG_HTOTAL: return 32'h00000FFF;
      R_TG_HSYNC: return 32'h0FFF0FFF;
      R_TG_VTOTAL: return 32'h000007FF;
      R_TG_VSYNC: return 32'h07FF07FF;
      R_TG_VACTIVE: return 32'h000007FF;
      default: return 32'h00000000;
    endcase
  endfunction

  function automatic logic is_plain_rw(input int index);
    return writable_bits(index) != 0 && index != R_IRQ_STATUS;
  endfunction

  // predict PSLVERR from the register map, the run bit and the resets
  function automatic logic expected_error(input logic write, input logic [11:0] address);
    int index;
    index = address >> 2;
    if (!is_mapped(address))
      return 1'b1;
    if (!rst_core_n)
      return 1'b1;
    if (is_timing(address) && !rst_pix_n)
      return 1'b1;
    if (write && writable_bits(index) == 0)
      return 1'b1;
    if (write && is_timing(address) && index != R_TG_CTRL && shadow[R_TG_CTRL][0])
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic reset_shadow(input logic [2:0] mask, input logic program_visible);
    for (int index = 0; index < REGISTERS; index++) begin
      logic timing;
      timing = index >= R_TG_CTRL;
      if ((mask[0] && !timing) || (mask[2] && timing)) begin
        shadow[index] = reset_value(index);
        if (program_visible)
          configured[index] = reset_value(index);
      end
    end
  endtask

  // clocks, started with random phases once the seed is set
  logic clocks_enabled = 1'b0;

  initial begin
    wait (clocks_enabled);
    #($urandom_range(0, 999) * core_period_ns / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    wait (clocks_enabled);
    #($urandom_range(0, 999) * APB_PERIOD_NS / 1000.0);
    forever begin
      clk_apb = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      clk_apb = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  initial begin
    wait (clocks_enabled);
    #($urandom_range(0, 999) * PIX_PERIOD_NS / 1000.0);
    forever begin
      clk_pix = 1'b1;
      #(PIX_PERIOD_NS / 2.0);
      clk_pix = 1'b0;
      #(PIX_PERIOD_NS / 2.0);
    end
  end

  // reset history per domain

  always @(posedge clk_core) begin
    core_reset_history <= {core_reset_history[6:0], rst_core_n};
  end

  always @(posedge clk_apb) begin
    apb_reset_history <= {apb_reset_history[6:0], rst_apb_n};
  end

  always @(posedge clk_pix) begin
    pix_reset_history <= {pix_reset_history[6:0], rst_pix_n};
  end

  // pulse the resets of a mask together
  int pulse_epoch = 0;
  real last_reset_edge_ns = 0.0;
  real last_core_reset_edge_ns = 0.0;

  task automatic assert_resets(input logic [2:0] mask, input logic program_visible);
    if (mask[0]) begin
      rst_core_n = 1'b0;
      core_reset_count++;
      last_core_reset_edge_ns = $realtime;
    end
    if (mask[1]) begin
      rst_apb_n = 1'b0;
      apb_reset_count++;
    end
    if (mask[2]) begin
      rst_pix_n = 1'b0;
      pix_reset_count++;
    end
    pulse_epoch++;
    last_reset_edge_ns = $realtime;
    reset_shadow(mask, program_visible);
  endtask

  task automatic release_resets(input logic [2:0] mask);
    if (mask[0]) begin
      rst_core_n = 1'b1;
      last_core_reset_edge_ns = $realtime;
    end
    if (mask[1])
      rst_apb_n = 1'b1;
    if (mask[2])
      rst_pix_n = 1'b1;
    last_reset_edge_ns = $realtime;
  endtask

  task automatic pulse_resets(input logic [2:0] mask, input real length_ns, input logic program_visible);
    if (length_ns < RESET_MIN_NS)
      length_ns = RESET_MIN_NS;
    $display("%0.1f ns: reset pulse, core %0d apb %0d pix %0d, %0.1f ns", $realtime, mask[0], mask[1], mask[2], length_ns);
    assert_resets(mask, program_visible);
    #(length_ns);
    release_resets(mask);
  endtask

  // tell whether the resets were quiet for a while before a given time and since
  function automatic logic resets_quiet_since(input real start_ns);
    return rst_core_n && rst_apb_n && rst_pix_n && last_reset_edge_ns < start_ns - 2000.0;
  endfunction

  // APB master

  logic apb_busy = 1'b0;
  int apb_cycle = 0;
  int irq_epoch = 0;
  logic irq_write_busy = 1'b0;
  int irq_enable_quiet_from = 0;
  int irq_high_due = -1;
  int irq_high_epoch = 0;

  always @(posedge clk_apb) begin
    apb_cycle <= apb_cycle + 1;
  end

  // run one transfer from SETUP, which the caller places just after a clk_apb edge
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output logic abandoned);
    int cycles;
    int reset_count_at_start;
    real start_ns;
    logic core_in_reset;
    logic irq_write;
    start_ns = $realtime;
    rdata = 32'd0;
    error = 1'b0;
    abandoned = 1'b0;
    cycles = 0;
    reset_count_at_start = apb_reset_count;

    // note a change of the interrupt registers, which irq may show before PREADY
    irq_write = write && (address == 12'h00C || address == 12'h010);
    if (irq_write) begin
      irq_epoch++;
      irq_write_busy = 1'b1;
    end

    // drive SETUP
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address[11:2];
    apb_pwdata = write ? wdata : 32'hDEADBEEF;
    @(posedge clk_apb);

    // drive ACCESS until PREADY
    #(INPUT_DELAY_NS);
    if (apb_reset_count != reset_count_at_start || !rst_apb_n)
      abandoned = 1'b1;
    else begin
      apb_penable = 1'b1;
      forever begin
        @(posedge clk_apb);
        cycles++;
        if (apb_reset_count != reset_count_at_start || !rst_apb_n) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          break;
        end
        if (cycles >= APB_TIMEOUT_CYCLES) begin
          fail($sformatf("PREADY watchdog: no PREADY %0d cycles after SETUP of %s 0x%03h", cycles,
                         write ? "write" : "read", address));
          abandoned = 1'b1;
          break;
        end
      end
      #(INPUT_DELAY_NS);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (irq_write) begin
      irq_epoch++;
      irq_write_busy = 1'b0;
      irq_enable_quiet_from = apb_cycle;
    end

    // check the response
    apb_accesses++;

    // an access that the bridge refuses because the core is in reset does not cross, so the minimum does not apply
    core_in_reset = !rst_core_n || last_core_reset_edge_ns > start_ns - 2000.0;
    if (!abandoned) begin
      access_cycles_check: assert (cycles >= APB_MIN_ACCESS_CYCLES || error && core_in_reset)
        else fail($sformatf("APB access to 0x%03h completed after %0d ACCESS cycles", address, cycles));
      error_data_check: assert (!error || write || rdata == 32'd0)
        else fail($sformatf("APB read of 0x%03h with PSLVERR returned 0x%08h, not 0", address, rdata));
    end
  endtask

  // wait for the bus, then start SETUP just after the next clk_apb edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic abandoned);
    wait (!apb_busy);
    apb_busy = 1'b1;
    forever begin
      wait (rst_apb_n === 1'b1);
      @(posedge clk_apb);
      if (rst_apb_n === 1'b1)
        break;
    end
    #(INPUT_DELAY_NS);
    apb_transfer(write, address, wdata, rdata, error, abandoned);
    apb_busy = 1'b0;
  endtask

  // bookkeeping after a completed access
  int timing_epoch = 0;
  logic timing_write_busy = 1'b0;

  task automatic note_write(input logic [11:0] address, input logic [31:0] wdata, input logic error,
                            input logic program_visible);
    int index;
    index = address >> 2;
    if (is_timing(address) && (index == R_TG_CTRL || !shadow[R_TG_CTRL][0]))
      timing_epoch++;
    if (index == R_IRQ_STATUS || index == R_IRQ_ENABLE)
      irq_epoch++;
    if (error || !is_plain_rw(index))
      return;
    shadow[index] = wdata & writable_bits(index);
    if (program_visible)
      configured[index] = wdata & writable_bits(index);
    if (index == R_IRQ_ENABLE)
      irq_enable_quiet_from = apb_cycle;
  endtask

  task automatic note_read(input logic [11:0] address, input logic [31:0] rdata, input logic error);
    if (!error && address == 12'h008) begin
      stopped_plane0_idle: assert (rdata[2] || in_flight[0] + in_flight[1] == 0)
        else fail($sformatf("STATUS shows the plane 0 clock stopped with %0d beats in flight", in_flight[0] + in_flight[1]));
      stopped_plane1_idle: assert (rdata[3] || in_flight[2] + in_flight[3] == 0)
        else fail($sformatf("STATUS shows the plane 1 clock stopped with %0d beats in flight", in_flight[2] + in_flight[3]));
    end
    if (!error && address == 12'h00C && (rdata & shadow[R_IRQ_ENABLE]) != 0) begin
      irq_high_due = apb_cycle + IRQ_FOLLOW_CYCLES + 1;
      irq_high_epoch = irq_epoch;
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] wdata, output logic error,
                                input logic program_visible);
    logic [31:0] rdata;
    logic abandoned;
    logic predicted;
    real start_ns;
    if (is_timing(address) && ((address >> 2) == R_TG_CTRL || !shadow[R_TG_CTRL][0])) begin
      timing_epoch++;
      timing_write_busy = 1'b1;
    end
    predicted = expected_error(1'b1, address);
    start_ns = $realtime;
    apb_access(1'b1, address, wdata, rdata, error, abandoned);
    timing_write_busy = 1'b0;
    if (abandoned) begin
      error = 1'b1;
      return;
    end
    if (resets_quiet_since(start_ns))
      write_error_check: assert (error == predicted)
        else fail($sformatf("write 0x%08h to 0x%03h: PSLVERR %0d, the register map gives %0d", wdata, address, error,
                            predicted));
    note_write(address, wdata, error, program_visible);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    logic abandoned;
    logic predicted;
    real start_ns;
    predicted = expected_error(1'b0, address);
    start_ns = $realtime;
    apb_access(1'b0, address, 32'd0, rdata, error, abandoned);
    if (abandoned) begin
      error = 1'b1;
      return;
    end
    if (resets_quiet_since(start_ns))
      read_error_check: assert (error == predicted)
        else fail($sformatf("read of 0x%03h: PSLVERR %0d, the register map gives %0d", address, error, predicted));
    note_read(address, rdata, error);
  endtask

  // write a register, repeating while the domain behind it leaves reset
  task automatic configure_write(input logic [11:0] address, input logic [31:0] wdata);
    logic error;
    for (int attempt = 0; attempt < 16; attempt++) begin
      register_write(address, wdata, error, 1'b0);
      if (!error)
        return;
      repeat (8) @(posedge clk_apb);
    end
    fail($sformatf("write 0x%08h to 0x%03h still refused after 16 attempts", wdata, address));
  endtask

  // compare a register with the value that the bench expects
  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what);
    logic [31:0] rdata;
    logic error;
    register_read(address, rdata, error);
    register_value_check: assert (!error && (rdata & mask) == (value & mask))
      else fail($sformatf("%s: 0x%03h read 0x%08h (PSLVERR %0d), expected 0x%08h under mask 0x%08h", what, address,
                          rdata, error, value, mask));
  endtask

  // APB port checks

  always @(posedge clk_apb) begin
    if (apb_reset_history[0] == 1'b0 && rst_apb_n == 1'b0 && initial_reset_done) begin
      pready_in_reset: assert (!apb_pready) else fail("apb_pready high during rst_apb_n");
      irq_in_reset: assert (!irq) else fail("irq high during rst_apb_n");
    end
    if (initial_reset_done) begin
      pslverr_with_pready: assert (!apb_pslverr || apb_pready) else fail("apb_pslverr high without apb_pready");
      apb_known: assert (!$isunknown({apb_prdata, apb_pready, apb_pslverr, irq}))
        else fail("APB outputs or irq unknown");
    end

    // check irq against the enables that the bench wrote
    if (initial_reset_done && rst_apb_n && apb_reset_history[3:0] == 4'hF && shadow[R_IRQ_ENABLE] == 0 &&
        !irq_write_busy && apb_cycle - irq_enable_quiet_from > IRQ_FOLLOW_CYCLES + 1)
      irq_disabled: assert (!irq) else fail("irq high while IRQ_ENABLE is 0");
    if (apb_cycle == irq_high_due && irq_high_epoch == irq_epoch && rst_apb_n && rst_core_n)
      irq_follows_status: assert (irq)
        else fail("irq low more than six cycles after IRQ_STATUS AND IRQ_ENABLE read nonzero");
  end

  always @(negedge rst_core_n) begin
    irq_epoch++;
    irq_enable_quiet_from = apb_cycle;
  end

  always @(negedge rst_apb_n) begin
    irq_epoch++;
  end

  // AXI fabric

  typedef struct packed {
    logic [31:0] line;
    logic [15:0] word;
    logic [4:0] beats;
    logic [4:0] sent;
    logic [31:0] eligible;
    logic [31:0] deadline;
  } burst_t;

  burst_t bursts0 [$];
  burst_t bursts1 [$];
  burst_t bursts2 [$];
  burst_t bursts3 [$];
  int core_cycle = 0;
  real window_start = 0.0;
  int window_beats = 0;
  logic last_arvalid = 1'b0;
  logic last_arready = 1'b0;
  logic [1:0] last_arid = 2'd0;
  logic [31:3] last_araddr = 29'd0;
  logic [3:0] last_arlen = 4'd0;
  logic address_waiting = 1'b0;
  logic [31:0] address_line = 32'hFFFFFFFF;

  function automatic int return_buffer_words(input int id);
    return (id == 1 || id == 3) ? 32 : 8;
  endfunction

  function automatic logic head_ready(input int id);
    case (id)
      0: return bursts0.size() > 0 && bursts0[0].eligible <= core_cycle;
      1: return bursts1.size() > 0 && bursts1[0].eligible <= core_cycle;
      2: return bursts2.size() > 0 && bursts2[0].eligible <= core_cycle;
      default: return bursts3.size() > 0 && bursts3[0].eligible <= core_cycle;
    endcase
  endfunction

  function automatic burst_t head_of(input int id);
    case (id)
      0: return bursts0[0];
      1: return bursts1[0];
      2: return bursts2[0];
      default: return bursts3[0];
    endcase
  endfunction

  // count the beats still due of bursts issued in one line
  function automatic int beats_of_line(input int id, input int line);
    int total;
    total = 0;
    case (id)
      0: foreach (bursts0[k]) if (bursts0[k].line == line) total += bursts0[k].beats - bursts0[k].sent;
      1: foreach (bursts1[k]) if (bursts1[k].line == line) total += bursts1[k].beats - bursts1[k].sent;
      2: foreach (bursts2[k]) if (bursts2[k].line == line) total += bursts2[k].beats - bursts2[k].sent;
      default: foreach (bursts3[k]) if (bursts3[k].line == line) total += bursts3[k].beats - bursts3[k].sent;
    endcase
    return total;
  endfunction

  task automatic set_head(input int id, input burst_t burst);
    case (id)
      0: bursts0[0] = burst;
      1: bursts1[0] = burst;
      2: bursts2[0] = burst;
      default: bursts3[0] = burst;
    endcase
  endtask

  task automatic pop_head(input int id);
    case (id)
      0: void'(bursts0.pop_front());
      1: void'(bursts1.pop_front());
      2: void'(bursts2.pop_front());
      default: void'(bursts3.pop_front());
    endcase
  endtask

  task automatic push_burst(input int id, input burst_t burst);
    case (id)
      0: bursts0.push_back(burst);
      1: bursts1.push_back(burst);
      2: bursts2.push_back(burst);
      default: bursts3.push_back(burst);
    endcase
  endtask

  always @(posedge clk_core) begin : fabric
    logic settled;
    logic [3:0] ready_ids;
    logic [3:0] urgent_ids;
    int choice;
    int picked;
    burst_t burst;
    logic [31:0] byte_address;
    int line_in_flight;
    logic window_open;
    int window_first;
    core_cycle++;
    settled = initial_reset_done && core_reset_history[3:0] == 4'hF && rst_core_n;

    // AXI checks on the address channel
    if (initial_reset_done && core_reset_history[0] == 1'b0 && !rst_core_n) begin
      arvalid_in_reset: assert (!axi_arvalid) else fail("axi_arvalid high during rst_core_n");
      rready_in_reset: assert (!axi_rready) else fail("axi_rready high during rst_core_n");
    end
    if (initial_reset_done && core_reset_history[5:0] == 6'h3F && rst_core_n)
      rready_after_reset: assert (axi_rready) else fail("axi_rready low after reset");
    if (settled) begin
      axi_known: assert (!$isunknown({axi_arid, axi_araddr, axi_arlen, axi_arvalid, axi_rready}))
        else fail("AXI outputs unknown");
      if (last_arvalid && !last_arready) begin
        arvalid_held: assert (axi_arvalid) else fail("axi_arvalid dropped before axi_arready");
        address_stable: assert (axi_arid == last_arid && axi_araddr == last_araddr && axi_arlen == last_arlen)
          else fail("AXI address, length or ID changed while waiting for axi_arready");
      end
      if (axi_arvalid) begin
        burst_in_page: assert ({23'd0, axi_araddr[11:3]} + {28'd0, axi_arlen} < 512)
          else fail($sformatf("burst at 0x%08h of %0d beats crosses 4 KB", {axi_araddr, 3'b000}, axi_arlen + 1));
        burst_length: assert (axi_arid[0] || axi_arlen <= 4'd7)
          else fail($sformatf("list burst of ARID %0d with %0d beats, more than 8", axi_arid, axi_arlen + 1));
      end
    end
    last_arvalid = axi_arvalid && rst_core_n;
    last_arready = axi_arready;
    last_arid = axi_arid;
    last_araddr = axi_araddr;
    last_arlen = axi_arlen;

    // reset the fabric with ARESETn
    if (!rst_core_n) begin
      bursts0.delete();
      bursts1.delete();
      bursts2.delete();
      bursts3.delete();
      for (int id = 0; id < 4; id++)
        in_flight[id] = 0;
      axi_rvalid <= #(INPUT_DELAY_NS) 1'b0;
      axi_rlast <= #(INPUT_DELAY_NS) 1'b0;
      axi_arready <= #(INPUT_DELAY_NS) 1'b0;
      address_waiting = 1'b0;
    end else begin

      // label a burst with the line in which its address appears, which an address held past the event keeps
      if (axi_arvalid && !address_waiting)
        address_line = (timing_locked && (reference_h < LINE_EVENT_EARLY_H || reference_h >= LINE_EVENT_SETTLED_H)) ?
                       line_count : 32'hFFFFFFFF;
      address_waiting = axi_arvalid && !axi_arready;

      // accept an address
      if (axi_arvalid && axi_arready) begin
        burst.word = axi_araddr[18:3];
        burst.beats = {1'b0, axi_arlen} + 5'd1;
        burst.sent = 5'd0;
        burst.eligible = core_cycle + fabric_latency - $urandom_range(0, fabric_latency / 8);
        burst.deadline = core_cycle + fabric_latency;
        burst.line = address_line;
        push_burst(axi_arid, burst);
        in_flight[axi_arid] += burst.beats;
        beats_issued += burst.beats;
        line_in_flight = timing_locked ? beats_of_line(axi_arid, line_count) : 0;
        buffer_room: assert (line_in_flight <= return_buffer_words(axi_arid) &&
                             in_flight[axi_arid] <= 2 * return_buffer_words(axi_arid))
          else fail($sformatf("ARID %0d has %0d beats in flight, %0d of them issued in this line, for a %0d-word return buffer",
                              axi_arid, in_flight[axi_arid], line_in_flight, return_buffer_words(axi_arid)));
      end

      // complete the beat on the bus
      if (axi_rvalid && axi_rready) begin
        burst = head_of(axi_rid);
        burst.sent++;
        in_flight[axi_rid]--;
        beats_returned++;
        if (burst.sent == burst.beats)
          pop_head(axi_rid);
        else
          set_head(axi_rid, burst);
      end

      // open a new grant window every 720p line period
      while ($realtime - window_start >= GRANT_WINDOW_NS) begin
        window_start += GRANT_WINDOW_NS;
        window_beats = 0;
      end

      // drive the next beat, from a random ARID among the ready ones, first beats due within the latency first
      if (!axi_rvalid || axi_rready) begin
        for (int id = 0; id < 4; id++) begin
          ready_ids[id] = head_ready(id);
          burst = head_of(id);
          urgent_ids[id] = ready_ids[id] && burst.sent == 0 && burst.deadline <= core_cycle + 2;
        end
        if (urgent_ids != 0)
          ready_ids = urgent_ids;
        picked = -1;
        if (ready_ids != 0 && (grant_beats == 0 || window_beats < grant_beats) &&
            (urgent_ids != 0 || address_window > 0 || $urandom_range(0, 7) != 0)) begin
          choice = $urandom_range(0, $countones(ready_ids) - 1);
          for (int id = 0; id < 4; id++)
            if (ready_ids[id]) begin
              if (choice == 0 && picked < 0)
                picked = id;
              choice--;
            end
        end
        if (picked >= 0) begin
          burst = head_of(picked);
          byte_address = {13'd0, burst.word, 3'b000} + {24'd0, burst.sent, 3'b000};
          window_beats++;
          axi_rvalid <= #(INPUT_DELAY_NS) 1'b1;
          axi_rid <= #(INPUT_DELAY_NS) picked[1:0];
          axi_rdata <= #(INPUT_DELAY_NS) memory[byte_address[18:3]];
          // a line's pixels lie in words that the case places, so a pixel beat never reads past them
          if (picked[0])
            pixel_word_placed: assert (memory_placed[byte_address[18:3]])
              else fail($sformatf("ARID %0d reads word 0x%04h, which the case does not place", picked,
                                  byte_address[18:3]));
          axi_rlast <= #(INPUT_DELAY_NS) (burst.sent + 1 == burst.beats);
          axi_rresp <= #(INPUT_DELAY_NS) (byte_address >= error_start && byte_address < error_end) ? 2'b10 : 2'b00;
        end else begin
          axi_rvalid <= #(INPUT_DELAY_NS) 1'b0;
          axi_rlast <= #(INPUT_DELAY_NS) 1'b0;
        end
      end

      // Hold a pixel burst's address until the window that ends address_window core cycles before the line
      // event, and take a list burst's in the next cycle. The window ends where the pins show the earliest h
      // at which the event can reach the core, so the design gets at least the window.
      if (address_window > 0) begin
        window_open = 1'b1;
        if (timing_locked) begin
          window_first = LINE_EVENT_EARLY_H - int'($ceil(address_window * core_period_ns / PIX_PERIOD_NS));
          if (window_first >= 0)
            window_open = reference_h >= window_first && reference_h < LINE_EVENT_EARLY_H;
          else
            window_open = reference_h >= window_first + lock_htotal || reference_h < LINE_EVENT_EARLY_H;
        end
        axi_arready <= #(INPUT_DELAY_NS) window_open || (axi_arvalid && !axi_arready && !axi_arid[0]);
      end else begin

        // hold arready low at random
        axi_arready <= #(INPUT_DELAY_NS) ($urandom_range(0, 3) != 0);
      end
    end
  end

  // video output monitor

  logic vsync_seen = 1'b0;
  logic last_de = 1'b0;
  int frame_starts = 0;
  int lock_epoch = 0;
  int lock_pix_resets = 0;
  int reference_h = 0;
  int reference_v = 0;
  int lock_htotal = 1650;
  int lock_vtotal = 750;
  int lock_vactive = 720;
  int lock_hsync_start = 0;
  int lock_hsync_end = 0;
  int lock_vsync_start = 0;
  int lock_vsync_end = 0;
  logic lock_hsync_high = 1'b1;
  logic lock_vsync_high = 1'b1;
  int de_run = 0;
  int de_run_epoch = 0;
  int de_run_resets = 0;
  int timing_errors = 0;

  // frame comparison state
  int frames_to_check = 0;
  logic peek_request = 1'b0;
  logic compare_active = 1'b0;
  logic compare_peek = 1'b0;
  int compare_base = 0;
  int compare_vactive = 0;
  int frame_lost = 0;
  int frame_checked = 0;
  int expected_pointer = 0;
  int frame_mismatch_prints = 0;
  int peek_done_count = 0;
  int peek_lost = 0;

  function automatic int field(input logic [31:0] value, input int low, input int width);
    return int'((value >> low) & ((32'd1 << width) - 1));
  endfunction

  // repeat a frame that a reset or a timing write of the bench cut short, at the next frame start
  task automatic restart_frame();
    $display("%0.1f ns: frame comparison cut short by a timing restart, repeated at the next frame start", $realtime);
    compare_active = 1'b0;
    if (compare_peek)
      peek_request = 1'b1;
  endtask

  task automatic finish_frame();
    lost_pixels += frame_lost;
    checked_pixels += frame_checked;
    frames_compared++;
    $display("%0.1f ns: frame %0d compared, %0d lost of %0d checked", $realtime, frames_compared, frame_lost,
             frame_checked);
    compare_active = 1'b0;
    if (compare_peek) begin
      peek_lost = frame_lost;
      peek_done_count++;
    end else begin
      expected_pointer += compare_vactive * LINE_PIXELS;
      frames_to_check--;
    end
  endtask

  task automatic start_frame(input logic peek);
    compare_active = 1'b1;
    compare_peek = peek;
    compare_base = expected_pointer;
    compare_vactive = lock_vactive;
    frame_lost = 0;
    frame_checked = 0;
    frame_mismatch_prints = 0;
    if (peek)
      peek_request = 1'b0;
    if (expected_pointer + compare_vactive * LINE_PIXELS > expected_words_loaded) begin
      fail($sformatf("expected.hex holds no frame of %0d lines at word %0d", compare_vactive, expected_pointer));
      compare_active = 1'b0;
      if (peek)
        peek_done_count++;
      else
        frames_to_check--;
    end
  endtask

  task automatic lock_timing();
    timing_locked = 1'b1;
    lock_epoch = timing_epoch;
    lock_pix_resets = pix_reset_count;
    lock_htotal = field(shadow[R_TG_HTOTAL], 0, 12);
    lock_hsync_start = field(shadow[R_TG_HSYNC], 0, 12);
    lock_hsync_end = field(shadow[R_TG_HSYNC], 16, 12);
    lock_vtotal = field(shadow[R_TG_VTOTAL], 0, 11);
    lock_vsync_start = field(shadow[R_TG_VSYNC], 0, 11);
    lock_vsync_end = field(shadow[R_TG_VSYNC], 16, 11);
    lock_vactive = field(shadow[R_TG_VACTIVE], 0, 11);
    lock_hsync_high = shadow[R_TG_CTRL][1];
    lock_vsync_high = shadow[R_TG_CTRL][2];
    reference_h = 0;
    reference_v = 0;
  endtask

  always @(posedge clk_pix) begin : video_monitor
    logic frame_start;
    logic vsync_active;
    logic expected_de;
    logic expected_hsync;
    logic expected_vsync;
    logic [31:0] word;
    int index;

    if (initial_reset_done) begin

      // check the reset level and blanking
      if (pix_reset_history[0] == 1'b0 && !rst_pix_n)
        pix_reset_level: assert (!pix_de && !pix_hsync && !pix_vsync && pix_data == BLANK)
          else fail("video outputs not at their reset level during rst_pix_n");
      blank_without_de: assert (pix_de || pix_data == BLANK)
        else fail($sformatf("pix_data 0x%06h while pix_de is 0", pix_data));
      pix_known: assert (!$isunknown({pix_data, pix_hsync, pix_vsync, pix_de})) else fail("video outputs unknown");

      // drop the reference on a restart of the timing
      if (timing_locked && (lock_epoch != timing_epoch || lock_pix_resets != pix_reset_count || !rst_pix_n ||
                            timing_write_busy)) begin
        timing_locked = 1'b0;
        if (compare_active)
          restart_frame();
      end

      // count data enable per line
      if (pix_de) begin
        if (!last_de) begin
          de_run = 0;
          de_run_epoch = timing_epoch;
          de_run_resets = pix_reset_count;
        end
        de_run++;
      end else if (last_de && de_run_epoch == timing_epoch && de_run_resets == pix_reset_count && rst_pix_n &&
                   !timing_write_busy)
        de_per_line: assert (de_run == LINE_PIXELS)
          else fail($sformatf("pix_de high for %0d clocks in a line", de_run));

      // detect a frame start, from a vsync pulse of the running timing
      vsync_active = (pix_vsync == shadow[R_TG_CTRL][2]);
      if (!rst_pix_n || timing_write_busy)
        vsync_seen = 1'b0;
      else if (vsync_active)
        vsync_seen = 1'b1;
      frame_start = pix_de && !last_de && vsync_seen;
      if (pix_de && !last_de)
        vsync_seen = 1'b0;
      last_de = pix_de;
      if (frame_start) begin
        frame_starts++;
        if (timing_locked)
          frame_position: assert (reference_h == 0 && reference_v == 0)
            else fail($sformatf("frame start at h %0d v %0d of the programmed timing", reference_h, reference_v));
        if (!timing_locked && !timing_write_busy)
          lock_timing();
        if (!compare_active && frames_to_check > 0)
          start_frame(1'b0);
        else if (!compare_active && peek_request)
          start_frame(1'b1);
      end

      // compare syncs and data enable with the programmed timing
      if (timing_locked) begin
        timing_checked++;
        expected_de = reference_h < LINE_PIXELS && reference_v < lock_vactive;
        expected_hsync = (reference_h >= lock_hsync_start && reference_h < lock_hsync_end) == lock_hsync_high;
        expected_vsync = (reference_v >= lock_vsync_start && reference_v < lock_vsync_end) == lock_vsync_high;
        if (timing_errors < 4) begin
          timing_check: assert (pix_de == expected_de && pix_hsync == expected_hsync && pix_vsync == expected_vsync)
            else begin
              timing_errors++;
              fail($sformatf("at h %0d v %0d: de %0d hsync %0d vsync %0d, programmed timing gives %0d %0d %0d",
                             reference_h, reference_v, pix_de, pix_hsync, pix_vsync, expected_de, expected_hsync,
                             expected_vsync));
            end
        end

        // compare active pixels with the expected frame
        if (compare_active && expected_de) begin
          index = compare_base + reference_v * LINE_PIXELS + reference_h;
          word = expected_memory[index];
          if (word[27]) begin
            frame_checked++;
            if (!pix_de || pix_data != word[23:0]) begin
              frame_lost++;
              if (frame_mismatch_prints < MISMATCH_PRINTS) begin
                frame_mismatch_prints++;
                $display("%0d.%0d: pixel (%0d, %0d) is 0x%06h (de %0d), expected 0x%06h", frames_compared + 1,
                         frame_mismatch_prints, reference_h, reference_v, pix_data, pix_de, word[23:0]);
              end
            end
          end
          if (reference_h == LINE_PIXELS - 1 && reference_v == compare_vactive - 1)
            finish_frame();
        end

        // count lines at a point that every line event has passed, for the return-buffer check
        if (reference_h == LINE_EVENT_SETTLED_H)
          line_count++;

        // step the reference position
        reference_h++;
        if (reference_h >= lock_htotal) begin
          reference_h = 0;
          reference_v++;
          if (reference_v >= lock_vtotal)
            reference_v = 0;
        end
      end
    end else
      last_de = pix_de;
  end

  // program tasks

  function automatic real frame_ns();
    return real'(field(shadow[R_TG_HTOTAL], 0, 12)) * real'(field(shadow[R_TG_VTOTAL], 0, 11)) * PIX_PERIOD_NS;
  endfunction

  task automatic wait_frames(input int count);
    int target;
    real limit_ns;
    target = frame_starts + count;
    limit_ns = $realtime + (count + 2) * frame_ns() + 100000.0;
    while (frame_starts < target) begin
      @(posedge clk_pix);
      if ($realtime > limit_ns) begin
        fail($sformatf("watchdog: %0d frame starts not seen", count));
        return;
      end
    end
  endtask

  task automatic wait_irq(input logic value);
    real limit_ns;
    limit_ns = $realtime + 2 * frame_ns() + 100000.0;
    while (irq !== value) begin
      @(posedge clk_apb);
      if ($realtime > limit_ns) begin
        fail($sformatf("watchdog: irq never became %0d", value));
        return;
      end
    end
  endtask

  // wait until the background comparisons are done
  task automatic wait_compared();
    real limit_ns;
    limit_ns = $realtime + (frames_to_check + 3) * frame_ns() + 100000.0;
    while (frames_to_check > 0 || compare_active || peek_request) begin
      @(posedge clk_pix);
      if ($realtime > limit_ns) begin
        fail($sformatf("watchdog: %0d frames left to compare", frames_to_check));
        frames_to_check = 0;
        compare_active = 1'b0;
        peek_request = 1'b0;
        return;
      end
    end
  endtask

  // compare the next frame with the expected frame at the pointer, without using it up
  task automatic compare_peek_frame(input string what);
    peek_request = 1'b1;
    wait_compared();
    $display("%0.1f ns: %s: %0d pixels lost", $realtime, what, peek_lost);
  endtask

  // write back what the program set and wait for it to take effect
  task automatic restore_configuration();
    logic restart;
    logic [31:0] rdata;
    logic error;
    wait (rst_core_n && rst_apb_n && rst_pix_n);
    repeat (4) @(posedge clk_apb);

    // timing registers, written while stopped
    restart = 1'b0;
    for (int index = R_TG_HTOTAL; index <= R_TG_VACTIVE; index++)
      if (shadow[index] != configured[index])
        restart = 1'b1;
    if (restart && shadow[R_TG_CTRL][0])
      configure_write(12'h040, shadow[R_TG_CTRL] & 32'hFFFFFFFE);
    for (int index = R_TG_HTOTAL; index <= R_TG_VACTIVE; index++)
      if (shadow[index] != configured[index])
        configure_write(12'(index * 4), configured[index]);
    if (shadow[R_TG_CTRL] != configured[R_TG_CTRL])
      configure_write(12'h040, configured[R_TG_CTRL]);

    // core registers, enables last
    foreach (shadow[index])
      if (index < R_TG_CTRL && index != R_CTRL && is_plain_rw(index) && shadow[index] != configured[index])
        configure_write(12'(index * 4), configured[index]);
    if (shadow[R_CTRL] != configured[R_CTRL])
      configure_write(12'h004, configured[R_CTRL]);

    // check a read after the restore
    expect_register(12'h000, 32'h4D444301, 32'hFFFFFFFF, "ID after reset");

    // wait past the next frame event, after which the restored enables are in force
    if (!timing_locked)
      wait_frames(1);
    wait_position(LINE_EVENT_SETTLED_H, field(shadow[R_TG_VTOTAL], 0, 11) - 2);
  endtask

  // wait until the locked reference shows a pixel position at the pins
  task automatic wait_position(input int h, input int v);
    real limit_ns;
    limit_ns = $realtime + 3 * frame_ns() + 100000.0;
    forever begin
      @(posedge clk_pix);
      if (timing_locked && reference_h == h && reference_v == v)
        return;
      if ($realtime > limit_ns) begin
        fail($sformatf("watchdog: pixel position h %0d v %0d never reached", h, v));
        return;
      end
    end
  endtask

  // pulse resets at an offset from an anchor: a pixel position, an APB access or a stopped timing-register access
  task automatic anchored_pulse(input logic [2:0] mask, input int anchor, input logic [31:0] position,
                                input real offset_ns, input real length_ns);
    logic [11:0] address;
    logic [31:0] rdata;
    logic error;
    logic abandoned;
    address = position[11:0] & 12'hFFC;
    case (anchor)
      0: begin
        wait_position(field(position, 0, 16), field(position, 16, 16));
        #(offset_ns);
        pulse_resets(mask, length_ns, 1'b0);
      end
      default: begin
        if (anchor == 2 && shadow[R_TG_CTRL][0])
          configure_write(12'h040, shadow[R_TG_CTRL] & 32'hFFFFFFFE);
        if (is_timing(address) && ((address >> 2) == R_TG_CTRL || !shadow[R_TG_CTRL][0])) begin
          timing_epoch++;
          timing_write_busy = 1'b1;
        end
        wait (!apb_busy);
        apb_busy = 1'b1;
        @(posedge clk_apb);
        #(INPUT_DELAY_NS);
        fork
          apb_transfer(1'b1, address, shadow[address >> 2], rdata, error, abandoned);
          begin
            #(offset_ns);
            pulse_resets(mask, length_ns, 1'b0);
          end
        join
        apb_busy = 1'b0;
        timing_write_busy = 1'b0;
        $display("%0.1f ns: write to 0x%03h during the reset: abandoned %0d, PSLVERR %0d", $realtime, address, abandoned,
             error);
      end
    endcase
    restore_configuration();
    if (is_mapped(address) && is_plain_rw(address >> 2))
      expect_register(address, configured[address >> 2], 32'hFFFFFFFF, "register after the reset");
  endtask

  // write and read a register whose SETUP falls a number of clk_apb cycles after the reset ends
  task automatic access_after_reset(input logic [2:0] mask, input int cycles, input logic [11:0] address);
    logic [31:0] pattern;
    logic [31:0] rdata;
    logic [31:0] kept;
    logic error;
    logic abandoned;
    int index;
    int attempts;
    logic cleared;
    logic may_refuse;
    index = address >> 2;
    pattern = (shadow[index] ^ 32'hA5A5A5A5) & writable_bits(index);
    cleared = is_timing(address) ? mask[2] : mask[0];
    may_refuse = mask[0] || cleared;
    if (is_timing(address)) begin
      timing_epoch++;
      timing_write_busy = 1'b1;
    end
    wait (!apb_busy);
    apb_busy = 1'b1;

    // write in cycle N after the reset
    @(posedge clk_apb);
    #(INPUT_DELAY_NS);
    pulse_resets(mask, 4 * APB_PERIOD_NS, 1'b0);
    repeat (cycles - 1) @(posedge clk_apb);
    #(INPUT_DELAY_NS);
    attempts = 0;
    forever begin
      apb_transfer(1'b1, address, pattern, rdata, error, abandoned);
      attempts++;
      if (!error || !may_refuse || attempts > 16)
        break;
      repeat (4) @(posedge clk_apb);
      #(INPUT_DELAY_NS);
    end
    apb_busy = 1'b0;
    first_write: assert (!abandoned && !error && (attempts == 1 || may_refuse))
      else fail($sformatf("write to 0x%03h in cycle %0d after the reset: PSLVERR %0d, abandoned %0d, attempts %0d",
                          address, cycles, error, abandoned, attempts));
    note_write(address, pattern, error, 1'b0);
    expect_register(address, pattern, 32'hFFFFFFFF, "read back of the write after the reset");

    // read in cycle N after the reset
    timing_write_busy = 1'b0;
    kept = cleared ? reset_value(index) : pattern;
    wait (!apb_busy);
    apb_busy = 1'b1;
    @(posedge clk_apb);
    #(INPUT_DELAY_NS);
    pulse_resets(mask, 4 * APB_PERIOD_NS, 1'b0);
    repeat (cycles - 1) @(posedge clk_apb);
    #(INPUT_DELAY_NS);
    attempts = 0;
    forever begin
      apb_transfer(1'b0, address, 32'd0, rdata, error, abandoned);
      attempts++;
      if (!error || !may_refuse || attempts > 16)
        break;
      repeat (4) @(posedge clk_apb);
      #(INPUT_DELAY_NS);
    end
    apb_busy = 1'b0;
    first_read: assert (!abandoned && !error && (attempts == 1 || may_refuse) && rdata == kept)
      else fail($sformatf("read of 0x%03h in cycle %0d after the reset: 0x%08h, PSLVERR %0d, expected 0x%08h", address,
                          cycles, rdata, error, kept));
    $display("%0.1f ns: write and read of 0x%03h in cycle %0d after the reset done", $realtime, address, cycles);
    restore_configuration();
  endtask

  // access registers while a domain is held in reset
  task automatic access_in_reset(input logic [2:0] mask);
    logic [31:0] rdata;
    logic error;
    logic abandoned;
    logic [2:0] held;
    held = mask & 3'b101;
    $display("%0.1f ns: accesses while held in reset, core %0d pix %0d", $realtime, held[0], held[2]);
    assert_resets(held, 1'b0);
    repeat (4) @(posedge clk_apb);
    apb_access(1'b0, 12'h000, 32'd0, rdata, error, abandoned);
    core_read_in_reset: assert (error == held[0] && !abandoned)
      else fail($sformatf("read of ID while core reset is %0d: PSLVERR %0d", held[0], error));
    apb_access(1'b1, 12'h014, 32'h00123456, rdata, error, abandoned);
    core_write_in_reset: assert (error == held[0] && !abandoned)
      else fail($sformatf("write of BACKGROUND while core reset is %0d: PSLVERR %0d", held[0], error));
    note_write(12'h014, 32'h00123456, error, 1'b0);
    apb_access(1'b0, 12'h040, 32'd0, rdata, error, abandoned);
    timing_read_in_reset: assert (error == (held != 0) && !abandoned)
      else fail($sformatf("read of TG_CTRL while core %0d pix %0d in reset: PSLVERR %0d", held[0], held[2], error));
    release_resets(held);
    restore_configuration();
  endtask

  // sweep a pixel reset across a timing-register write and read
  // A reset that falls more than PIX_DROP_WINDOW_CYCLES clk_apb cycles before PREADY rises must end the access
  // with PSLVERR and read data 0. Two cycles are the bridge's synchronizer in a simulation, which has no
  // metastability, and the 2 ns steps place some falls between an acknowledge toggle and the next clk_apb edge.
  localparam int PIX_DROP_WINDOW_CYCLES = 2;
  localparam int PIX_DROP_STEP_NS = 2;
  localparam int PIX_DROP_LAST_NS = 260;
  localparam logic [31:0] PIX_DROP_VTOTAL = 32'h00000123;
  real pready_rise_ns = 0.0;

  always @(posedge apb_pready) begin
    pready_rise_ns = $realtime;
  end

  task automatic pixel_reset_sweep();
    logic [31:0] rdata;
    logic error;
    logic abandoned;
    logic write;
    logic [11:0] address;
    real setup_ns;
    real fall_ns;
    real latest_ns;
    int dropped;
    int passed;
    dropped = 0;
    passed = 0;
    $display("%0.1f ns: pixel reset sweep across timing-register accesses", $realtime);
    for (int pass = 0; pass < 2; pass++) begin
      write = (pass == 0);
      address = write ? 12'h054 : 12'h04C;
      for (int offset = 0; offset <= PIX_DROP_LAST_NS; offset += PIX_DROP_STEP_NS) begin

        // stop the timing and set the register that the read returns
        configure_write(12'h040, shadow[R_TG_CTRL] & 32'hFFFFFFFE);
        configure_write(12'h04C, PIX_DROP_VTOTAL);

        // start SETUP just after an edge and let rst_pix_n fall at the offset
        timing_epoch++;
        timing_write_busy = 1'b1;
        wait (!apb_busy);
        apb_busy = 1'b1;
        @(posedge clk_apb);
        #(INPUT_DELAY_NS);
        setup_ns = $realtime;
        pready_rise_ns = 0.0;
        fork
          apb_transfer(write, address, 32'h00000005, rdata, error, abandoned);
          begin
            #(real'(offset));
            pulse_resets(3'b100, RESET_MIN_NS, 1'b1);
          end
        join
        apb_busy = 1'b0;
        timing_write_busy = 1'b0;
        fall_ns = setup_ns + real'(offset);
        latest_ns = pready_rise_ns - PIX_DROP_WINDOW_CYCLES * APB_PERIOD_NS;

        // judge the response
        sweep_ended: assert (!abandoned && pready_rise_ns > setup_ns)
          else fail($sformatf("pixel reset sweep: %s of 0x%03h with the fall at %0d ns did not end", write ? "write" : "read",
                              address, offset));
        if (fall_ns < latest_ns) begin
          sweep_error: assert (error && rdata == 32'd0)
            else fail($sformatf("pixel reset sweep: %s of 0x%03h with rst_pix_n falling %0d ns after SETUP, %0.1f ns before PREADY, ended with PSLVERR %0d and data 0x%08h",
                                write ? "write" : "read", address, offset, pready_rise_ns - fall_ns, error, rdata));
        end else begin
          sweep_late: assert (error ? rdata == 32'd0 : (write || rdata == PIX_DROP_VTOTAL))
            else fail($sformatf("pixel reset sweep: %s of 0x%03h with rst_pix_n falling %0d ns after SETUP ended with PSLVERR %0d and data 0x%08h",
                                write ? "write" : "read", address, offset, error, rdata));
        end
        $display("%0.1f ns: %s of 0x%03h, rst_pix_n fell %0d ns after SETUP and %0.1f ns before PREADY: PSLVERR %0d, data 0x%08h",
                 $realtime, write ? "write" : "read", address, offset, pready_rise_ns - fall_ns, error, rdata);
        if (error)
          dropped++;
        else
          passed++;
        repeat (8) @(posedge clk_apb);
      end
    end
    $display("%0.1f ns: pixel reset sweep done, %0d accesses with PSLVERR and %0d OKAY", $realtime, dropped, passed);
  endtask

  // register test: reset values, read and write, PSLVERR cases, W1C and irq
  task automatic register_check(input logic [31:0] parts);
    logic [31:0] rdata;
    logic error;
    logic [31:0] patterns [0:2];
    logic [11:0] unmapped [0:4];
    logic stopped;
    patterns = '{32'hFFFFFFFF, 32'h00000000, 32'h5A5AA5A5};
    unmapped = '{12'h01C, 12'h028, 12'h03C, 12'h058, 12'hFFC};

    // read every register
    if (parts[0]) begin
      $display("%0.1f ns: register values", $realtime);
      for (int index = 0; index < REGISTERS; index++)
        if (is_mapped(12'(index * 4)) && index != R_STATUS && index != R_IRQ_STATUS)
          expect_register(12'(index * 4), shadow[index], 32'hFFFFFFFF, "register value");
      if (shadow[R_CTRL] == 0)
        expect_register(12'h008, 32'd0, 32'hFFFFFFFF, "STATUS with both planes off");
    end

    // write and read back every read-write register
    if (parts[1]) begin
      $display("%0.1f ns: register read and write", $realtime);
      for (int index = 0; index < REGISTERS; index++)
        if (is_plain_rw(index) && index != R_TG_CTRL) begin
          stopped = index > R_TG_CTRL && shadow[R_TG_CTRL][0];
          if (stopped)
            configure_write(12'h040, shadow[R_TG_CTRL] & 32'hFFFFFFFE);
          foreach (patterns[k]) begin
            configure_write(12'(index * 4), patterns[k]);
            expect_register(12'(index * 4), patterns[k] & writable_bits(index), 32'hFFFFFFFF, "read back");
          end
          configure_write(12'(index * 4), configured[index]);
        end
      restore_configuration();
    end

    // PSLVERR cases
    if (parts[2]) begin
      $display("%0.1f ns: PSLVERR cases", $realtime);
      foreach (unmapped[k]) begin
        register_write(unmapped[k], 32'hFFFFFFFF, error, 1'b0);
        unmapped_write: assert (error) else fail($sformatf("write to unmapped 0x%03h without PSLVERR", unmapped[k]));
        register_read(unmapped[k], rdata, error);
        unmapped_read: assert (error && rdata == 0)
          else fail($sformatf("read of unmapped 0x%03h: 0x%08h, PSLVERR %0d", unmapped[k], rdata, error));
      end
      register_write(12'h000, 32'hFFFFFFFF, error, 1'b0);
      id_write: assert (error) else fail("write to ID without PSLVERR");
      expect_register(12'h000, 32'h4D444301, 32'hFFFFFFFF, "ID after a write");
      register_write(12'h008, 32'hFFFFFFFF, error, 1'b0);
      status_write: assert (error) else fail("write to STATUS without PSLVERR");
      if (!shadow[R_TG_CTRL][0])
        configure_write(12'h040, shadow[R_TG_CTRL] | 32'd1);
      for (int index = R_TG_HTOTAL; index <= R_TG_VACTIVE; index++) begin
        register_write(12'(index * 4), ~shadow[index], error, 1'b0);
        running_write: assert (error) else fail($sformatf("timing write to 0x%03h while running without PSLVERR",
                                                          index * 4));
        expect_register(12'(index * 4), shadow[index], 32'hFFFFFFFF, "timing register after a refused write");
      end
      restore_configuration();
    end

    // write one to clear, and irq
    if (parts[3]) begin
      $display("%0.1f ns: IRQ_STATUS and irq", $realtime);
      configure_write(12'h010, 32'd0);
      wait_frames(1);
      expect_register(12'h00C, 32'h1, 32'h1, "FRAME after a frame event");
      configure_write(12'h00C, 32'h0);
      expect_register(12'h00C, 32'h1, 32'h1, "FRAME after writing 0");
      configure_write(12'h010, 32'h1);
      wait_irq(1'b1);
      configure_write(12'h00C, 32'h1);
      expect_register(12'h00C, 32'h0, 32'h1, "FRAME after writing 1");
      repeat (IRQ_FOLLOW_CYCLES + 2) @(posedge clk_apb);
      irq_after_clear: assert (!irq) else fail("irq high after its only cause was cleared");
      wait_irq(1'b1);
      configure_write(12'h010, 32'h0);
      repeat (IRQ_FOLLOW_CYCLES + 2) @(posedge clk_apb);
      irq_after_disable: assert (!irq) else fail("irq high after IRQ_ENABLE was cleared");
      configure_write(12'h00C, 32'hFF);
      configure_write(12'h010, configured[R_IRQ_ENABLE]);
    end

    // sweep a clear across the frame event, where the set must win
    if (parts[4]) begin
      int last_seen;
      int changes;
      last_seen = 1;
      changes = 0;
      $display("%0.1f ns: IRQ_STATUS clear across the frame event", $realtime);
      for (int step = 0; step < 16; step++) begin
        wait_position(LINE_PIXELS - 16, field(shadow[R_TG_VTOTAL], 0, 11) - 2);
        #(step * 25.0);
        configure_write(12'h00C, 32'h1);
        repeat (20) @(posedge clk_apb);
        register_read(12'h00C, rdata, error);
        if (rdata[0] != last_seen[0])
          changes++;
        last_seen = rdata[0];
      end
      frame_bit_order: assert (changes <= 1 && last_seen == 0)
        else fail($sformatf("FRAME bit after clears across the frame event changed %0d times, ended at %0d", changes,
                            last_seen));
    end
  endtask

  // program interpreter

  task automatic run_program();
    logic [127:0] operation;
    int op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] rdata;
    logic error;
    for (int pc = 0; pc < PROGRAM_LINES; pc++) begin
      operation = program_memory[pc];
      op = int'(operation[127:96]);
      a = operation[95:64];
      b = operation[63:32];
      c = operation[31:0];
      case (op)
        OP_END: begin
          $display("%0.1f ns: end of program", $realtime);
          wait_compared();
          all_frames_compared: assert (expected_pointer == expected_words_loaded)
            else fail($sformatf("compared %0d of the %0d expected words", expected_pointer, expected_words_loaded));
          finish_bench();
        end
        OP_WRITE: begin
          register_write(a[11:0], b, error, 1'b1);
          program_write: assert (error == c[0])
            else fail($sformatf("line %0d: write 0x%08h to 0x%03h gave PSLVERR %0d, expected %0d", pc, b, a[11:0],
                                error, c[0]));
        end
        OP_READ: begin
          register_read(a[11:0], rdata, error);
          program_read: assert ((rdata & c) == (b & c))
            else fail($sformatf("line %0d: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", pc, a[11:0],
                                rdata, b, c));
        end
        OP_WAIT_FRAMES: begin
          wait_frames(a);
          $display("%0.1f ns: %0d frame starts seen", $realtime, frame_starts);
        end
        OP_WAIT_PIX:
          repeat (a) @(posedge clk_pix);
        OP_CHECK_FRAMES:
          frames_to_check += a;
        OP_LATENCY:
          fabric_latency = a;
        OP_RESET: begin
          automatic logic [2:0] reset_mask = a[2:0];
          automatic real reset_ns = real'(b);
          automatic real delay_ns = c / 1000.0;
          fork
            begin
              #(delay_ns);
              pulse_resets(reset_mask, reset_ns, 1'b1);
            end
          join_none
        end
        OP_WAIT_IRQ:
          wait_irq(a[0]);
        OP_GRANT:
          grant_beats = a;
        OP_RESET_RESTORE: begin
          wait_compared();
          #(c / 1000.0);
          pulse_resets(a[2:0], real'(b), 1'b0);
          restore_configuration();
        end
        OP_RESET_AT: begin
          wait_compared();
          anchored_pulse(a[2:0], field(b, 0, 4), c, field(a, 8, 24) / 1000.0, real'(field(b, 16, 16)));
        end
        OP_RESET_SWEEP: begin
          wait_compared();
          for (int step = 0; step < field(b, 8, 8); step++) begin
            real offset_ns;
            offset_ns = real'(field(b, 16, 16)) + step * field(a, 8, 24) / 1000.0;
            $display("%0.1f ns: sweep step %0d, offset %0.3f ns", $realtime, step, offset_ns);
            anchored_pulse(a[2:0], field(b, 0, 4), c, offset_ns, RESET_MIN_NS);
            compare_peek_frame($sformatf("sweep step %0d", step));
          end
        end
        OP_RESET_RANDOM: begin
          wait_compared();
          for (int step = 0; step < int'(b); step++) begin
            real delay_ns;
            delay_ns = $urandom_range(0, 999999) / 1000000.0 * frame_ns();
            #(delay_ns);
            pulse_resets(a[2:0], RESET_MIN_NS, 1'b0);
            restore_configuration();
            compare_peek_frame($sformatf("random reset %0d", step));
          end
        end
        OP_ACCESS_AFTER_RESET: begin
          wait_compared();
          access_after_reset(a[2:0], int'(b), c[11:0]);
        end
        OP_REGISTER_CHECK: begin
          wait_compared();
          register_check(a);
        end
        OP_ACCESS_IN_RESET: begin
          wait_compared();
          access_in_reset(a[2:0]);
        end
        OP_BUS_ERROR: begin
          error_start = a;
          error_end = b;
        end
        default: begin
          fail($sformatf("line %0d: unknown operation %0d", pc, op));
          finish_bench();
        end
      endcase
    end
    fail("the program has no END");
    finish_bench();
  endtask

  // load the case files
  task automatic load_case();
    int file;
    string name;
    for (int index = 0; index < MEMORY_WORDS; index++)
      memory[index] = 64'd0;
    for (int index = 0; index < PROGRAM_LINES; index++)
      program_memory[index] = {32'hFFFFFFFF, 96'd0};
    for (int index = 0; index < EXPECTED_WORDS; index++)
      expected_memory[index] = 32'hFFFFFFFF;
    name = {case_folder, "/program.hex"};
    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("missing case file %s", name));
      finish_bench();
    end
    $fclose(file);
    $readmemh(name, program_memory);
    name = {case_folder, "/memory.hex"};
    file = $fopen(name, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(name, memory);
    end

    // mark the words that the file places, by loading it again over a fill that differs from zero
    for (int index = 0; index < MEMORY_WORDS; index++)
      placed_scan[index] = PLACE_FILL;
    if (file != 0)
      $readmemh(name, placed_scan);
    for (int index = 0; index < MEMORY_WORDS; index++)
      memory_placed[index] = placed_scan[index] != PLACE_FILL || memory[index] != 64'd0;

    name = {case_folder, "/expected.hex"};
    file = $fopen(name, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(name, expected_memory);
    end
    while (expected_words_loaded < EXPECTED_WORDS && expected_memory[expected_words_loaded] != 32'hFFFFFFFF)
      expected_words_loaded++;
    $display("case %s: %0d expected pixels", case_folder, expected_words_loaded);
  endtask

  // global watchdog
  initial begin
    real limit_ns;
    #1;
    limit_ns = watchdog_us * 1000.0;
    #(limit_ns);
    fail($sformatf("global watchdog after %0.0f us", watchdog_us));
    finish_bench();
  end

  // main sequence
  initial begin
    string folder_root;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("address_window=%d", address_window));
    folder_root = "tests/cases";
    void'($value$plusargs("cases=%s", folder_root));
    case_folder = {folder_root, "/", test_name};
    $display("test %s, seed %0d, clk_core period %0.3f ns, DECODE_WIDTH %0d", test_name, seed, core_period_ns,
             DECODE_WIDTH);
    if (address_window > 0)
      $display("fabric: pixel addresses held until %0d core cycles before each line event, beats without gaps",
               address_window);
    for (int index = 0; index < REGISTERS; index++) begin
      shadow[index] = reset_value(index);
      configured[index] = reset_value(index);
    end
    load_case();

    clocks_enabled = 1'b1;

    // reset every domain, releasing at unrelated times
    #1;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_pix_n = 1'b0;
    #(2 * RESET_MIN_NS);
    initial_reset_done = 1'b1;
    fork
      #($urandom_range(0, 20000) / 1000.0) rst_core_n = 1'b1;
      #($urandom_range(0, 20000) / 1000.0) rst_apb_n = 1'b1;
      #($urandom_range(0, 20000) / 1000.0) rst_pix_n = 1'b1;
    join
    if (test_name == "reset_pix")
      pixel_reset_sweep();
    run_program();
  end

endmodule
