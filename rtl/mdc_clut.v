// Plane CLUT and write queue
module mdc_clut (
    input             clk,
    input             clk_core,
    input             gate_enable,
    input             rst_n,
    input             link_rst_n,

    // list processor writes
    input             clut_write_valid,
    output            clut_write_ready,
    input      [7:0]  clut_write_index,
    input      [31:0] clut_write_data,

    // mixer reads
    input             read_enable,
    input      [7:0]  read_address,
    output reg [31:0] read_data,

    // mixer slot state
    input             line_event,
    input             mixer_slot,
    input             mixer_idle,
    input             mixer_line_done,
    output            previous_done
);

    // queue storage
    reg [40:0] queue [0:15];
    reg [4:0]  queue_write;
    reg [4:0]  queue_read;

    wire queue_empty = (queue_write == queue_read);
    wire queue_full = (queue_write == {~queue_read[4], queue_read[3:0]});

    assign clut_write_ready = !queue_full;

    // tag each entry with the slot of its command
    // A write in the cycle of a line event belongs to the new slot.
    wire entry_slot = mixer_slot ^ line_event;
    wire enqueue = clut_write_valid && !queue_full;

    // write the queue words on the ungated clock, and only while the plane clock runs
    // The words are the one bank here with a gate of their own, and that gate must not sit behind the plane gate.
    wire queue_load = gate_enable && enqueue;

    always @(posedge clk_core) begin
        if (queue_load)
            queue[queue_write[3:0]] <= {entry_slot, clut_write_index, clut_write_data};
    end

    // queue head
    wire [40:0] head = queue[queue_read[3:0]];
    wire        head_slot = head[40];

    // apply the head when no mixer read can follow in its slot
    // Entries of the previous slot go while the mixer waits to start, entries of the current slot once its line is done.
    assign previous_done = queue_empty || (head_slot == mixer_slot);
    // hold the queue while the mixer's link reset clears its slot state
    // That reset comes from rst_pix_n, which does not reset the queue, and the cleared state reads as idle.
    wire dequeue = link_rst_n && !queue_empty && mixer_idle && (!previous_done || mixer_line_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 5'd0;
            queue_read <= 5'd0;
        end else begin
            queue_write <= queue_write + {4'd0, enqueue};
            queue_read <= queue_read + {4'd0, dequeue};
        end
    end

    // SRAM write registers
    reg        ram_write_enable;
    reg [7:0]  ram_write_address;
    reg [31:0] ram_write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_write_enable <= 1'b0;
            ram_write_address <= 8'd0;
            ram_write_data <= 32'd0;
        end else begin
            ram_write_enable <= dequeue;
            ram_write_address <= head[39:32];
            ram_write_data <= head[31:0];
        end
    end

    // table SRAM
    // The write registers stop with the plane clock, so a write that they hold is applied when it runs again.
    wire [31:0] ram_read_data;
    wire        ram_write_select = gate_enable && ram_write_enable;

    mdc_sram_256x32 u_ram (
        .clk           (clk_core),
        .write_enable  (ram_write_select),
        .write_mask    (4'hf),
        .write_address (ram_write_address),
        .write_data    (ram_write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (ram_read_data)
    );

    // capture registers
    // They load every cycle with no enable and no reset, so that synthesis infers no clock gate in front of them.
    always @(posedge clk_core) begin
        read_data <= ram_read_data;
    end

    // no queue write and no table access while the plane clock is stopped
    always @(posedge clk_core) begin
        if (rst_n) begin
            queue_write_gated: assert (gate_enable || !queue_load);
            table_write_gated: assert (gate_enable || !ram_write_select);
            table_read_gated: assert (gate_enable || !read_enable);
        end
    end

endmodule
