// Histogram bank: read-increment-write of 256 saturating counters with forwarding
//
// Each 64-bit memory word holds two 32-bit counters (counter c is half c[0]
// of word c[7:1]). Updates, presets, clears and counter reads share one
// pipeline of address register, memory read, read-data register, modify
// stage and write register, and the memory is written at the edge after
// that. The three writes issued just ahead of an access are not yet in its
// read data (the oldest lands on the same edge as the read, which then
// returns nothing usable for either half), so the write register and two
// history registers keep whole words, and the modify stage takes both
// counters from the youngest of them that holds the same word. Because every
// access passes the same stages, a preset or clear stays in order with the
// updates around it, and the history is empty three cycles after the last
// write.
module hist_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // Count one sample in counter upd_addr
  input  logic        upd_valid,
  input  logic [7:0]  upd_addr,

  // Zero both counters of clear_word
  input  logic        clear_valid,
  input  logic [6:0]  clear_word,

  // Counter read: rd_valid and rd_data follow the rd_req cycle by exactly 4 cycles
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  // Counter preset: preset_data is taken in the preset_valid cycle, and the
  // next preset may follow 3 cycles later at the earliest
  input  logic        preset_valid,
  input  logic [7:0]  preset_addr,
  input  logic [31:0] preset_data,

  // Saturation flag, cleared when a run starts
  input  logic        run_start,
  output logic        saturated
);

  typedef enum logic [1:0] {
    OP_UPDATE = 2'd0,
    OP_PRESET = 2'd1,
    OP_CLEAR  = 2'd2,
    OP_READ   = 2'd3
  } operation_t;

  // Held update
  // A late word can reach the bank in the cycle of a counter read or preset,
  // which takes the pipeline, so its update is held and issued in the next
  // free cycle, ahead of newer updates to keep their order. Accesses to one
  // bank are at least three cycles apart and a lane has at most three late
  // words, so one register is enough. A clear erases the held update.
  logic       access;
  logic       held_valid;
  logic [7:0] held_addr;
  logic       update_valid;
  logic [7:0] update_addr;

  assign access       = rd_req || preset_valid;
  assign update_valid = held_valid || upd_valid;
  assign update_addr  = held_valid ? held_addr : upd_addr;

  always_ff @(posedge clk) begin
    if (rst || clear_valid) begin
      held_valid <= 1'b0;
    end else if (!access || !held_valid) begin
      held_valid <= access ? upd_valid : held_valid && upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!access || !held_valid) begin
      held_addr <= upd_addr;
    end
  end

  // Request arbitration
  operation_t  request_op;
  logic [7:0]  request_addr;
  logic        request_valid;

  assign request_valid = update_valid || clear_valid || access;

  always_comb begin
    if (clear_valid) begin
      request_op   = OP_CLEAR;
      request_addr = {clear_word, 1'b0};
    end else if (preset_valid) begin
      request_op   = OP_PRESET;
      request_addr = preset_addr;
    end else if (rd_req) begin
      request_op   = OP_READ;
      request_addr = rd_addr;
    end else begin
      request_op   = OP_UPDATE;
      request_addr = update_addr;
    end
  end

  // Address register
  logic        s1_valid;
  logic        s1_read_enable;
  operation_t  s1_op;
  logic [7:0]  s1_addr;
  logic [31:0] preset_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid       <= 1'b0;
      s1_read_enable <= 1'b0;
    end else begin
      s1_valid       <= request_valid;
      s1_read_enable <= request_valid && !clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_op   <= request_op;
    s1_addr <= request_addr;
  end

  always_ff @(posedge clk) begin
    if (preset_valid) begin
      preset_value <= preset_data;
    end
  end

  // Memory
  logic [63:0] memory_rdata;
  logic        s4_write;
  logic [6:0]  s4_word_addr;
  logic [63:0] s4_word;
  logic        s4_mask_high;
  logic        s4_mask_low;

  sram_1r1w_128x64 u_memory (
    .clk    (clk),
    .test_en(test_mode),
    .ren    (s1_read_enable),
    .raddr  (s1_addr[7:1]),
    .rdata  (memory_rdata),
    .wen    (s4_write),
    .waddr  (s4_word_addr),
    .wdata  (s4_word),
    .wmask  ({{32{s4_mask_high}}, {32{s4_mask_low}}})
  );

  // Memory read
  logic        s2_valid;
  operation_t  s2_op;
  logic [7:0]  s2_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_op   <= s1_op;
    s2_addr <= s1_addr;
  end

  // Read-data register, with the forwarding choice made a stage early.
  // Source 0 to 2 are the write register and the two history registers,
  // youngest first, and source 3 is the memory. A pick bit names one source
  // and the half that holds the counter.
  logic        s3_valid;
  operation_t  s3_op;
  logic [7:0]  s3_addr;
  logic [63:0] s3_rdata;
  logic [3:0]  s3_pick_low;
  logic [3:0]  s3_pick_high;
  logic        s3_writes;
  logic        s5_write;
  logic [6:0]  s5_word_addr;
  logic [63:0] s5_word;
  logic [63:0] s6_word;
  logic        match_young;
  logic        match_middle;
  logic        match_old;
  logic [3:0]  source_select;

  assign s3_writes    = s3_valid && s3_op != OP_READ;
  assign match_young  = s3_writes && s3_addr[7:1] == s2_addr[7:1];
  assign match_middle = s4_write && s4_word_addr == s2_addr[7:1];
  assign match_old    = s5_write && s5_word_addr == s2_addr[7:1];

  assign source_select[0] = match_young;
  assign source_select[1] = !match_young && match_middle;
  assign source_select[2] = !match_young && !match_middle && match_old;
  assign source_select[3] = !match_young && !match_middle && !match_old;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_op        <= s2_op;
    s3_addr      <= s2_addr;
    s3_rdata     <= memory_rdata;
    s3_pick_low  <= source_select & {4{!s2_addr[0]}};
    s3_pick_high <= source_select & {4{s2_addr[0]}};
  end

  // Modify: forwarded counter and its neighbour, saturating increment
  logic [31:0] current_count;
  logic [31:0] other_count;
  logic [31:0] next_count;

  assign current_count = ({32{s3_pick_low[0]}}  & s4_word[31:0])
                       | ({32{s3_pick_high[0]}} & s4_word[63:32])
                       | ({32{s3_pick_low[1]}}  & s5_word[31:0])
                       | ({32{s3_pick_high[1]}} & s5_word[63:32])
                       | ({32{s3_pick_low[2]}}  & s6_word[31:0])
                       | ({32{s3_pick_high[2]}} & s6_word[63:32])
                       | ({32{s3_pick_low[3]}}  & s3_rdata[31:0])
                       | ({32{s3_pick_high[3]}} & s3_rdata[63:32]);

  assign other_count = ({32{s3_pick_low[0]}}  & s4_word[63:32])
                     | ({32{s3_pick_high[0]}} & s4_word[31:0])
                     | ({32{s3_pick_low[1]}}  & s5_word[63:32])
                     | ({32{s3_pick_high[1]}} & s5_word[31:0])
                     | ({32{s3_pick_low[2]}}  & s6_word[63:32])
                     | ({32{s3_pick_high[2]}} & s6_word[31:0])
                     | ({32{s3_pick_low[3]}}  & s3_rdata[63:32])
                     | ({32{s3_pick_high[3]}} & s3_rdata[31:0]);

  always_comb begin
    if (s3_op == OP_PRESET) begin
      next_count = preset_value;
    end else if (s3_op == OP_READ || &current_count) begin
      next_count = current_count;
    end else begin
      next_count = current_count + 32'd1;
    end
  end

  // Write register
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_write <= 1'b0;
    end else begin
      s4_write <= s3_writes;
    end
  end

  always_ff @(posedge clk) begin
    s4_word_addr <= s3_addr[7:1];
    if (s3_op == OP_CLEAR) begin
      s4_word      <= '0;
      s4_mask_high <= 1'b1;
      s4_mask_low  <= 1'b1;
    end else begin
      s4_word      <= s3_addr[0] ? {next_count, other_count} : {other_count, next_count};
      s4_mask_high <= s3_addr[0];
      s4_mask_low  <= !s3_addr[0];
    end
  end

  // Write history: the words written at the last two edges
  always_ff @(posedge clk) begin
    if (rst) begin
      s5_write <= 1'b0;
    end else begin
      s5_write <= s4_write;
    end
  end

  always_ff @(posedge clk) begin
    s5_word_addr <= s4_word_addr;
    s5_word      <= s4_word;
    s6_word      <= s5_word;
  end

  // Saturation flag
  // The refusal is registered first to keep the flag's logic off the increment
  // loop. A run start also drops a refusal made in its own cycle, because that
  // count belongs to the run that has ended.
  logic count_refused;

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      count_refused <= 1'b0;
      saturated     <= 1'b0;
    end else begin
      count_refused <= s3_valid && s3_op == OP_UPDATE && &current_count;
      saturated     <= saturated || count_refused;
    end
  end

  // Counter read result, from the write register that a read passes unwritten
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= s3_valid && s3_op == OP_READ;
    end
  end

  assign rd_data = s4_mask_high ? s4_word[63:32] : s4_word[31:0];

endmodule
