// Misty-DC display controller
module misty_dc #(
  parameter DECODE_WIDTH = 1
) (
  input         clk_core,
  input         rst_core_n,
  output [1:0]  axi_arid,
  output [31:3] axi_araddr,
  output [3:0]  axi_arlen,
  output        axi_arvalid,
  input         axi_arready,
  input  [1:0]  axi_rid,
  input  [63:0] axi_rdata,
  input  [1:0]  axi_rresp,
  input         axi_rlast,
  input         axi_rvalid,
  output        axi_rready,
  input         clk_apb,
  input         rst_apb_n,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:2] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        irq,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,
  input         scan_en,
  input         scan_mode,
  input         clk_pix,
  input         rst_pix_n,
  output [23:0] pix_data,
  output        pix_hsync,
  output        pix_vsync,
  output        pix_de
);

  localparam LANES = (DECODE_WIDTH > 2) ? 2 : 1;

  // the scan flow stitches the chains and drives these outputs
  assign scan_out = 8'd0;

  // reset synchronizers
  // A link reset takes the other domain's reset as data, so that it asserts from a register of its own
  // clock and a reset of one domain changes the registers that it does not reset only at a clock edge.
  // rst_core_n reaches the bridge as apb_link_rst_n and rst_pix_n as apb_pix_ok, so that the bridge
  // ends an access with PSLVERR at the edge on which its link clears.
  wire core_rst_n;
  wire core_link_apb_rst_n;
  wire core_link_pix_rst_n;
  wire apb_rst_n;
  wire apb_link_rst_n;
  wire apb_pix_ok;
  wire pix_rst_n;
  wire pix_link_rst_n;

  mdc_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_n)
  );

  mdc_link_reset u_core_link_apb_reset (
    .clk          (clk_core),
    .rst_local_n  (rst_core_n),
    .rst_remote_n (rst_apb_n),
    .scan_mode    (scan_mode),
    .rst_link_n   (core_link_apb_rst_n)
  );

  // the core reset for the CLUT queues and write registers, asserted only at an edge of clk_core
  wire core_clut_rst_n;

  mdc_link_reset u_core_clut_reset (
    .clk          (clk_core),
    .rst_local_n  (1'b1),
    .rst_remote_n (rst_core_n),
    .scan_mode    (scan_mode),
    .rst_link_n   (core_clut_rst_n)
  );

  mdc_link_reset u_core_link_pix_reset (
    .clk          (clk_core),
    .rst_local_n  (rst_core_n),
    .rst_remote_n (rst_pix_n),
    .scan_mode    (scan_mode),
    .rst_link_n   (core_link_pix_rst_n)
  );

  mdc_reset_sync u_apb_reset (
    .clk         (clk_apb),
    .rst_async_n (rst_apb_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (apb_rst_n)
  );

  mdc_link_reset u_apb_link_reset (
    .clk          (clk_apb),
    .rst_local_n  (rst_apb_n),
    .rst_remote_n (rst_core_n),
    .scan_mode    (scan_mode),
    .rst_link_n   (apb_link_rst_n)
  );

  mdc_link_reset u_apb_pix_ok (
    .clk          (clk_apb),
    .rst_local_n  (rst_apb_n),
    .rst_remote_n (rst_pix_n),
    .scan_mode    (scan_mode),
    .rst_link_n   (apb_pix_ok)
  );

  mdc_reset_sync u_pix_reset (
    .clk         (clk_pix),
    .rst_async_n (rst_pix_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (pix_rst_n)
  );

  mdc_link_reset u_pix_link_reset (
    .clk          (clk_pix),
    .rst_local_n  (rst_pix_n),
    .rst_remote_n (rst_core_n),
    .scan_mode    (scan_mode),
    .rst_link_n   (pix_link_rst_n)
  );

  // plane clock gates
  wire [1:0] plane_clock_enable;
  wire       clk_plane0;
  wire       clk_plane1;

  mdc_clock_gate u_plane0_gate (
    .clk       (clk_core),
    .enable    (plane_clock_enable[0]),
    .scan_mode (scan_mode),
    .clk_gated (clk_plane0)
  );

  mdc_clock_gate u_plane1_gate (
    .clk       (clk_core),
    .enable    (plane_clock_enable[1]),
    .scan_mode (scan_mode),
    .clk_gated (clk_plane1)
  );

  // register access
  wire        apb_request_toggle;
  wire        apb_request_write;
  wire [11:2] apb_request_address;
  wire [31:0] apb_request_wdata;
  wire        apb_ack_toggle;
  wire [31:0] apb_ack_rdata;
  wire        apb_ack_error;
  wire        irq_pending;

  mdc_apb_bridge u_apb_bridge (
    .clk                 (clk_apb),
    .rst_n               (apb_rst_n),
    .link_rst_n          (apb_link_rst_n),
    .core_ok             (apb_link_rst_n),
    .pix_ok              (apb_pix_ok),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apb_request_toggle  (apb_request_toggle),
    .apb_request_write   (apb_request_write),
    .apb_request_address (apb_request_address),
    .apb_request_wdata   (apb_request_wdata),
    .apb_ack_toggle      (apb_ack_toggle),
    .apb_ack_rdata       (apb_ack_rdata),
    .apb_ack_error       (apb_ack_error),
    .irq_pending         (irq_pending),
    .irq                 (irq)
  );

  wire        tg_request_toggle;
  wire        tg_request_write;
  wire [2:0]  tg_request_index;
  wire [31:0] tg_request_wdata;
  wire        tg_ack_toggle;
  wire [31:0] tg_ack_rdata;
  wire        tg_ack_error;
  wire        pix_event_toggle;
  wire        pix_event_frame;
  wire        pix_event_active;
  wire [10:0] pix_event_line;
  wire        event_coming;
  wire        line_event;
  wire        frame_event;
  wire [10:0] event_line;
  wire        event_active;
  wire [1:0]  plane_on;
  wire [1:0]  plane_idle;
  wire [23:0] background;
  wire [31:0] slot_table;
  wire [31:3] list_base0;
  wire [31:3] list_base1;
  wire [1:0]  dlp_late;
  wire [1:0]  decode_late;
  wire [1:0]  list_error;
  wire [1:0]  cutoff;
  wire        bus_error;

  mdc_regs u_regs (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .link_apb_rst_n      (core_link_apb_rst_n),
    .link_pix_rst_n      (core_link_pix_rst_n),
    .apb_request_toggle  (apb_request_toggle),
    .apb_request_write   (apb_request_write),
    .apb_request_address (apb_request_address),
    .apb_request_wdata   (apb_request_wdata),
    .apb_ack_toggle      (apb_ack_toggle),
    .apb_ack_rdata       (apb_ack_rdata),
    .apb_ack_error       (apb_ack_error),
    .tg_request_toggle   (tg_request_toggle),
    .tg_request_write    (tg_request_write),
    .tg_request_index    (tg_request_index),
    .tg_request_wdata    (tg_request_wdata),
    .tg_ack_toggle       (tg_ack_toggle),
    .tg_ack_rdata        (tg_ack_rdata),
    .tg_ack_error        (tg_ack_error),
    .pix_event_toggle    (pix_event_toggle),
    .pix_event_frame     (pix_event_frame),
    .pix_event_line      (pix_event_line),
    .pix_event_active    (pix_event_active),
    .event_coming        (event_coming),
    .line_event          (line_event),
    .frame_event         (frame_event),
    .event_line          (event_line),
    .event_active        (event_active),
    .plane_on            (plane_on),
    .plane_clock_enable  (plane_clock_enable),
    .plane_idle          (plane_idle),
    .background          (background),
    .slot_table          (slot_table),
    .list_base0          (list_base0),
    .list_base1          (list_base1),
    .dlp_late            (dlp_late),
    .decode_late         (decode_late),
    .list_error          (list_error),
    .cutoff              (cutoff),
    .bus_error           (bus_error),
    .irq_pending         (irq_pending)
  );

  // fetch arbiter
  wire [1:0]  list_stop;
  wire [1:0]  list_hungry;
  wire [1:0]  pixel_start;
  wire [31:3] pixel_address0;
  wire [31:3] pixel_address1;
  wire [11:0] pixel_beats0;
  wire [11:0] pixel_beats1;
  wire [3:0]  buffer_write_valid;
  wire [63:0] buffer_write_data;
  wire [3:0]  list_level0;
  wire [5:0]  pixel_level0;
  wire [3:0]  list_level1;
  wire [5:0]  pixel_level1;
  wire [1:0]  pixel_drained;

  mdc_fetch_arbiter u_fetch_arbiter (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .line_event         (line_event),
    .frame_event        (frame_event),
    .plane_on           (plane_on),
    .slot_table         (slot_table),
    .list_base0         (list_base0),
    .list_base1         (list_base1),
    .list_stop          (list_stop),
    .list_hungry        (list_hungry),
    .pixel_start        (pixel_start),
    .pixel_address0     (pixel_address0),
    .pixel_address1     (pixel_address1),
    .pixel_beats0       (pixel_beats0),
    .pixel_beats1       (pixel_beats1),
    .buffer_write_valid (buffer_write_valid),
    .buffer_write_data  (buffer_write_data),
    .buffer_level       ({pixel_level1, 2'b00, list_level1, pixel_level0, 2'b00, list_level0}),
    .plane_idle         (plane_idle),
    .pixel_drained      (pixel_drained),
    .cutoff             (cutoff),
    .bus_error          (bus_error)
  );

  // plane 0 subtree
  wire        list_read_valid0;
  wire [63:0] list_read_data0;
  wire        list_read_ready0;
  wire        pixel_read_valid0;
  wire [63:0] pixel_read_data0;
  wire        pixel_read_ready0;
  wire        decode_start0;
  wire [2:0]  decode_format0;
  wire [10:0] decode_width0;
  wire [11:0] decode_beats0;
  wire        decode_half0;
  wire        line_ready0;
  wire [2:0]  line_format0;
  wire [10:0] line_x_start0;
  wire [10:0] line_width0;
  wire [7:0]  line_alpha0;
  wire        clut_write_valid0;
  wire        clut_write_ready0;
  wire [7:0]  clut_write_index0;
  wire [31:0] clut_write_data0;
  wire        buffer_write_half0;
  wire [9:0]  buffer_write_word0;
  wire [LANES-1:0]    buffer_write_enable0;
  wire [4*LANES-1:0]  buffer_write_mask0;
  wire [32*LANES-1:0] buffer_write_pixels0;
  wire [10:0] decoded_count0;
  wire        buffer0_read_enable;
  wire        buffer0_read_half;
  wire [9:0]  buffer0_read_word;
  wire [31:0] buffer0_read_data;
  wire        clut0_read_enable;
  wire [7:0]  clut0_read_address;
  wire [31:0] clut0_read_data;
  wire        clut0_previous_done;

  mdc_sync_fifo #(
    .WIDTH (64),
    .DEPTH (8)
  ) u_list_buffer0 (
    .clk         (clk_plane0),
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .clear       (frame_event),
    .write_valid (buffer_write_valid[0]),
    .write_ready (),
    .write_data  (buffer_write_data),
    .read_ready  (list_read_ready0),
    .read_valid  (list_read_valid0),
    .read_data   (list_read_data0),
    .level       (list_level0),
    .almost_full ()
  );

  mdc_sync_fifo #(
    .WIDTH (64),
    .DEPTH (32)
  ) u_pixel_buffer0 (
    .clk         (clk_plane0),
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .clear       (line_event),
    .write_valid (buffer_write_valid[1]),
    .write_ready (),
    .write_data  (buffer_write_data),
    .read_ready  (pixel_read_ready0),
    .read_valid  (pixel_read_valid0),
    .read_data   (pixel_read_data0),
    .level       (pixel_level0),
    .almost_full ()
  );

  mdc_dlp u_dlp0 (
    .clk              (clk_plane0),
    .clk_core         (clk_core),
    .gate_enable      (plane_clock_enable[0]),
    .rst_n            (core_rst_n),
    .plane_on         (plane_on[0]),
    .event_coming     (event_coming),
    .line_event       (line_event),
    .frame_event      (frame_event),
    .event_line       (event_line),
    .event_active     (event_active),
    .list_read_valid  (list_read_valid0),
    .list_read_data   (list_read_data0),
    .list_read_ready  (list_read_ready0),
    .list_stop        (list_stop[0]),
    .list_hungry      (list_hungry[0]),
    .pixel_start      (pixel_start[0]),
    .pixel_address    (pixel_address0),
    .pixel_beats      (pixel_beats0),
    .decode_start     (decode_start0),
    .decode_format    (decode_format0),
    .decode_width     (decode_width0),
    .decode_beats     (decode_beats0),
    .decode_half      (decode_half0),
    .line_ready       (line_ready0),
    .line_format      (line_format0),
    .line_x_start     (line_x_start0),
    .line_width       (line_width0),
    .line_alpha       (line_alpha0),
    .clut_write_valid (clut_write_valid0),
    .clut_write_ready (clut_write_ready0),
    .clut_write_index (clut_write_index0),
    .clut_write_data  (clut_write_data0),
    .dlp_late         (dlp_late[0]),
    .list_error       (list_error[0])
  );

  mdc_decoder #(
    .DECODE_WIDTH (DECODE_WIDTH)
  ) u_decoder0 (
    .clk           (clk_plane0),
    .clk_core      (clk_core),
    .gate_enable   (plane_clock_enable[0]),
    .rst_n         (core_rst_n),
    .line_event    (line_event),
    .event_active  (event_active),
    .decode_start  (decode_start0),
    .decode_format (decode_format0),
    .decode_width  (decode_width0),
    .decode_beats  (decode_beats0),
    .decode_half   (decode_half0),
    .fetch_drained (pixel_drained[0]),
    .read_ready    (pixel_read_ready0),
    .read_valid    (pixel_read_valid0),
    .read_data     (pixel_read_data0),
    .write_half    (buffer_write_half0),
    .write_word    (buffer_write_word0),
    .write_enable  (buffer_write_enable0),
    .write_mask    (buffer_write_mask0),
    .write_data    (buffer_write_pixels0),
    .decoded_count (decoded_count0),
    .decode_late   (decode_late[0])
  );

  mdc_line_buffer #(
    .DECODE_WIDTH (DECODE_WIDTH)
  ) u_line_buffer0 (
    .clk          (clk_plane0),
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .write_half   (buffer_write_half0),
    .write_word   (buffer_write_word0),
    .write_enable (buffer_write_enable0),
    .write_mask   (buffer_write_mask0),
    .write_data   (buffer_write_pixels0),
    .read_enable  (buffer0_read_enable),
    .read_half    (buffer0_read_half),
    .read_word    (buffer0_read_word),
    .read_data    (buffer0_read_data)
  );

  // plane 1 subtree
  wire        list_read_valid1;
  wire [63:0] list_read_data1;
  wire        list_read_ready1;
  wire        pixel_read_valid1;
  wire [63:0] pixel_read_data1;
  wire        pixel_read_ready1;
  wire        decode_start1;
  wire [2:0]  decode_format1;
  wire [10:0] decode_width1;
  wire [11:0] decode_beats1;
  wire        decode_half1;
  wire        line_ready1;
  wire [2:0]  line_format1;
  wire [10:0] line_x_start1;
  wire [10:0] line_width1;
  wire [7:0]  line_alpha1;
  wire        clut_write_valid1;
  wire        clut_write_ready1;
  wire [7:0]  clut_write_index1;
  wire [31:0] clut_write_data1;
  wire        buffer_write_half1;
  wire [9:0]  buffer_write_word1;
  wire [LANES-1:0]    buffer_write_enable1;
  wire [4*LANES-1:0]  buffer_write_mask1;
  wire [32*LANES-1:0] buffer_write_pixels1;
  wire [10:0] decoded_count1;
  wire        buffer1_read_enable;
  wire        buffer1_read_half;
  wire [9:0]  buffer1_read_word;
  wire [31:0] buffer1_read_data;
  wire        clut1_read_enable;
  wire [7:0]  clut1_read_address;
  wire [31:0] clut1_read_data;
  wire        clut1_previous_done;

  mdc_sync_fifo #(
    .WIDTH (64),
    .DEPTH (8)
  ) u_list_buffer1 (
    .clk         (clk_plane1),
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .clear       (frame_event),
    .write_valid (buffer_write_valid[2]),
    .write_ready (),
    .write_data  (buffer_write_data),
    .read_ready  (list_read_ready1),
    .read_valid  (list_read_valid1),
    .read_data   (list_read_data1),
    .level       (list_level1),
    .almost_full ()
  );

  mdc_sync_fifo #(
    .WIDTH (64),
    .DEPTH (32)
  ) u_pixel_buffer1 (
    .clk         (clk_plane1),
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .clear       (line_event),
    .write_valid (buffer_write_valid[3]),
    .write_ready (),
    .write_data  (buffer_write_data),
    .read_ready  (pixel_read_ready1),
    .read_valid  (pixel_read_valid1),
    .read_data   (pixel_read_data1),
    .level       (pixel_level1),
    .almost_full ()
  );

  mdc_dlp u_dlp1 (
    .clk              (clk_plane1),
    .clk_core         (clk_core),
    .gate_enable      (plane_clock_enable[1]),
    .rst_n            (core_rst_n),
    .plane_on         (plane_on[1]),
    .event_coming     (event_coming),
    .line_event       (line_event),
    .frame_event      (frame_event),
    .event_line       (event_line),
    .event_active     (event_active),
    .list_read_valid  (list_read_valid1),
    .list_read_data   (list_read_data1),
    .list_read_ready  (list_read_ready1),
    .list_stop        (list_stop[1]),
    .list_hungry      (list_hungry[1]),
    .pixel_start      (pixel_start[1]),
    .pixel_address    (pixel_address1),
    .pixel_beats      (pixel_beats1),
    .decode_start     (decode_start1),
    .decode_format    (decode_format1),
    .decode_width     (decode_width1),
    .decode_beats     (decode_beats1),
    .decode_half      (decode_half1),
    .line_ready       (line_ready1),
    .line_format      (line_format1),
    .line_x_start     (line_x_start1),
    .line_width       (line_width1),
    .line_alpha       (line_alpha1),
    .clut_write_valid (clut_write_valid1),
    .clut_write_ready (clut_write_ready1),
    .clut_write_index (clut_write_index1),
    .clut_write_data  (clut_write_data1),
    .dlp_late         (dlp_late[1]),
    .list_error       (list_error[1])
  );

  mdc_decoder #(
    .DECODE_WIDTH (DECODE_WIDTH)
  ) u_decoder1 (
    .clk           (clk_plane1),
    .clk_core      (clk_core),
    .gate_enable   (plane_clock_enable[1]),
    .rst_n         (core_rst_n),
    .line_event    (line_event),
    .event_active  (event_active),
    .decode_start  (decode_start1),
    .decode_format (decode_format1),
    .decode_width  (decode_width1),
    .decode_beats  (decode_beats1),
    .decode_half   (decode_half1),
    .fetch_drained (pixel_drained[1]),
    .read_ready    (pixel_read_ready1),
    .read_valid    (pixel_read_valid1),
    .read_data     (pixel_read_data1),
    .write_half    (buffer_write_half1),
    .write_word    (buffer_write_word1),
    .write_enable  (buffer_write_enable1),
    .write_mask    (buffer_write_mask1),
    .write_data    (buffer_write_pixels1),
    .decoded_count (decoded_count1),
    .decode_late   (decode_late[1])
  );

  mdc_line_buffer #(
    .DECODE_WIDTH (DECODE_WIDTH)
  ) u_line_buffer1 (
    .clk          (clk_plane1),
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .write_half   (buffer_write_half1),
    .write_word   (buffer_write_word1),
    .write_enable (buffer_write_enable1),
    .write_mask   (buffer_write_mask1),
    .write_data   (buffer_write_pixels1),
    .read_enable  (buffer1_read_enable),
    .read_half    (buffer1_read_half),
    .read_word    (buffer1_read_word),
    .read_data    (buffer1_read_data)
  );

  // no return-buffer write and no line-buffer access while a plane clock is stopped
  // The return buffers' words and the line-buffer SRAMs are clocked by the ungated core clock, so their
  // writers must hold these enables low. Each SRAM chip select is one of these enables and its bank decode.
  always @(posedge clk_core) begin
    if (core_rst_n) begin
      return_buffer0_write_gated: assert (plane_clock_enable[0] || buffer_write_valid[1:0] == 2'b00);
      return_buffer1_write_gated: assert (plane_clock_enable[1] || buffer_write_valid[3:2] == 2'b00);
      line_buffer0_write_gated: assert (plane_clock_enable[0] || buffer_write_enable0 == {LANES{1'b0}});
      line_buffer1_write_gated: assert (plane_clock_enable[1] || buffer_write_enable1 == {LANES{1'b0}});
      line_buffer0_read_gated: assert (plane_clock_enable[0] || !buffer0_read_enable);
      line_buffer1_read_gated: assert (plane_clock_enable[1] || !buffer1_read_enable);
    end
  end

  // CLUTs
  wire clut_slot;
  wire clut_idle;
  wire clut_line_done;

  mdc_clut u_clut0 (
    .clk              (clk_plane0),
    .clk_core         (clk_core),
    .gate_enable      (plane_clock_enable[0]),
    .rst_n            (core_rst_n),
    .queue_rst_n      (core_clut_rst_n),
    .link_rst_n       (core_link_pix_rst_n),
    .clut_write_valid (clut_write_valid0),
    .clut_write_ready (clut_write_ready0),
    .clut_write_index (clut_write_index0),
    .clut_write_data  (clut_write_data0),
    .read_enable      (clut0_read_enable),
    .read_address     (clut0_read_address),
    .read_data        (clut0_read_data),
    .line_event       (line_event),
    .mixer_slot       (clut_slot),
    .mixer_idle       (clut_idle),
    .mixer_line_done  (clut_line_done),
    .previous_done    (clut0_previous_done)
  );

  mdc_clut u_clut1 (
    .clk              (clk_plane1),
    .clk_core         (clk_core),
    .gate_enable      (plane_clock_enable[1]),
    .rst_n            (core_rst_n),
    .queue_rst_n      (core_clut_rst_n),
    .link_rst_n       (core_link_pix_rst_n),
    .clut_write_valid (clut_write_valid1),
    .clut_write_ready (clut_write_ready1),
    .clut_write_index (clut_write_index1),
    .clut_write_data  (clut_write_data1),
    .read_enable      (clut1_read_enable),
    .read_address     (clut1_read_address),
    .read_data        (clut1_read_data),
    .line_event       (line_event),
    .mixer_slot       (clut_slot),
    .mixer_idle       (clut_idle),
    .mixer_line_done  (clut_line_done),
    .previous_done    (clut1_previous_done)
  );

  // mixer
  wire        fifo_write_valid;
  wire [25:0] fifo_write_data;
  wire        fifo_almost_full;

  mdc_mixer u_mixer (
    .clk_core            (clk_core),
    .clk_plane0          (clk_plane0),
    .clk_plane1          (clk_plane1),
    .gate_enable         (plane_clock_enable),
    .core_link_pix_rst_n (core_link_pix_rst_n),
    .line_event          (line_event),
    .event_active        (event_active),
    .event_line          (event_line),
    .background          (background),
    .plane_on            (plane_on),
    .line_ready0         (line_ready0),
    .line_format0        (line_format0),
    .line_x_start0       (line_x_start0),
    .line_width0         (line_width0),
    .line_alpha0         (line_alpha0),
    .decoded_count0      (decoded_count0),
    .line_ready1         (line_ready1),
    .line_format1        (line_format1),
    .line_x_start1       (line_x_start1),
    .line_width1         (line_width1),
    .line_alpha1         (line_alpha1),
    .decoded_count1      (decoded_count1),
    .buffer0_read_enable (buffer0_read_enable),
    .buffer0_read_half   (buffer0_read_half),
    .buffer0_read_word   (buffer0_read_word),
    .buffer0_read_data   (buffer0_read_data),
    .buffer1_read_enable (buffer1_read_enable),
    .buffer1_read_half   (buffer1_read_half),
    .buffer1_read_word   (buffer1_read_word),
    .buffer1_read_data   (buffer1_read_data),
    .clut0_read_enable   (clut0_read_enable),
    .clut0_read_address  (clut0_read_address),
    .clut0_read_data     (clut0_read_data),
    .clut1_read_enable   (clut1_read_enable),
    .clut1_read_address  (clut1_read_address),
    .clut1_read_data     (clut1_read_data),
    .clut_slot           (clut_slot),
    .clut_idle           (clut_idle),
    .clut_line_done      (clut_line_done),
    .clut0_previous_done (clut0_previous_done),
    .clut1_previous_done (clut1_previous_done),
    .fifo_write_valid    (fifo_write_valid),
    .fifo_write_data     (fifo_write_data),
    .fifo_almost_full    (fifo_almost_full)
  );

  // output FIFO and timing
  wire        fifo_read_valid;
  wire [25:0] fifo_read_data;
  wire        fifo_read_ready;

  mdc_async_fifo u_output_fifo (
    .write_clk         (clk_core),
    .write_rst_n       (core_link_pix_rst_n),
    .write_valid       (fifo_write_valid),
    .write_data        (fifo_write_data),
    .write_level       (),
    .write_almost_full (fifo_almost_full),
    .read_clk          (clk_pix),
    .read_rst_n        (pix_link_rst_n),
    .read_ready        (fifo_read_ready),
    .read_valid        (fifo_read_valid),
    .read_data         (fifo_read_data)
  );

  mdc_timing_gen u_timing_gen (
    .clk_pix           (clk_pix),
    .pix_rst_n         (pix_rst_n),
    .pix_link_rst_n    (pix_link_rst_n),
    .tg_request_toggle (tg_request_toggle),
    .tg_request_write  (tg_request_write),
    .tg_request_index  (tg_request_index),
    .tg_request_wdata  (tg_request_wdata),
    .tg_ack_toggle     (tg_ack_toggle),
    .tg_ack_rdata      (tg_ack_rdata),
    .tg_ack_error      (tg_ack_error),
    .event_toggle      (pix_event_toggle),
    .event_frame       (pix_event_frame),
    .event_active      (pix_event_active),
    .event_line        (pix_event_line),
    .fifo_read_valid   (fifo_read_valid),
    .fifo_read_data    (fifo_read_data),
    .fifo_read_ready   (fifo_read_ready),
    .pix_data          (pix_data),
    .pix_hsync         (pix_hsync),
    .pix_vsync         (pix_vsync),
    .pix_de            (pix_de)
  );

endmodule
