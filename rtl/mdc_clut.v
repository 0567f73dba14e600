// Plane CLUT and write queue
module mdc_clut (
    input             clk,
    input             clk_core,
    input             gate_enable,
    input             rst_n,
    input             queue_rst_n,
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

    assign clut_write_ready = queue_rst_n && !queue_full;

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

    // queue pointers
    // queue_rst_n is the core reset taken through two registers of clk_core, so the pointers, and with them the
    // head entry that the write registers take, change at a core reset only at an edge of clk_core.
    always @(posedge clk or negedge queue_rst_n) begin
        if (!queue_rst_n) begin
            queue_write <= 5'd0;
            queue_read <= 5'd0;
        end else begin
            queue_write <= queue_write + {4'd0, enqueue};
            queue_read <= queue_read + {4'd0, dequeue};
        end
    end

    // SRAM write registers
    // A core reset changes the table's write pins only at an edge of clk_core, so that every entry keeps its old
    // or its new value. The registers run on the ungated core clock, with no clock gate whose enable a reset could
    // cut in mid-cycle, and the address and data load the queue head in every cycle, with no reset. The enable is
    // set for the one cycle after a dequeue at an edge of the running plane clock, and is cleared by queue_rst_n.
    // link_rst_n in dequeue, which a core reset clears at once, keeps it low from the second edge after the reset
    // falls.
    reg        ram_write_enable;
    reg [7:0]  ram_write_address;
    reg [31:0] ram_write_data;

    always @(posedge clk_core) begin
        ram_write_address <= head[39:32];
        ram_write_data <= head[31:0];
    end

    always @(posedge clk_core or negedge queue_rst_n) begin
        if (!queue_rst_n)
            ram_write_enable <= 1'b0;
        else
            ram_write_enable <= gate_enable && dequeue;
    end

    // table SRAM
    wire [31:0] ram_read_data;
    wire        ram_write_select = ram_write_enable;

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

    // no queue write and no table read while the plane clock is stopped, and a table write only in the cycle
    // after an edge of the running plane clock
    // gate_enable_before serves the assertion alone, and synthesis removes it with the assertions.
    reg gate_enable_before;

    always @(posedge clk_core) begin
        gate_enable_before <= gate_enable;
    end

    always @(posedge clk_core) begin
        if (rst_n) begin
            queue_write_gated: assert (gate_enable || !queue_load);
            table_write_gated: assert (gate_enable_before || !ram_write_select);
            table_read_gated: assert (gate_enable || !read_enable);
        end
    end

endmodule
