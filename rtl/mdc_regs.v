// Control and status registers
module mdc_regs (
  input             clk,
  input             rst_n,
  input             link_apb_rst_n,
  input             link_pix_rst_n,

  input             apb_request_toggle,
  input             apb_request_write,
  input      [11:2] apb_request_address,
  input      [31:0] apb_request_wdata,
  output reg        apb_ack_toggle,
  output reg [31:0] apb_ack_rdata,
  output reg        apb_ack_error,

  output reg        tg_request_toggle,
  output reg        tg_request_write,
  output reg [2:0]  tg_request_index,
  output reg [31:0] tg_request_wdata,
  input             tg_ack_toggle,
  input      [31:0] tg_ack_rdata,
  input             tg_ack_error,

  input             pix_event_toggle,
  input             pix_event_frame,
  input      [10:0] pix_event_line,
  input             pix_event_active,
  output            event_coming,
  output reg        line_event,
  output reg        frame_event,
  output reg [10:0] event_line,
  output reg        event_active,

  output reg [1:0]  plane_on,
  output reg [1:0]  plane_clock_enable,
  input      [1:0]  plane_idle,
  output reg [23:0] background,
  output reg [31:0] slot_table,
  output reg [31:3] list_base0,
  output reg [31:3] list_base1,

  input      [1:0]  dlp_late,
  input      [1:0]  decode_late,
  input      [1:0]  list_error,
  input      [1:0]  cutoff,
  input             bus_error,
  output reg        irq_pending
);

  localparam BLOCK_ID = 32'h4D444301;

  localparam ACCESS_IDLE   = 2'd0;
  localparam ACCESS_DECODE = 2'd1;
  localparam ACCESS_TIMING = 2'd2;

  // register file
  reg  [1:0]  control;
  reg  [7:0]  irq_status;
  reg  [7:0]  irq_enable;
  reg  [23:0] background_register;
  reg  [31:0] slot_table_register;
  reg  [31:3] list_base0_register;
  reg  [31:3] list_base1_register;

  // event receiver
  wire        event_sync;
  reg         event_seen;
  reg         event_take;
  reg         taken_frame;
  reg  [10:0] taken_line;
  reg         taken_active;

  // A third stage on each toggle from another reset domain makes a toggle that its reset clears
  // arrive no earlier than the link reset, which clears the toggle's receiver at that edge.
  mdc_sync #(
    .STAGES (3)
  ) u_event_sync (
    .clk        (clk),
    .rst_n      (link_pix_rst_n),
    .data_async (pix_event_toggle),
    .data_sync  (event_sync)
  );

  wire event_arrived = event_sync ^ event_seen;

  // sample the held event fields on the toggle edge
  always @(posedge clk or negedge link_pix_rst_n) begin
    if (!link_pix_rst_n) begin
      event_seen <= 1'b0;
      event_take <= 1'b0;
      taken_frame <= 1'b0;
      taken_line <= 11'd0;
      taken_active <= 1'b0;
      line_event <= 1'b0;
      frame_event <= 1'b0;
      event_line <= 11'd0;
      event_active <= 1'b0;
    end else begin
      event_seen <= event_sync;
      event_take <= event_arrived;
      if (event_arrived) begin
        taken_frame <= pix_event_frame;
        taken_line <= pix_event_line;
        taken_active <= pix_event_active;
      end
      line_event <= event_take;
      frame_event <= event_take & taken_frame;
      if (event_take) begin
        event_line <= taken_line;
        event_active <= taken_active;
      end
    end
  end

  wire frame_take = event_take & taken_frame;

  // warn the list processors one cycle ahead of the event
  assign event_coming = event_take;

  // plane enable and drain
  // A plane switched off keeps its clock until its beats in flight have arrived, so
  // the arbiter can drop them and the cleared return buffers stay empty behind the gate.
  reg  [1:0] drain;
  reg  [1:0] plane_fresh;
  wire [1:0] plane_on_next = frame_take ? control : plane_on;
  wire [1:0] drain_start = {2{frame_take}} & plane_on & ~control;
  wire [1:0] drain_done = plane_idle & {2{~line_event & ~event_take}};
  wire [1:0] drain_next = drain_start | (drain & ~drain_done);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_on <= 2'b00;
      drain <= 2'b00;
      plane_clock_enable <= 2'b00;
      plane_fresh <= 2'b00;
    end else begin
      plane_on <= plane_on_next;
      drain <= drain_next;
      plane_clock_enable <= plane_on_next | drain_next;
      // mark cycles that follow a plane clock edge
      plane_fresh <= plane_clock_enable;
    end
  end

  // take line and frame state in force
  // Values in force are taken one cycle before the event pulse, so that a plane clock
  // switched on at a frame event already runs in the cycle of the pulse.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= 24'h108080;
      slot_table <= 32'h8DDDDDDD;
      list_base0 <= 29'd0;
      list_base1 <= 29'd0;
    end else begin
      if (event_take) begin
        background <= background_register;
        slot_table <= slot_table_register;
      end
      if (frame_take) begin
        list_base0 <= list_base0_register;
        list_base1 <= list_base1_register;
      end
    end
  end

  // APB request receiver
  wire       request_sync;
  reg        request_seen;
  reg  [1:0] access_state;

  mdc_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk        (clk),
    .rst_n      (link_apb_rst_n),
    .data_async (apb_request_toggle),
    .data_sync  (request_sync)
  );

  wire request_arrived = request_sync ^ request_seen;

  // decode the held request
  wire [3:0] core_index = apb_request_address[5:2];
  wire       core_space = apb_request_address[11:6] == 6'd0;
  wire       core_known = core_space & ((core_index <= 4'd6) | (core_index == 4'd8) | (core_index == 4'd9));
  wire       core_read_only = (core_index == 4'd0) | (core_index == 4'd2);
  wire       core_error = ~core_known | (apb_request_write & core_read_only);
  wire       timing_space = (apb_request_address[11:5] == 7'b0000010) & (apb_request_address[4:2] <= 3'd5);

  wire       decode_now = access_state == ACCESS_DECODE;
  wire       core_write = decode_now & ~timing_space & ~core_error & apb_request_write;
  wire       core_answer = decode_now & ~timing_space;

  // timing register link
  // The pixel side answers every request once, and its reset clears tg_busy here, which
  // ends a waiting access with an error.
  wire       tg_ack_sync;
  reg        tg_ack_seen;
  reg        tg_link_up;
  reg        tg_busy;
  reg        tg_done;
  reg [31:0] tg_result_rdata;
  reg        tg_result_error;

  mdc_sync #(
    .STAGES (3)
  ) u_tg_ack_sync (
    .clk        (clk),
    .rst_n      (link_pix_rst_n),
    .data_async (tg_ack_toggle),
    .data_sync  (tg_ack_sync)
  );

  wire tg_ack_arrived = tg_ack_sync ^ tg_ack_seen;
  wire tg_send = decode_now & timing_space & tg_link_up & ~tg_busy;
  wire tg_refuse = decode_now & timing_space & ~tg_link_up;

  always @(posedge clk or negedge link_pix_rst_n) begin
    if (!link_pix_rst_n) begin
      tg_ack_seen <= 1'b0;
      tg_link_up <= 1'b0;
      tg_busy <= 1'b0;
      tg_done <= 1'b0;
      tg_result_rdata <= 32'd0;
      tg_result_error <= 1'b0;
      tg_request_toggle <= 1'b0;
    end else begin
      tg_ack_seen <= tg_ack_sync;
      tg_link_up <= 1'b1;
      tg_done <= tg_ack_arrived & tg_busy;
      if (tg_send) begin
        tg_busy <= 1'b1;
        tg_request_toggle <= ~tg_request_toggle;
      end else if (tg_ack_arrived) begin
        tg_busy <= 1'b0;
      end
      if (tg_ack_arrived) begin
        tg_result_rdata <= tg_ack_rdata;
        tg_result_error <= tg_ack_error;
      end
    end
  end

  // timing request fields
  // They have no reset, so that a core reset never changes them while the pixel side takes them.
  always @(posedge clk) begin
    if (tg_send) begin
      tg_request_write <= apb_request_write;
      tg_request_index <= apb_request_address[4:2];
      tg_request_wdata <= apb_request_wdata;
    end
  end

  // select the read data
  reg [31:0] core_rdata;

  always @(*) begin
    case (core_index)
      4'd0: core_rdata = BLOCK_ID;
      4'd1: core_rdata = {30'd0, control};
      4'd2: core_rdata = {28'd0, plane_clock_enable, plane_on};
      4'd3: core_rdata = {24'd0, irq_status};
      4'd4: core_rdata = {24'd0, irq_enable};
      4'd5: core_rdata = {8'd0, background_register};
      4'd6: core_rdata = slot_table_register;
      4'd8: core_rdata = {list_base0_register, 3'd0};
      4'd9: core_rdata = {list_base1_register, 3'd0};
      default: core_rdata = 32'd0;
    endcase
  end

  // access sequence and acknowledge
  wire timing_waiting = access_state == ACCESS_TIMING;
  wire timing_finish = timing_waiting & tg_done;
  wire timing_abort = timing_waiting & ~tg_done & ~tg_busy;

  always @(posedge clk or negedge link_apb_rst_n) begin
    if (!link_apb_rst_n) begin
      request_seen <= 1'b0;
      access_state <= ACCESS_IDLE;
      apb_ack_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      case (access_state)
        ACCESS_IDLE: begin
          if (request_arrived) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (core_answer) begin
            access_state <= ACCESS_IDLE;
            apb_ack_toggle <= ~apb_ack_toggle;
          end else if (tg_refuse) begin
            access_state <= ACCESS_IDLE;
            apb_ack_toggle <= ~apb_ack_toggle;
          end else if (tg_send) begin
            access_state <= ACCESS_TIMING;
          end
        end
        default: begin
          if (timing_finish | timing_abort) begin
            access_state <= ACCESS_IDLE;
            apb_ack_toggle <= ~apb_ack_toggle;
          end
        end
      endcase
    end
  end

  // acknowledge fields
  // They have no reset, so that a core reset never changes them while the bridge takes them.
  always @(posedge clk) begin
    if (core_answer) begin
      apb_ack_rdata <= (core_error | apb_request_write) ? 32'd0 : core_rdata;
      apb_ack_error <= core_error;
    end else if (tg_refuse) begin
      apb_ack_rdata <= 32'd0;
      apb_ack_error <= 1'b1;
    end else if (timing_finish | timing_abort) begin
      apb_ack_rdata <= (timing_abort | tg_result_error | apb_request_write) ? 32'd0 : tg_result_rdata;
      apb_ack_error <= timing_abort | tg_result_error;
    end
  end

  // interrupt causes
  // Pulses from a plane subtree count only after a plane clock edge, because a stopped
  // register keeps its last value.
  wire [7:0] irq_set = {
    list_error[1] & plane_fresh[1],
    list_error[0] & plane_fresh[0],
    bus_error,
    cutoff[1],
    cutoff[0],
    (dlp_late[1] | decode_late[1]) & plane_fresh[1],
    (dlp_late[0] | decode_late[0]) & plane_fresh[0],
    frame_event
  };
  wire [7:0] irq_clear = (core_write & (core_index == 4'd3)) ? apb_request_wdata[7:0] : 8'd0;

  // register writes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 2'b00;
      irq_status <= 8'd0;
      irq_enable <= 8'd0;
      background_register <= 24'h108080;
      slot_table_register <= 32'h8DDDDDDD;
      list_base0_register <= 29'd0;
      list_base1_register <= 29'd0;
      irq_pending <= 1'b0;
    end else begin
      // a cause set in the cycle of its clear stays set
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_pending <= |(irq_status & irq_enable);
      if (core_write) begin
        case (core_index)
          4'd1: control <= apb_request_wdata[1:0];
          4'd4: irq_enable <= apb_request_wdata[7:0];
          4'd5: background_register <= apb_request_wdata[23:0];
          4'd6: slot_table_register <= apb_request_wdata;
          4'd8: list_base0_register <= apb_request_wdata[31:3];
          4'd9: list_base1_register <= apb_request_wdata[31:3];
          default: ;
        endcase
      end
    end
  end

endmodule
