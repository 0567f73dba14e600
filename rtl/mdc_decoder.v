// Plane format decoder

module mdc_decoder #(
    parameter DECODE_WIDTH = 2,
    parameter LANES = (DECODE_WIDTH > 2) ? 2 : 1
) (
    input                     clk,
    input                     clk_core,
    input                     gate_enable,
    input                     rst_n,

    // line control
    input                     line_event,
    input                     event_active,
    input                     decode_start,
    input  [2:0]              decode_format,
    input  [10:0]             decode_width,
    input  [11:0]             decode_beats,
    input                     decode_half,

    // pixel return buffer
    input                     fetch_drained,
    output                    read_ready,
    input                     read_valid,
    input  [63:0]             read_data,

    // line buffer write side
    output                    write_half,
    output [9:0]              write_word,
    output [LANES-1:0]        write_enable,
    output [4*LANES-1:0]      write_mask,
    output [32*LANES-1:0]     write_data,

    // line status
    output reg [10:0]         decoded_count,
    output                    decode_late
);

    localparam PAIRS = (DECODE_WIDTH + 1) / 2;
    localparam ODD_WIDTH = DECODE_WIDTH % 2;
    localparam ALIGNED = (8 % DECODE_WIDTH) == 0;

    localparam FORMAT_PAL2 = 3'd0;
    localparam FORMAT_PAL4 = 3'd1;
    localparam FORMAT_RLE8 = 3'd3;
    localparam FORMAT_DYUV = 3'd4;

    // Return the saturated sum of an 8-bit value and the delta selected by a DYUV code.
    // Every delta is plus or minus a power of two, so the sum flips the bits from that power up to the
    // first bit that absorbs the carry or borrow. Written as a masked carry chain, it maps to a
    // balanced AND tree rather than a ripple adder.
    function [7:0] add_delta;
        input [7:0] value;
        input [3:0] code;
        reg [7:0] reach;
        reg [7:0] carry;
        reg       saturate;
        integer i;
        begin
            case (code)
                4'd1, 4'd15: reach = 8'hFF;
                4'd2, 4'd14: reach = 8'hFE;
                4'd3, 4'd13: reach = 8'hFC;
                4'd4, 4'd12: reach = 8'hF8;
                4'd5, 4'd11: reach = 8'hF0;
                4'd6, 4'd10: reach = 8'hE0;
                4'd7, 4'd9:  reach = 8'hC0;
                4'd8:        reach = 8'h80;
                default:     reach = 8'h00;
            endcase
            carry[0] = 1'b1;
            for (i = 1; i < 8; i = i + 1)
                carry[i] = carry[i-1] && (!reach[i-1] || (value[i-1] != code[3]));
            saturate = (code != 4'd0) && carry[7] && (!reach[7] || (value[7] != code[3]));
            if (saturate)
                add_delta = {8{!code[3]}};
            else
                add_delta = value ^ (reach & carry);
        end
    endfunction

    // line state
    reg        active;
    reg [2:0]  format;
    reg        half;
    reg [10:0] pixels_left;
    reg [11:0] words_left;

    // word window
    reg [63:0] next_word;
    reg        next_valid;
    reg [63:0] current;
    reg [5:0]  count;

    // format state
    reg        head_fresh;
    reg [7:0]  head_left;
    reg        phase;

    wire is_pal2 = (format == FORMAT_PAL2);
    wire is_pal4 = (format == FORMAT_PAL4);
    wire is_rle = (format == FORMAT_RLE8);
    wire is_dyuv = (format == FORMAT_DYUV);
    wire is_pal8 = !is_pal2 && !is_pal4 && !is_rle && !is_dyuv;

    // end of the words of the line
    // A cut-off line also ends once the arbiter has no beat of it left to deliver and no word waits here,
    // so that the units held are decoded. The line stays unfinished, and is reported late.
    wire words_end = (words_left == 12'd0) && !next_valid;
    wire cut_end = fetch_drained && !read_valid && !next_valid;
    wire stream_end = words_end || cut_end;
    wire finished = (pixels_left == 11'd0) || (words_end && (count == 6'd0));
    wire running = active && !finished;
    wire load = running && (count == 6'd0) && next_valid;
    wire produce = running && (count != 6'd0) && ((count >= DECODE_WIDTH) || next_valid || stream_end);

    // unit window
    reg [1:0]  pal2_unit [0:DECODE_WIDTH-1];
    reg [3:0]  pal4_unit [0:DECODE_WIDTH-1];
    reg [7:0]  pal8_unit [0:DECODE_WIDTH-1];
    reg [15:0] code_unit [0:DECODE_WIDTH-1];
    reg [DECODE_WIDTH-1:0] unit_available;

    // take unit k from the current word while it lasts, then from the next word
    always @* begin : unit_window
        integer k;
        integer j;
        for (k = 0; k < DECODE_WIDTH; k = k + 1) begin
            pal2_unit[k] = current[2*k +: 2];
            pal4_unit[k] = current[4*k +: 4];
            pal8_unit[k] = current[8*k +: 8];
            code_unit[k] = current[16*k +: 16];
            for (j = 0; j < k; j = j + 1) begin
                if (count == k - j) begin
                    code_unit[k] = next_word[16*j +: 16];
                    if (!ALIGNED) begin
                        pal2_unit[k] = next_word[2*j +: 2];
                        pal4_unit[k] = next_word[4*j +: 4];
                        pal8_unit[k] = next_word[8*j +: 8];
                    end
                end
            end
            unit_available[k] = (count > k) || next_valid;
        end
    end

    // Return the pixels of a run from its run field, saturated at DECODE_WIDTH + 1.
    function [2:0] run_pixels_of;
        input [7:0] run_field;
        begin
            if (run_field >= DECODE_WIDTH)
                run_pixels_of = DECODE_WIDTH + 1;
            else
                run_pixels_of = run_field[2:0] + 3'd1;
        end
    endfunction

    // run lengths
    reg [7:0] head_rest;
    reg [2:0] run_pixels [0:DECODE_WIDTH-1];
    reg [3:0] run_end [0:DECODE_WIDTH-1];
    reg [3:0] run_total;

    // saturate the runs of both words before the window selects them, then accumulate the run ends
    always @* begin : run_lengths
        integer k;
        integer j;
        head_rest = head_fresh ? current[15:8] : head_left;
        run_total = 4'd0;
        for (k = 0; k < DECODE_WIDTH; k = k + 1) begin
            if (k == 0)
                run_pixels[k] = head_fresh ? run_pixels_of(current[15:8]) : run_pixels_of(head_left);
            else begin
                run_pixels[k] = run_pixels_of(current[16*k+8 +: 8]);
                for (j = 0; j < k; j = j + 1)
                    if (count == k - j)
                        run_pixels[k] = run_pixels_of(next_word[16*j+8 +: 8]);
            end
            if (!unit_available[k])
                run_pixels[k] = 3'd0;
            run_total = run_total + run_pixels[k];
            if (run_total > DECODE_WIDTH + 1)
                run_total = DECODE_WIDTH + 1;
            run_end[k] = run_total;
        end
    end

    // codes finished in this cycle, the state of the next head code and the code of each pixel
    reg [2:0] rle_take;
    reg       rle_fresh;
    reg [7:0] rle_left;
    reg [2:0] emitted;
    reg [7:0] rle_value [0:DECODE_WIDTH-1];

    always @* begin : finished_codes
        integer k;
        integer j;
        rle_take = 3'd0;
        rle_fresh = 1'b0;
        rle_left = head_rest - DECODE_WIDTH;
        emitted = 3'd0;
        for (k = 0; k < DECODE_WIDTH; k = k + 1) begin
            if (unit_available[k] && (run_end[k] <= DECODE_WIDTH)) begin
                rle_take = k + 1;
                emitted = DECODE_WIDTH - run_end[k];
                rle_fresh = (emitted == 3'd0) || (k == DECODE_WIDTH - 1);
            end
            rle_value[k] = code_unit[0][7:0];
            for (j = 1; j <= k; j = j + 1)
                if (run_end[j-1] <= k)
                    rle_value[k] = code_unit[j][7:0];
        end
        for (k = 1; k < DECODE_WIDTH; k = k + 1)
            if (rle_take == k)
                rle_left = code_unit[k][15:8] - emitted;
    end

    // pixels of this cycle
    reg [7:0]  pixel_value [0:DECODE_WIDTH-1];
    reg [DECODE_WIDTH-1:0] pixel_valid;
    reg [8*PAIRS-1:0] chroma_codes;
    reg [2:0]  take;
    reg [1:0]  position;

    always @* begin : cycle_pixels
        integer k;
        for (k = 0; k < PAIRS; k = k + 1)
            chroma_codes[8*k +: 8] = code_unit[k][15:8];
        for (k = 0; k < DECODE_WIDTH; k = k + 1) begin
            position = phase + k;
            if (is_rle) begin
                pixel_value[k] = rle_value[k];
                pixel_valid[k] = (run_end[DECODE_WIDTH-1] > k);
            end else if (is_dyuv) begin
                pixel_value[k] = position[0] ? {4'd0, code_unit[position[1]][7:4]} : {4'd0, code_unit[position[1]][3:0]};
                pixel_valid[k] = unit_available[position[1]];
            end else begin
                if (is_pal2)
                    pixel_value[k] = {6'd0, pal2_unit[k]};
                else if (is_pal4)
                    pixel_value[k] = {4'd0, pal4_unit[k]};
                else
                    pixel_value[k] = pal8_unit[k];
                pixel_valid[k] = unit_available[k];
            end
            pixel_valid[k] = pixel_valid[k] && (pixels_left > k);
        end

        if (is_rle)
            take = rle_take;
        else if (is_dyuv)
            take = (phase + DECODE_WIDTH) / 2;
        else
            take = DECODE_WIDTH;
    end

    // word window shift
    reg [2:0]  leftover;
    reg [63:0] current_shifted;
    reg [63:0] next_shifted;
    reg [5:0]  units_per_word;

    always @* begin : window_shift
        integer j;
        leftover = take - count[2:0];
        if (ALIGNED && !is_rle)
            leftover = 3'd0;

        if (is_pal2)
            units_per_word = 6'd32;
        else if (is_pal4)
            units_per_word = 6'd16;
        else if (is_pal8)
            units_per_word = 6'd8;
        else
            units_per_word = 6'd4;

        current_shifted = current;
        next_shifted = next_word;
        if (is_pal2) begin
            current_shifted = current >> (2 * DECODE_WIDTH);
            for (j = 1; j < DECODE_WIDTH; j = j + 1)
                if (leftover == j)
                    next_shifted = next_word >> (2 * j);
        end else if (is_pal4) begin
            current_shifted = current >> (4 * DECODE_WIDTH);
            for (j = 1; j < DECODE_WIDTH; j = j + 1)
                if (leftover == j)
                    next_shifted = next_word >> (4 * j);
        end else if (is_pal8) begin
            current_shifted = current >> (8 * DECODE_WIDTH);
            for (j = 1; j < DECODE_WIDTH; j = j + 1)
                if (leftover == j)
                    next_shifted = next_word >> (8 * j);
        end else begin
            current_shifted = current >> 16;
            for (j = 2; j <= DECODE_WIDTH; j = j + 1)
                if (take == j)
                    current_shifted = current >> (16 * j);
            for (j = 1; j < DECODE_WIDTH; j = j + 1)
                if (leftover == j)
                    next_shifted = next_word >> (16 * j);
        end
    end

    wire word_spent = (take >= count);

    // take a word whenever the next word register is empty or is emptied in this cycle
    wire next_taken = load || (produce && word_spent && next_valid);

    assign read_ready = running && (!next_valid || next_taken) && (words_left != 12'd0) && !line_event;

    // The head unit stays in place when a run covers the whole cycle or the odd pixel of a pair is still
    // to come. This is known early from registers, so the wide window registers get a short enable and
    // the slower unit count only steers their data.
    wire head_stays = (is_rle && (run_pixels[0] > DECODE_WIDTH)) || (is_dyuv && (phase + DECODE_WIDTH < 2));
    wire window_advance = load || (produce && !head_stays);

    // banks on the ungated clock
    // Each of them has a gate of its own, which must not sit behind the plane gate, so each loads only while the
    // plane clock runs.
    wire restart = decode_start || line_event;
    wire next_word_load = gate_enable && read_ready && read_valid;
    wire current_load = gate_enable && window_advance;
    wire words_left_load = gate_enable && (restart || (read_ready && read_valid));
    wire pixels_left_load = gate_enable && (restart || produce);
    wire head_left_load = gate_enable && !restart && produce && is_rle;

    // word window registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            count <= 6'd0;
            head_fresh <= 1'b1;
            phase <= 1'b0;
        end else if (decode_start) begin
            next_valid <= 1'b0;
            count <= 6'd0;
            head_fresh <= 1'b1;
            phase <= 1'b0;
        end else if (line_event) begin
            next_valid <= 1'b0;
            count <= 6'd0;
        end else begin
            if (load) begin
                next_valid <= 1'b0;
                count <= units_per_word;
                head_fresh <= 1'b1;
            end
            if (produce) begin
                if (!word_spent)
                    count <= count - take;
                else if (next_valid) begin
                    next_valid <= 1'b0;
                    count <= units_per_word - leftover;
                end else
                    count <= 6'd0;
                if (is_rle) begin
                    head_fresh <= rle_fresh;
                end
                if (ODD_WIDTH)
                    phase <= !phase;
            end
            if (read_ready && read_valid) begin
                next_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            words_left <= 12'd0;
            pixels_left <= 11'd0;
            head_left <= 8'd0;
        end else begin
            if (words_left_load) begin
                if (decode_start)
                    words_left <= decode_beats;
                else if (line_event)
                    words_left <= 12'd0;
                else
                    words_left <= words_left - 12'd1;
            end
            if (pixels_left_load) begin
                if (decode_start)
                    pixels_left <= decode_width;
                else if (line_event || (pixels_left <= DECODE_WIDTH))
                    pixels_left <= 11'd0;
                else
                    pixels_left <= pixels_left - DECODE_WIDTH;
            end
            if (head_left_load) begin
                head_left <= rle_left;
            end
        end
    end

    always @(posedge clk_core) begin
        if (next_word_load)
            next_word <= read_data;
        if (current_load) begin
            if (load)
                current <= next_word;
            else if (word_spent)
                current <= next_shifted;
            else
                current <= current_shifted;
        end
    end

    // line control registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            format <= 3'd0;
            half <= 1'b0;
        end else if (decode_start) begin
            active <= 1'b1;
            format <= decode_format;
            half <= decode_half;
        end else if (line_event) begin
            active <= 1'b0;
        end
    end

    // decode registers
    reg [DECODE_WIDTH-1:0]   decode_valid;
    reg [8*DECODE_WIDTH-1:0] decode_value;
    reg [8*PAIRS-1:0]        decode_chroma;
    reg                      decode_phase;

    wire accept = produce && !decode_start && !line_event;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            decode_valid <= {DECODE_WIDTH{1'b0}};
        else if (accept)
            decode_valid <= pixel_valid;
        else
            decode_valid <= {DECODE_WIDTH{1'b0}};
    end

    // Load zero codes in idle cycles, so that the delta chain holds its state without an enable.
    // Palette formats also give the chain zero codes, so that it stays quiet.
    always @(posedge clk) begin : decode_load
        integer k;
        for (k = 0; k < DECODE_WIDTH; k = k + 1)
            decode_value[8*k +: 8] <= accept ? pixel_value[k] : 8'd0;
        decode_chroma <= (accept && is_dyuv) ? chroma_codes : {8*PAIRS{1'b0}};
        decode_phase <= phase;
    end

    // delta chain
    // The luma and chroma additions of one cycle form a single dependent chain, so this stage holds nothing else.
    reg [7:0]  luma_state;
    reg [7:0]  cb_state;
    reg [7:0]  cr_state;
    reg [7:0]  luma [0:DECODE_WIDTH-1];
    reg [7:0]  cb [0:PAIRS-1];
    reg [7:0]  cr [0:PAIRS-1];
    reg [7:0]  luma_running;
    reg [7:0]  cb_running;
    reg [7:0]  cr_running;
    reg [15:0] pixel_out [0:DECODE_WIDTH-1];
    reg [7:0]  pair_cr [0:DECODE_WIDTH-1];
    reg [1:0]  pair_position;

    always @* begin : delta_chain
        integer k;
        luma_running = luma_state;
        for (k = 0; k < DECODE_WIDTH; k = k + 1) begin
            luma_running = add_delta(luma_running, decode_value[8*k +: 4] & {4{is_dyuv}});
            luma[k] = luma_running;
        end

        cb_running = cb_state;
        cr_running = cr_state;
        for (k = 0; k < PAIRS; k = k + 1) begin
            if (k > 0 || !decode_phase) begin
                cb_running = add_delta(cb_running, decode_chroma[8*k +: 4]);
                cr_running = add_delta(cr_running, decode_chroma[8*k+4 +: 4]);
            end
            cb[k] = cb_running;
            cr[k] = cr_running;
        end

        for (k = 0; k < DECODE_WIDTH; k = k + 1) begin
            pair_position = decode_phase + k;
            pixel_out[k][15:8] = luma[k] & {8{is_dyuv}};
            pair_cr[k] = cr[pair_position[1]];
            if (!is_dyuv)
                pixel_out[k][7:0] = decode_value[8*k +: 8];
            else if (pair_position[0])
                pixel_out[k][7:0] = cr[pair_position[1]];
            else
                pixel_out[k][7:0] = cb[pair_position[1]];
        end
    end

    always @(posedge clk) begin
        if (decode_start) begin
            luma_state <= 8'd16;
            cb_state <= 8'd128;
            cr_state <= 8'd128;
        end else begin
            luma_state <= luma[DECODE_WIDTH-1];
            cb_state <= cb[PAIRS-1];
            cr_state <= cr[PAIRS-1];
        end
    end

    // output registers
    reg [DECODE_WIDTH-1:0]    output_valid;
    reg [16*DECODE_WIDTH-1:0] output_pixels;
    reg [8*DECODE_WIDTH-1:0]  output_cr;
    reg [10:0]                output_base;
    reg [2:0]                 valid_pixels;

    // count the valid pixels of the chain stage
    always @* begin : pixel_count
        integer k;
        valid_pixels = 3'd0;
        for (k = 0; k < DECODE_WIDTH; k = k + 1)
            valid_pixels = valid_pixels + decode_valid[k];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            output_valid <= {DECODE_WIDTH{1'b0}};
        else if (restart)
            output_valid <= {DECODE_WIDTH{1'b0}};
        else
            output_valid <= decode_valid;
    end

    wire count_load = gate_enable && (restart || decode_valid[0]);

    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            output_base <= 11'd0;
            decoded_count <= 11'd0;
        end else if (count_load) begin
            if (restart) begin
                output_base <= 11'd0;
                decoded_count <= 11'd0;
            end else begin
                output_base <= decoded_count;
                decoded_count <= decoded_count + valid_pixels;
            end
        end
    end

    always @(posedge clk) begin : output_load
        integer k;
        for (k = 0; k < DECODE_WIDTH; k = k + 1) begin
            output_pixels[16*k +: 16] <= pixel_out[k];
            output_cr[8*k +: 8] <= pair_cr[k];
        end
    end

    // line buffer lanes
    reg [32*LANES-1:0] lane_data;
    reg [4*LANES-1:0]  lane_mask;
    reg [2:0]          slot;

    // place pixel k at half-word slot base[0] + k of the two-word window
    // The slots are matched by constant indices: a part-select at a computed offset becomes a signed shift.
    always @* begin : lane_placement
        integer k;
        integer position;
        lane_data = {32*LANES{1'b0}};
        lane_mask = {4*LANES{1'b0}};
        for (position = 0; position < 2 * LANES; position = position + 1) begin
            for (k = 0; k < DECODE_WIDTH; k = k + 1) begin
                slot = k;
                if (ODD_WIDTH)
                    slot = k + output_base[0];
                if (slot == position) begin
                    lane_data[16*position +: 16] = output_pixels[16*k +: 16];
                    lane_mask[2*position +: 2] = {2{output_valid[k]}};
                end
            end
        end

        // write the pair's Cr with an even delta-YUV pixel whose odd pixel is not in this write
        // The odd pixel of the last pair of an odd WIDTH is never decoded, but the mixer reads its Cr.
        for (position = 0; position < 2 * LANES; position = position + 2) begin
            for (k = 0; k < DECODE_WIDTH; k = k + 1) begin
                slot = k;
                if (ODD_WIDTH)
                    slot = k + output_base[0];
                if (is_dyuv && (slot == position) && output_valid[k] && !lane_mask[2*position+2]) begin
                    lane_data[16*position+16 +: 8] = output_cr[8*k +: 8];
                    lane_mask[2*position+2] = 1'b1;
                end
            end
        end
    end

    assign write_half = half;
    assign write_word = output_base[10:1];
    assign write_data = lane_data;
    assign write_mask = lane_mask;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            assign write_enable[lane] = |lane_mask[4*lane +: 4];
        end
    endgenerate

    // late detection
    assign decode_late = line_event && event_active && active && !(finished && !decode_valid[0]);

    always @(posedge clk_core) begin
        if (rst_n) begin
            decode_state_gated: assert (gate_enable || !(next_word_load || current_load || words_left_load ||
                                                         pixels_left_load || head_left_load || count_load));
        end
    end

endmodule
