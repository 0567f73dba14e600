// Video timing generator
module mdc_timing_gen (
    input             clk_pix,
    input             pix_rst_n,
    input             pix_link_rst_n,

    // timing-register handshake
    input             tg_request_toggle,
    input             tg_request_write,
    input      [2:0]  tg_request_index,
    input      [31:0] tg_request_wdata,
    output reg        tg_ack_toggle,
    output reg [31:0] tg_ack_rdata,
    output reg        tg_ack_error,

    // line events
    output reg        event_toggle,
    output reg        event_frame,
    output reg        event_active,
    output reg [10:0] event_line,

    // output FIFO read side
    input             fifo_read_valid,
    input      [25:0] fifo_read_data,
    output            fifo_read_ready,

    // video output
    output reg [23:0] pix_data,
    output reg        pix_hsync,
    output reg        pix_vsync,
    output reg        pix_de
);

    localparam [23:0] BLANK = 24'h108080;
    localparam [11:0] ACTIVE_PIXELS = 12'd1280;

    // timing registers
    reg        run;
    reg        hsync_high;
    reg        vsync_high;
    reg [11:0] h_total;
    reg [11:0] hsync_start;
    reg [11:0] hsync_end;
    reg [10:0] v_total;
    reg [10:0] vsync_start;
    reg [10:0] vsync_end;
    reg [10:0] v_active;

    // detect a request
    wire request_sync;
    reg  request_seen;

    // The third stage makes a request toggle that the core's reset clears arrive no earlier than
    // the link reset, which clears request_seen at that edge.
    mdc_sync #(
        .STAGES (3)
    ) u_request_sync (
        .clk        (clk_pix),
        .rst_n      (pix_link_rst_n),
        .data_async (tg_request_toggle),
        .data_sync  (request_sync)
    );

    wire request = (request_sync != request_seen);

    // refuse a write to a timing field while running
    wire request_refused = tg_request_write && (tg_request_index != 3'd0) && run;
    wire register_write = request && tg_request_write && !request_refused;

    // read a timing register
    reg [31:0] register_rdata;

    always @* begin
        case (tg_request_index)
            3'd0:    register_rdata = {29'd0, vsync_high, hsync_high, run};
            3'd1:    register_rdata = {20'd0, h_total};
            3'd2:    register_rdata = {4'd0, hsync_end, 4'd0, hsync_start};
            3'd3:    register_rdata = {21'd0, v_total};
            3'd4:    register_rdata = {5'd0, vsync_end, 5'd0, vsync_start};
            3'd5:    register_rdata = {21'd0, v_active};
            default: register_rdata = 32'd0;
        endcase
    end

    // acknowledge
    always @(posedge clk_pix or negedge pix_link_rst_n) begin
        if (!pix_link_rst_n) begin
            request_seen <= 1'b0;
            tg_ack_toggle <= 1'b0;
        end else if (request) begin
            request_seen <= request_sync;
            tg_ack_toggle <= ~tg_ack_toggle;
        end
    end

    // acknowledge fields
    // They have no reset, so that a pixel reset never changes them while the core takes them.
    always @(posedge clk_pix) begin
        if (request) begin
            tg_ack_error <= request_refused;
            if (tg_request_write)
                tg_ack_rdata <= 32'd0;
            else
                tg_ack_rdata <= register_rdata;
        end
    end

    // write a timing register
    always @(posedge clk_pix or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            run <= 1'b1;
            hsync_high <= 1'b1;
            vsync_high <= 1'b1;
            h_total <= 12'd1650;
            hsync_start <= 12'd1390;
            hsync_end <= 12'd1430;
            v_total <= 11'd750;
            vsync_start <= 11'd725;
            vsync_end <= 11'd730;
            v_active <= 11'd720;
        end else if (register_write) begin
            case (tg_request_index)
                3'd0: begin
                    run <= tg_request_wdata[0];
                    hsync_high <= tg_request_wdata[1];
                    vsync_high <= tg_request_wdata[2];
                end
                3'd1: h_total <= tg_request_wdata[11:0];
                3'd2: begin
                    hsync_start <= tg_request_wdata[11:0];
                    hsync_end <= tg_request_wdata[27:16];
                end
                3'd3: v_total <= tg_request_wdata[10:0];
                3'd4: begin
                    vsync_start <= tg_request_wdata[10:0];
                    vsync_end <= tg_request_wdata[26:16];
                end
                3'd5: v_active <= tg_request_wdata[10:0];
            endcase
        end
    end

    // counters
    reg [11:0] h_count;
    reg [10:0] v_count;

    wire line_end = (h_count == h_total - 12'd1);
    wire frame_end = (v_count == v_total - 11'd1);

    always @(posedge clk_pix or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            h_count <= 12'd0;
            v_count <= 11'd0;
        end else if (!run) begin
            h_count <= 12'd0;
            v_count <= 11'd0;
        end else if (line_end) begin
            h_count <= 12'd0;
            if (frame_end)
                v_count <= 11'd0;
            else
                v_count <= v_count + 11'd1;
        end else begin
            h_count <= h_count + 12'd1;
        end
    end

    // pixel flags
    wire active = run && (h_count < ACTIVE_PIXELS) && (v_count < v_active);
    wire hsync_on = run && (h_count >= hsync_start) && (h_count < hsync_end);
    wire vsync_on = run && (v_count >= vsync_start) && (v_count < vsync_end);
    wire line_first = (h_count == 12'd0);
    wire frame_first = line_first && (v_count == 11'd0);

    // send the line event for the next line
    wire [10:0] next_line = frame_end ? 11'd0 : v_count + 11'd1;

    always @(posedge clk_pix or negedge pix_link_rst_n) begin
        if (!pix_link_rst_n) begin
            event_toggle <= 1'b0;
        end else if (run && (h_count == ACTIVE_PIXELS)) begin
            event_toggle <= ~event_toggle;
        end
    end

    // event fields
    // They have no reset, so that a pixel reset never changes them while the core takes them.
    always @(posedge clk_pix) begin
        if (run && (h_count == ACTIVE_PIXELS)) begin
            event_frame <= (next_line == v_total - 11'd1);
            event_active <= (next_line < v_active);
            event_line <= next_line;
        end
    end

    // FIFO head
    wire       head_frame_start = fifo_read_data[25];
    wire       head_line_start = fifo_read_data[24];
    wire [23:0] head_pixel = fifo_read_data[23:0];

    // output side state
    reg locked;
    reg showing;

    // check the head at the first pixel of a line
    wire head_starts_line = fifo_read_valid && head_line_start && (head_frame_start == (v_count == 11'd0));
    wire head_starts_frame = fifo_read_valid && head_frame_start;

    reg show;
    reg discard;
    reg locked_next;
    reg showing_next;

    always @* begin
        show = 1'b0;
        discard = 1'b0;
        locked_next = locked;
        showing_next = showing;
        if (!run) begin
            locked_next = 1'b0;
            showing_next = 1'b0;
            discard = fifo_read_valid && !head_frame_start;
        end else if (!locked) begin
            if (head_starts_frame) begin
                if (frame_first) begin
                    show = 1'b1;
                    locked_next = 1'b1;
                    showing_next = 1'b1;
                end
            end else begin
                discard = fifo_read_valid;
            end
        end else if (active) begin
            if (line_first ? head_starts_line : (showing && fifo_read_valid)) begin
                show = 1'b1;
                showing_next = 1'b1;
            end else begin
                locked_next = 1'b0;
                showing_next = 1'b0;
            end
        end else begin
            showing_next = 1'b0;
        end
    end

    assign fifo_read_ready = show || discard;

    always @(posedge clk_pix or negedge pix_link_rst_n) begin
        if (!pix_link_rst_n) begin
            locked <= 1'b0;
            showing <= 1'b0;
        end else begin
            locked <= locked_next;
            showing <= showing_next;
        end
    end

    // output registers
    always @(posedge clk_pix or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            pix_data <= BLANK;
            pix_hsync <= 1'b0;
            pix_vsync <= 1'b0;
            pix_de <= 1'b0;
        end else begin
            pix_data <= show ? head_pixel : BLANK;
            pix_hsync <= hsync_on ~^ hsync_high;
            pix_vsync <= vsync_on ~^ vsync_high;
            pix_de <= active;
        end
    end

endmodule
