// Window stamp and word index. Stage 8 stamps each labeled word with
// window_open, brought into lane_clk by two flops, and counts valid words
// since the lane reset. The index of the first and last stamped valid word of
// the latest window is kept for the testbench to time the lanes against each other.
module lane_window (
  input  logic        clk,
  input  logic        rst,

  input  logic        window_open,

  input  logic        in_valid,
  input  logic [47:0] in_label,

  output logic        out_valid,
  output logic [47:0] out_label,
  output logic        out_window,

  output logic [31:0] word_index,
  output logic [31:0] window_first,
  output logic [31:0] window_last,
  output logic        window_seen
);

  logic window_synced;

  sync_2ff #(
    .WIDTH(1)
  ) u_window_sync (
    .clk(clk),
    .d  (window_open),
    .q  (window_synced)
  );

  // Stage 8: stamp
  always_ff @(posedge clk) begin
    out_label  <= in_label;
    out_window <= window_synced;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Word index, counted after the word takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= '0;
    end else if (in_valid) begin
      word_index <= word_index + 32'd1;
    end
  end

  // First and last windowed word. A window starts afresh once the
  // synchronized window_open has been seen low.
  logic window_closed;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_closed <= 1'b1;
      window_first  <= '0;
      window_last   <= '0;
    end else if (!window_synced) begin
      window_closed <= 1'b1;
    end else if (in_valid) begin
      window_closed <= 1'b0;
      window_last   <= word_index;
      if (window_closed) begin
        window_first <= word_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_seen <= 1'b0;
    end else if (window_synced) begin
      window_seen <= 1'b1;
    end
  end

endmodule
