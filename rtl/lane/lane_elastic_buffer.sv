// Eight-entry asynchronous FIFO from lane_clk to core_clk
//
// Words are written on wr_clk into eight flop entries and read on rd_clk, one
// a cycle whenever the buffer is not empty. Each side keeps a binary pointer
// and a Gray copy of it with one wrap bit, and sees the other side's Gray
// pointer through two flops. Full and empty are decoded straight from the
// second synchronizer stage, because the depth of eight only covers one
// pointer round trip and any extra register would let the buffer overflow.
module lane_elastic_buffer #(
  parameter int WIDTH = 49
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic [3:0]       wr_fill,
  input  logic             overflow_rst,
  output logic             wr_overflow,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] entries [8];

  // Write pointers
  logic [3:0] wr_pointer;
  logic [3:0] wr_gray;
  logic [3:0] wr_pointer_next;
  logic [3:0] rd_gray_at_wr;
  logic [3:0] rd_pointer_at_wr;
  logic       wr_full;
  logic       wr_push;

  // Read pointers
  logic [3:0] rd_pointer;
  logic [3:0] rd_gray;
  logic [3:0] rd_pointer_next;
  logic [3:0] wr_gray_at_rd;
  logic [3:0] wr_pointer_at_rd;
  logic       rd_empty;

  // Gray pointers into the other domain
  sync_2ff #(
    .WIDTH(4)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .d  (rd_gray),
    .q  (rd_gray_at_wr)
  );

  sync_2ff #(
    .WIDTH(4)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .d  (wr_gray),
    .q  (wr_gray_at_rd)
  );

  // Write side
  assign rd_pointer_at_wr = {rd_gray_at_wr[3],
                             ^rd_gray_at_wr[3:2],
                             ^rd_gray_at_wr[3:1],
                             ^rd_gray_at_wr[3:0]};
  assign wr_fill          = wr_pointer - rd_pointer_at_wr;
  assign wr_full          = wr_fill[3];
  assign wr_push          = wr_valid && !wr_full;
  assign wr_pointer_next  = wr_pointer + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      entries[wr_pointer[2:0]] <= wr_data;
    end
  end

  // The Gray register drives only the read side's synchronizer, so the
  // pointer bus can be bounded by a maximum delay from flop to flop.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_pointer <= '0;
      wr_gray    <= '0;
    end else if (wr_push) begin
      wr_pointer <= wr_pointer_next;
      wr_gray    <= wr_pointer_next ^ (wr_pointer_next >> 1);
    end
  end

  // Sticky overflow
  // The flag has a reset of its own, because the pointers are also reset
  // with the other side and the flag must outlast that. The fill is not
  // valid while the pointers are held, so no word sets the flag then.
  always_ff @(posedge wr_clk) begin
    if (overflow_rst) begin
      wr_overflow <= 1'b0;
    end else if (!wr_rst && wr_valid && wr_full) begin
      wr_overflow <= 1'b1;
    end
  end

  // Read side
  assign wr_pointer_at_rd = {wr_gray_at_rd[3],
                             ^wr_gray_at_rd[3:2],
                             ^wr_gray_at_rd[3:1],
                             ^wr_gray_at_rd[3:0]};
  assign rd_empty         = rd_pointer == wr_pointer_at_rd;
  assign rd_pointer_next  = rd_pointer + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_pointer <= '0;
      rd_gray    <= '0;
      rd_valid   <= 1'b0;
    end else begin
      rd_valid <= !rd_empty;
      if (!rd_empty) begin
        rd_pointer <= rd_pointer_next;
        rd_gray    <= rd_pointer_next ^ (rd_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_empty) begin
      rd_data <= entries[rd_pointer[2:0]];
    end
  end

endmodule
