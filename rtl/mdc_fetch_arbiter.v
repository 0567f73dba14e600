// Fetch arbiter
module mdc_fetch_arbiter (
  input             clk,
  input             rst_n,

  output reg [1:0]  axi_arid,
  output reg [31:3] axi_araddr,
  output reg [3:0]  axi_arlen,
  output reg        axi_arvalid,
  input             axi_arready,
  input      [1:0]  axi_rid,
  input      [63:0] axi_rdata,
  input      [1:0]  axi_rresp,
  input             axi_rlast,
  input             axi_rvalid,
  output reg        axi_rready,

  input             line_event,
  input             frame_event,
  input      [1:0]  plane_on,
  input      [31:0] slot_table,
  input      [31:3] list_base0,
  input      [31:3] list_base1,

  input      [1:0]  list_stop,
  input      [1:0]  list_hungry,
  input      [1:0]  pixel_start,
  input      [31:3] pixel_address0,
  input      [31:3] pixel_address1,
  input      [11:0] pixel_beats0,
  input      [11:0] pixel_beats1,

  output     [3:0]  buffer_write_valid,
  output     [63:0] buffer_write_data,
  input      [23:0] buffer_level,

  output reg [1:0]  plane_idle,
  output reg [1:0]  pixel_drained,
  output reg [1:0]  cutoff,
  output reg        bus_error
);

  localparam STATE_HOLD    = 3'd0;
  localparam STATE_LENGTH  = 3'd1;
  localparam STATE_READY   = 3'd2;
  localparam STATE_PICK    = 3'd3;
  localparam STATE_ISSUE   = 3'd4;
  localparam STATE_ADDRESS = 3'd5;

  // requester state, index = ARID (even: list, odd: pixels)
  reg  [4*29-1:0] address;
  reg  [4*9-1:0]  budget;
  reg  [4*6-1:0]  reserved;
  reg  [4*6-1:0]  bursts;
  reg  [4*6-1:0]  discard;
  reg  [3:0]      cutoff_seen;
  reg  [2*12-1:0] beats_left;
  reg  [1:0]      list_active;

  // grant pipeline
  reg  [2:0]      state;
  reg  [1:0]      reload_count;
  reg  [4*5-1:0]  length;
  reg  [4*6-1:0]  room;
  reg  [3:0]      work_seen;
  reg  [3:0]      eligible;
  reg  [3:0]      pointer;
  reg  [3:0]      grant_entry;
  reg  [1:0]      grant_requester;

  // read beat capture
  reg             beat_valid;
  reg  [1:0]      beat_id;
  reg  [63:0]     beat_data;
  reg  [1:0]      beat_resp;
  reg             beat_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      beat_valid <= 1'b0;
      beat_id <= 2'd0;
      beat_resp <= 2'd0;
      beat_last <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      beat_valid <= axi_rvalid & axi_rready;
      beat_id <= axi_rid;
      beat_resp <= axi_rresp;
      beat_last <= axi_rlast;
    end
  end

  always @(posedge clk) begin
    if (axi_rvalid) begin
      beat_data <= axi_rdata;
    end
  end

  // budget reload values from the table in force
  reg [4*4*3-1:0] group_count;
  reg [4*5-1:0]   entry_count;
  reg [4*9-1:0]   reload_budget;
  reg [4*4*3-1:0] group_sum;
  reg [4*5-1:0]   entry_sum;
  reg [4*9-1:0]   reload_next;

  always @(*) begin : reload_sums
    integer r;
    integer i;
    for (r = 0; r < 4; r = r + 1) begin
      // count the entries of each group of four
      for (i = 0; i < 4; i = i + 1) begin
        group_sum[12*r+3*i +: 3] = {2'd0, slot_table[8*i+1 -: 2] == r[1:0]}
                                 + {2'd0, slot_table[8*i+3 -: 2] == r[1:0]}
                                 + {2'd0, slot_table[8*i+5 -: 2] == r[1:0]}
                                 + {2'd0, slot_table[8*i+7 -: 2] == r[1:0]};
      end
      entry_sum[5*r +: 5] = {2'd0, group_count[12*r +: 3]}
                          + {2'd0, group_count[12*r+3 +: 3]}
                          + {2'd0, group_count[12*r+6 +: 3]}
                          + {2'd0, group_count[12*r+9 +: 3]};
      // 25 beats per entry
      reload_next[9*r +: 9] = {entry_count[5*r +: 5], 4'd0} + {1'b0, entry_count[5*r +: 5], 3'd0} + {4'd0, entry_count[5*r +: 5]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= {48{1'b0}};
      entry_count <= {20{1'b0}};
      reload_budget <= {36{1'b0}};
    end else if (line_event | (reload_count != 2'd0)) begin
      group_count <= group_sum;
      entry_count <= entry_sum;
      reload_budget <= reload_next;
    end
  end

  // work, length and room per requester
  reg  [3:0]     work;
  reg  [4*5-1:0] length_next;
  reg  [4*6-1:0] room_next;
  reg  [4:0]     boundary_beats;
  reg  [4:0]     budget_beats;
  reg  [4:0]     line_beats;
  reg  [4:0]     first_length;

  always @(*) begin : limits
    integer r;
    work[0] = plane_on[0] & list_active[0] & ~list_stop[0];
    work[1] = beats_left[11:0] != 12'd0;
    work[2] = plane_on[1] & list_active[1] & ~list_stop[1];
    work[3] = beats_left[23:12] != 12'd0;

    for (r = 0; r < 4; r = r + 1) begin
      // clamp each limit to one burst: 16 pixel beats, or 8 list beats to fit the list buffer
      boundary_beats = (address[29*r+8 -: 5] == 5'b11111) ? (5'd16 - {1'b0, address[29*r +: 4]}) : 5'd16;
      budget_beats = (budget[9*r+4 +: 5] != 5'd0) ? 5'd16 : {1'b0, budget[9*r +: 4]};
      if (r == 1) begin
        line_beats = (beats_left[11:4] != 8'd0) ? 5'd16 : {1'b0, beats_left[3:0]};
      end else if (r == 3) begin
        line_beats = (beats_left[23:16] != 8'd0) ? 5'd16 : {1'b0, beats_left[15:12]};
      end else begin
        line_beats = 5'd8;
      end

      // take the smallest limit
      first_length = (boundary_beats < budget_beats) ? boundary_beats : budget_beats;
      length_next[5*r +: 5] = (first_length < line_beats) ? first_length : line_beats;

      // free words in the return buffer after the reserved beats
      room_next[6*r +: 6] = (r[0] ? 6'd32 : 6'd8) - buffer_level[6*r +: 6] - reserved[6*r +: 6];
    end
  end

  // arrival and issue per requester
  reg  [3:0]  beat_hit;
  reg  [3:0]  beat_write;
  reg  [3:0]  issue_hit;
  reg  [3:0]  abandon;
  reg  [23:0] bursts_next;
  wire        issue = (state == STATE_ISSUE) & ~line_event;
  wire [4:0]  issue_length = length[5*grant_requester +: 5];
  wire [28:0] issue_address = address[29*grant_requester +: 29];
  wire        budget_valid = reload_count == 2'd0;

  always @(*) begin : arrivals
    integer r;
    for (r = 0; r < 4; r = r + 1) begin
      beat_hit[r] = beat_valid & (beat_id == r[1:0]);
      beat_write[r] = beat_hit[r] & (discard[6*r +: 6] == 6'd0);
      issue_hit[r] = issue & (grant_requester == r[1:0]);
      bursts_next[6*r +: 6] = bursts[6*r +: 6] + {5'd0, issue_hit[r]} - {5'd0, beat_hit[r] & beat_last};
    end
    abandon = {line_event, frame_event, line_event, frame_event};
  end

  assign buffer_write_valid = beat_write;
  assign buffer_write_data = beat_data;

  // requester next state
  reg [4*29-1:0] address_next;
  reg [4*9-1:0]  budget_next;
  reg [4*6-1:0]  reserved_next;
  reg [4*6-1:0]  discard_next;
  reg [3:0]      cutoff_seen_next;
  reg [3:0]      cutoff_now;
  reg [2*12-1:0] beats_left_next;

  always @(*) begin : requester_next
    integer r;
    for (r = 0; r < 4; r = r + 1) begin
      // outstanding bursts, reserved room and bursts to drop
      // Room is reserved at issue, so RREADY never drops. Bursts of one ARID return in
      // order, so the bursts outstanding at an abandon are the first ones to arrive.
      if (abandon[r]) begin
        reserved_next[6*r +: 6] = 6'd0;
        discard_next[6*r +: 6] = bursts_next[6*r +: 6];
      end else begin
        reserved_next[6*r +: 6] = reserved[6*r +: 6] + (issue_hit[r] ? {1'b0, issue_length} : 6'd0) - {5'd0, beat_write[r]};
        discard_next[6*r +: 6] = discard[6*r +: 6] - {5'd0, beat_hit[r] & beat_last & ~beat_write[r]};
      end

      // budget
      if (reload_count == 2'd1) begin
        budget_next[9*r +: 9] = reload_budget[9*r +: 9];
      end else if (issue_hit[r]) begin
        budget_next[9*r +: 9] = budget[9*r +: 9] - {4'd0, issue_length};
      end else begin
        budget_next[9*r +: 9] = budget[9*r +: 9];
      end

      // cut-off once per slot
      // A list requester that has prefetched its budget is cut off only once its processor waits for words.
      cutoff_now[r] = budget_valid & ~line_event & work[r] & (r[0] | list_hungry[r/2]) & (budget[9*r +: 9] == 9'd0) & ~cutoff_seen[r];
      cutoff_seen_next[r] = ~line_event & (cutoff_seen[r] | cutoff_now[r]);

      // next burst address
      if (issue_hit[r]) begin
        address_next[29*r +: 29] = issue_address + {24'd0, issue_length};
      end else begin
        address_next[29*r +: 29] = address[29*r +: 29];
      end
    end

    // list start at the frame event
    if (frame_event) begin
      address_next[28:0] = list_base0;
      address_next[86:58] = list_base1;
    end

    // pixel line start from the list processor
    beats_left_next = beats_left;
    if (line_event) begin
      beats_left_next = {24{1'b0}};
    end else begin
      if (pixel_start[0]) begin
        address_next[57:29] = pixel_address0;
        beats_left_next[11:0] = pixel_beats0;
      end else if (issue_hit[1]) begin
        beats_left_next[11:0] = beats_left[11:0] - {7'd0, issue_length};
      end
      if (pixel_start[1]) begin
        address_next[115:87] = pixel_address1;
        beats_left_next[23:12] = pixel_beats1;
      end else if (issue_hit[3]) begin
        beats_left_next[23:12] = beats_left[23:12] - {7'd0, issue_length};
      end
    end
  end

  // hold the requester registers while both planes are off and drained
  // This keeps their clock gated in idle, where only the background runs.
  wire fetch_idle = (plane_on == 2'b00) & (plane_idle == 2'b11) & ~beat_valid & ~line_event & ~frame_event;

  // requester registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= {116{1'b0}};
      budget <= {36{1'b0}};
      reserved <= {24{1'b0}};
      bursts <= {24{1'b0}};
      discard <= {24{1'b0}};
      cutoff_seen <= 4'd0;
      beats_left <= {24{1'b0}};
      list_active <= 2'b00;
      plane_idle <= 2'b11;
      pixel_drained <= 2'b00;
      cutoff <= 2'b00;
      bus_error <= 1'b0;
    end else begin
      if (!fetch_idle) begin
        address <= address_next;
        budget <= budget_next;
        reserved <= reserved_next;
        bursts <= bursts_next;
        discard <= discard_next;
        cutoff_seen <= cutoff_seen_next;
        beats_left <= beats_left_next;
      end
      if (frame_event) begin
        list_active <= plane_on;
      end

      // report a plane with nothing outstanding
      plane_idle[0] <= bursts_next[11:0] == 12'd0;
      plane_idle[1] <= bursts_next[23:12] == 12'd0;

      // flag a cut-off pixel requester with no burst outstanding and an empty return buffer
      // Bursts of the previous line that are still to be discarded count as outstanding, which only delays the flag.
      pixel_drained[0] <= ~line_event & cutoff_seen[1] & (bursts[11:6] == 6'd0) & (buffer_level[11:6] == 6'd0);
      pixel_drained[1] <= ~line_event & cutoff_seen[3] & (bursts[23:18] == 6'd0) & (buffer_level[23:18] == 6'd0);

      // flag a requester out of budget with work left
      cutoff[0] <= |cutoff_now[1:0];
      cutoff[1] <= |cutoff_now[3:2];
      bus_error <= beat_valid & (beat_resp != 2'b00);
    end
  end

  // table walk
  reg  [15:0] entry_ok;
  reg  [15:0] entry_after;
  reg  [3:0]  first_after;
  reg  [3:0]  first_any;
  reg         found_after;
  reg         found_any;

  always @(*) begin : table_walk
    integer i;
    // mark entries whose requester is eligible
    for (i = 0; i < 16; i = i + 1) begin
      entry_ok[i] = eligible[slot_table[2*i +: 2]];
      entry_after[i] = entry_ok[i] & (i[3:0] >= pointer);
    end

    // find the first entry from the pointer, then from entry 0
    found_after = 1'b0;
    found_any = 1'b0;
    first_after = 4'd0;
    first_any = 4'd0;
    for (i = 15; i >= 0; i = i - 1) begin
      if (entry_after[i]) begin
        found_after = 1'b1;
        first_after = i[3:0];
      end
      if (entry_ok[i]) begin
        found_any = 1'b1;
        first_any = i[3:0];
      end
    end
  end

  // grant pipeline
  // One burst is in work at a time: limits, eligibility, pick, issue, address handshake.
  reg [3:0] eligible_next;

  always @(*) begin : eligibility
    integer r;
    for (r = 0; r < 4; r = r + 1) begin
      eligible_next[r] = work_seen[r] & (length[5*r +: 5] != 5'd0) & ({1'b0, length[5*r +: 5]} <= room[6*r +: 6]);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_HOLD;
      reload_count <= 2'd0;
      length <= {20{1'b0}};
      room <= {24{1'b0}};
      work_seen <= 4'd0;
      eligible <= 4'd0;
      pointer <= 4'd0;
      grant_entry <= 4'd0;
      grant_requester <= 2'd0;
      axi_arvalid <= 1'b0;
      axi_arid <= 2'd0;
      axi_araddr <= 29'd0;
      axi_arlen <= 4'd0;
    end else begin
      // reload budgets once the sums of the new table have passed their three registers
      if (line_event) begin
        reload_count <= 2'd3;
      end else if (reload_count != 2'd0) begin
        reload_count <= reload_count - 2'd1;
      end

      // burst length and room, then eligibility
      if (state == STATE_LENGTH) begin
        length <= length_next;
        room <= room_next;
        work_seen <= work;
      end
      if (state == STATE_READY) begin
        eligible <= eligible_next;
      end

      if (state == STATE_PICK) begin
        grant_entry <= found_after ? first_after : first_any;
        grant_requester <= slot_table[2*(found_after ? first_after : first_any) +: 2];
      end

      if (issue) begin
        axi_arvalid <= 1'b1;
        axi_arid <= grant_requester;
        axi_araddr <= issue_address;
        axi_arlen <= issue_length[3:0] - 4'd1;
        pointer <= grant_entry + 4'd1;
      end else if (axi_arvalid & axi_arready) begin
        axi_arvalid <= 1'b0;
      end

      if (line_event) begin
        pointer <= 4'd0;
      end

      case (state)
        STATE_HOLD: begin
          if (budget_valid & ~line_event & ~fetch_idle) begin
            state <= STATE_LENGTH;
          end
        end
        STATE_LENGTH: begin
          state <= line_event ? STATE_HOLD : STATE_READY;
        end
        STATE_READY: begin
          state <= line_event ? STATE_HOLD : STATE_PICK;
        end
        STATE_PICK: begin
          if (line_event) begin
            state <= STATE_HOLD;
          end else if (found_any) begin
            state <= STATE_ISSUE;
          end else begin
            state <= STATE_HOLD;
          end
        end
        STATE_ISSUE: begin
          state <= line_event ? STATE_HOLD : STATE_ADDRESS;
        end
        default: begin
          if (axi_arvalid & axi_arready) begin
            state <= STATE_HOLD;
          end
        end
      endcase
    end
  end

endmodule
