// Display-list processor
module mdc_dlp (
  input             clk,
  input             clk_core,
  input             gate_enable,
  input             rst_n,

  input             plane_on,
  input             event_coming,
  input             line_event,
  input             frame_event,
  input      [10:0] event_line,
  input             event_active,

  input             list_read_valid,
  input      [63:0] list_read_data,
  output            list_read_ready,
  output reg        list_stop,
  output            list_hungry,

  output reg        pixel_start,
  output     [31:3] pixel_address,
  output     [11:0] pixel_beats,

  output reg        decode_start,
  output     [2:0]  decode_format,
  output     [10:0] decode_width,
  output     [11:0] decode_beats,
  output            decode_half,

  output reg        line_ready,
  output     [2:0]  line_format,
  output     [10:0] line_x_start,
  output     [10:0] line_width,
  output     [7:0]  line_alpha,

  output reg        clut_write_valid,
  input             clut_write_ready,
  output reg [7:0]  clut_write_index,
  output reg [31:0] clut_write_data,

  output reg        dlp_late,
  output reg        list_error
);

  localparam STATE_IDLE  = 2'd0;
  localparam STATE_RUN   = 2'd1;
  localparam STATE_PARK  = 2'd2;
  localparam STATE_ENDED = 2'd3;

  localparam OP_NOP    = 4'h0;
  localparam OP_SOURCE = 4'h1;
  localparam OP_FORMAT = 4'h2;
  localparam OP_WINDOW = 4'h3;
  localparam OP_ALPHA  = 4'h4;
  localparam OP_CLUT   = 4'h5;
  localparam OP_WAIT   = 4'h6;
  localparam OP_END    = 4'h7;

  localparam FORMAT_PAL2 = 3'd0;
  localparam FORMAT_PAL4 = 3'd1;
  localparam FORMAT_PAL8 = 3'd2;
  localparam FORMAT_RLE8 = 3'd3;
  localparam FORMAT_DYUV = 3'd4;

  reg  [1:0]  state;
  reg  [10:0] prepare_line;

  // shadow state
  reg  [31:3] source_address;
  reg  [12:0] stride;
  reg  [11:0] rle_beats;
  reg  [2:0]  format;
  reg  [10:0] x_start;
  reg  [10:0] width;
  reg  [7:0]  alpha;
  reg  [11:0] line_beats;

  // command buffer, head and next word
  reg         head_valid;
  reg  [63:0] head_word;
  reg         next_valid;
  reg  [63:0] next_word;

  // CLUT data words in progress
  reg  [8:0]  clut_remaining;
  reg  [7:0]  clut_index;
  reg         clut_upper;

  // pixel fetch and decode start owed for a parked line
  reg         start_pending;

  wire [3:0]  opcode = head_word[63:60];
  wire [10:0] wait_line = head_word[10:0];
  wire        clut_data = clut_remaining != 9'd0;
  wire        clut_free = ~clut_write_valid | clut_write_ready;
  wire        is_wait = ~clut_data & (opcode == OP_WAIT);

  // compare the WAIT line with the line in preparation
  wire        wait_equal = wait_line == prepare_line;
  wire        wait_passed = wait_line < prepare_line;

  // run commands only outside event cycles, so a WAIT meets the new line
  wire        execute = (state == STATE_RUN) & head_valid & ~line_event;
  wire        clut_emit = execute & clut_data & clut_free;
  wire        clut_word_done = clut_upper | (clut_remaining == 9'd1);
  wire        command = execute & ~clut_data;
  wire        wait_ahead = is_wait & ~wait_equal & ~wait_passed;
  wire        park = command & is_wait & wait_equal;
  wire        head_take = (clut_emit & clut_word_done) | (command & ~wait_ahead);

  // a WAIT for a later line also counts as stopped
  wire        stopped = (state == STATE_PARK) | (state == STATE_ENDED) | ((state == STATE_RUN) & head_valid & wait_ahead);
  wire        address_step = (command & is_wait & wait_passed) | ((state == STATE_PARK) & line_event);
  wire        list_open = (state == STATE_RUN) | (state == STATE_PARK);

  // ask for list words only while a command is missing
  assign list_hungry = (state == STATE_RUN) & ~head_valid;
  wire        incoming = list_read_valid & list_open & ~next_valid;

  assign list_read_ready = list_open & ~next_valid;

  // line outputs follow the shadow state, which holds while parked
  assign pixel_address = source_address;
  assign pixel_beats = line_beats;
  assign decode_format = format;
  assign decode_width = width;
  assign decode_beats = line_beats;
  assign decode_half = prepare_line[0];
  assign line_format = format;
  assign line_x_start = x_start;
  assign line_width = width;
  assign line_alpha = alpha;

  // beats per line from format and width
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_beats <= 12'd0;
    end else begin
      case (format)
        FORMAT_PAL2: line_beats <= {6'd0, width[10:5]} + {11'd0, |width[4:0]};
        FORMAT_PAL4: line_beats <= {5'd0, width[10:4]} + {11'd0, |width[3:0]};
        FORMAT_RLE8: line_beats <= rle_beats;
        default:     line_beats <= {4'd0, width[10:3]} + {11'd0, |width[2:0]};
      endcase
    end
  end

  // banks on the ungated clock
  // Each of them has a gate of its own, which must not sit behind the plane gate, so each loads only while the
  // plane clock runs.
  wire head_free = ~head_valid | head_take;
  wire head_load = gate_enable & ~frame_event & head_free & (next_valid | incoming);
  wire next_load = gate_enable & ~frame_event & ~head_free & incoming;
  wire line_load = gate_enable & line_event;
  wire source_load = gate_enable & command & (opcode == OP_SOURCE);
  wire window_load = gate_enable & command & (opcode == OP_WINDOW);
  wire alpha_load = gate_enable & command & (opcode == OP_ALPHA);
  wire clut_load = gate_enable & clut_emit;

  // command buffer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (frame_event) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= next_valid | incoming;
      next_valid <= 1'b0;
    end else if (incoming) begin
      next_valid <= 1'b1;
    end
  end

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= 64'd0;
      next_word <= 64'd0;
    end else begin
      if (head_load) begin
        head_word <= next_valid ? next_word : list_read_data;
      end
      if (next_load) begin
        next_word <= list_read_data;
      end
    end
  end

  // line in preparation and shadow state
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      prepare_line <= 11'd0;
      stride <= 13'd0;
      rle_beats <= 12'd0;
      x_start <= 11'd0;
      width <= 11'd0;
      alpha <= 8'hFF;
    end else begin
      if (line_load) begin
        prepare_line <= frame_event ? 11'd0 : event_line + 11'd1;
      end
      if (source_load) begin
        stride <= head_word[47:35];
        rle_beats <= head_word[59:48];
      end
      if (window_load) begin
        x_start <= head_word[10:0];
        width <= head_word[26:16];
      end
      if (alpha_load) begin
        alpha <= head_word[7:0];
      end
    end
  end

  // sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      source_address <= 29'd0;
      format <= FORMAT_PAL8;
      clut_remaining <= 9'd0;
      clut_index <= 8'd0;
      clut_upper <= 1'b0;
      list_stop <= 1'b0;
      line_ready <= 1'b0;
      list_error <= 1'b0;
      dlp_late <= 1'b0;
    end else begin
      list_error <= 1'b0;

      // flag a line shown while its commands were still running
      dlp_late <= line_event & plane_on & event_active & (event_line == prepare_line) & (~stopped | start_pending);

      if (address_step) begin
        source_address <= source_address + {16'd0, stride};
      end

      if (line_event) begin
        line_ready <= 1'b0;
        if (state == STATE_PARK) begin
          state <= STATE_RUN;
        end
      end

      if (frame_event) begin
        state <= plane_on ? STATE_RUN : STATE_IDLE;
        list_stop <= 1'b0;
        clut_remaining <= 9'd0;
      end

      // CLUT data word, lower entry first
      if (clut_emit) begin
        clut_index <= clut_index + 8'd1;
        clut_remaining <= clut_remaining - 9'd1;
        clut_upper <= ~clut_upper;
      end

      if (command) begin
        case (opcode)
          OP_NOP: ;
          OP_SOURCE: begin
            source_address <= head_word[31:3];
          end
          OP_FORMAT: begin
            if (head_word[2:0] <= FORMAT_DYUV) begin
              format <= head_word[2:0];
            end else begin
              list_error <= 1'b1;
            end
          end
          OP_WINDOW: ;
          OP_ALPHA: ;
          OP_CLUT: begin
            clut_index <= head_word[7:0];
            clut_remaining <= head_word[16:8];
            clut_upper <= 1'b0;
          end
          OP_WAIT: begin
            if (wait_equal) begin
              state <= STATE_PARK;
              line_ready <= 1'b1;
            end
          end
          OP_END: begin
            state <= STATE_ENDED;
            list_stop <= 1'b1;
          end
          default: begin
            list_error <= 1'b1;
          end
        endcase
      end
    end
  end

  // pixel fetch and decode start, one cycle after parking so line_beats is current
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      pixel_start <= 1'b0;
      decode_start <= 1'b0;
    end else begin
      pixel_start <= 1'b0;
      decode_start <= 1'b0;
      if (line_event) begin
        start_pending <= 1'b0;
      end else if (park) begin
        start_pending <= width != 11'd0;
      end else if (start_pending & ~event_coming) begin
        // a start in the event cycle would belong to a line already shown
        start_pending <= 1'b0;
        pixel_start <= 1'b1;
        decode_start <= 1'b1;
      end
    end
  end

  // CLUT write register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clut_write_valid <= 1'b0;
    end else if (clut_emit) begin
      clut_write_valid <= 1'b1;
    end else if (clut_write_ready) begin
      clut_write_valid <= 1'b0;
    end
  end

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      clut_write_index <= 8'd0;
      clut_write_data <= 32'd0;
    end else if (clut_load) begin
      clut_write_index <= clut_index;
      clut_write_data <= clut_upper ? head_word[63:32] : head_word[31:0];
    end
  end

  always @(posedge clk_core) begin
    if (rst_n) begin
      list_state_gated: assert (gate_enable || !(head_load || next_load || line_load || source_load || window_load ||
                                                alpha_load || clut_load));
    end
  end

endmodule
