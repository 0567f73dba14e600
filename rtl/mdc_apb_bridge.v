// APB bridge
module mdc_apb_bridge (
  input             clk,
  input             rst_n,
  input             link_rst_n,
  input             core_ok,
  input             pix_ok,

  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input      [11:2] apb_paddr,
  input      [31:0] apb_pwdata,
  output reg [31:0] apb_prdata,
  output reg        apb_pready,
  output reg        apb_pslverr,

  output reg        apb_request_toggle,
  output reg        apb_request_write,
  output reg [11:2] apb_request_address,
  output reg [31:0] apb_request_wdata,
  input             apb_ack_toggle,
  input      [31:0] apb_ack_rdata,
  input             apb_ack_error,

  input             irq_pending,
  output reg        irq
);

  localparam STATE_IDLE    = 2'd0;
  localparam STATE_WAIT    = 2'd1;
  localparam STATE_RESPOND = 2'd2;

  reg  [1:0] state;
  reg        link_up;
  reg        ack_seen;
  wire       ack_sync;
  wire       irq_sync;

  // acknowledge crossing
  // The third stage makes an acknowledge toggled by the core's reset arrive no earlier than the
  // fall of core_ok, which then ends the access with PSLVERR.
  mdc_sync #(
    .STAGES (3)
  ) u_ack_sync (
    .clk        (clk),
    .rst_n      (link_rst_n),
    .data_async (apb_ack_toggle),
    .data_sync  (ack_sync)
  );

  wire ack_arrived = ack_sync ^ ack_seen;

  // accept an access whose first cycle is SETUP or ACCESS
  // A request waits for link_up, because the link reset can release a cycle after rst_n.
  wire access_start = (state == STATE_IDLE) & apb_psel;
  wire send_request = access_start & core_ok & link_up;
  wire fail_at_once = access_start & ~core_ok;
  wire fail_waiting = (state == STATE_WAIT) & ~core_ok;
  wire finish_ok = (state == STATE_WAIT) & core_ok & ack_arrived;

  // note a pixel reset during a timing-register access
  // The access still waits for the core's acknowledge, which always follows, and then ends with PSLVERR.
  wire timing_address = (apb_paddr[11:5] == 7'b0000010) & (apb_paddr[4:2] <= 3'd5);
  wire pix_drop = (state == STATE_WAIT) & timing_address & ~pix_ok;
  reg  pix_dropped;
  wire finish_error = apb_ack_error | pix_drop | pix_dropped;

  // link state
  always @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_up <= 1'b0;
      ack_seen <= 1'b0;
      apb_request_toggle <= 1'b0;
    end else begin
      link_up <= 1'b1;
      ack_seen <= ack_sync;
      if (send_request) begin
        apb_request_toggle <= ~apb_request_toggle;
      end
    end
  end

  // request fields
  // They have no reset, so that a reset of this domain never changes them while the core decodes them.
  always @(posedge clk) begin
    if (send_request) begin
      apb_request_write <= apb_pwrite;
      apb_request_address <= apb_paddr;
      apb_request_wdata <= apb_pwdata;
    end
  end

  // access state and response
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      pix_dropped <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      pix_dropped <= (state == STATE_WAIT) & (pix_dropped | pix_drop);
      case (state)
        STATE_IDLE: begin
          if (fail_at_once) begin
            state <= STATE_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (send_request) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (fail_waiting) begin
            state <= STATE_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (finish_ok) begin
            state <= STATE_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= finish_error;
            apb_prdata <= finish_error ? 32'd0 : apb_ack_rdata;
          end
        end
        default: begin
          // hold the response until the master is in the ACCESS phase
          if (apb_penable) begin
            state <= STATE_IDLE;
            apb_prdata <= 32'd0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
          end
        end
      endcase
    end
  end

  // interrupt output
  mdc_sync u_irq_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .data_async (irq_pending),
    .data_sync  (irq_sync)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
