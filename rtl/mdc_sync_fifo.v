// Return buffer FIFO
module mdc_sync_fifo #(
  parameter WIDTH             = 64,
  parameter DEPTH             = 16,
  parameter ALMOST_FULL_LEVEL = DEPTH
) (
  input                      clk,
  input                      clk_core,
  input                      rst_n,
  input                      clear,
  input                      write_valid,
  output reg                 write_ready,
  input      [WIDTH-1:0]     write_data,
  input                      read_ready,
  output reg                 read_valid,
  output reg [WIDTH-1:0]     read_data,
  output reg [$clog2(DEPTH):0] level,
  output reg                 almost_full
);

  localparam ADDRESS_WIDTH = $clog2(DEPTH);

  reg [WIDTH-1:0]       memory [0:DEPTH-1];
  reg [ADDRESS_WIDTH:0] write_address;
  reg [ADDRESS_WIDTH:0] read_address;

  wire                  write_accept = write_ready & write_valid;
  wire                  read_accept = read_ready & read_valid;
  wire [ADDRESS_WIDTH:0] write_address_next = write_address + {{ADDRESS_WIDTH{1'b0}}, write_accept};
  wire [ADDRESS_WIDTH:0] read_address_next = read_address + {{ADDRESS_WIDTH{1'b0}}, read_accept};
  wire [ADDRESS_WIDTH:0] level_next = write_address_next - read_address_next;

  // compare against the current read address to keep read_ready off the full flag path
  wire write_ready_next = (read_address[ADDRESS_WIDTH-1:0] != write_address_next[ADDRESS_WIDTH-1:0])
                        | (read_address[ADDRESS_WIDTH] == write_address_next[ADDRESS_WIDTH]);

  wire almost_full_next = (ALMOST_FULL_LEVEL == DEPTH) ? ~write_ready_next : (level_next >= ALMOST_FULL_LEVEL);

  // pointers and flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= {(ADDRESS_WIDTH + 1){1'b0}};
      read_address <= {(ADDRESS_WIDTH + 1){1'b0}};
      write_ready <= 1'b1;
      read_valid <= 1'b0;
      level <= {(ADDRESS_WIDTH + 1){1'b0}};
      almost_full <= 1'b0;
    end else if (clear) begin
      write_address <= {(ADDRESS_WIDTH + 1){1'b0}};
      read_address <= {(ADDRESS_WIDTH + 1){1'b0}};
      write_ready <= 1'b1;
      read_valid <= 1'b0;
      level <= {(ADDRESS_WIDTH + 1){1'b0}};
      almost_full <= 1'b0;
    end else begin
      write_address <= write_address_next;
      read_address <= read_address_next;
      write_ready <= write_ready_next;
      // a written word becomes readable two cycles later
      read_valid <= read_address_next != write_address;
      level <= level_next;
      almost_full <= almost_full_next;
    end
  end

  // storage words
  // The words are clocked by the ungated core clock, so that the gate that synthesis infers for each word is
  // the only gate in front of it. The writer must never assert write_valid while clk is stopped.
  always @(posedge clk_core) begin
    if (write_accept) begin
      memory[write_address[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  // read register
  always @(posedge clk) begin
    read_data <= memory[read_address_next[ADDRESS_WIDTH-1:0]];
  end

endmodule
