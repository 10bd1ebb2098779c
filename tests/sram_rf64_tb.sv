// RF64 memory wrapper against the 128x64 macro model, cycle by cycle

`timescale 1ns / 1ps

module sram_rf64_tb;

  localparam real HALF_PERIOD = 0.444;
  localparam real SETTLE = 0.3;
  localparam int RANDOM_CYCLES = 4000;
  localparam int TEST_MODE_CYCLES = 600;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic test_en = 1'b0;
  logic ren = 1'b0;
  logic [6:0] raddr = '0;
  logic wen = 1'b0;
  logic [6:0] waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  logic [63:0] rdata;
  logic [63:0] expected;

  int seed = 1;
  int reads = 0;
  int holds = 0;
  int unknown_reads = 0;
  int mismatches = 0;
  int gate_errors = 0;

  always #(HALF_PERIOD) clk = ~clk;

  sram_1r1w_128x64 dut (
    .clk    (clk),
    .test_en(test_en),
    .ren    (ren),
    .raddr  (raddr),
    .rdata  (rdata),
    .wen    (wen),
    .waddr  (waddr),
    .wdata  (wdata),
    .wmask  (wmask)
  );

  // Reference on the free clock
  fakeregfile_128x64 reference (
    .rclk     (clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(expected),
    .wclk     (clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

  // Macro clock and enable pins
  // A gate that opens for the wrong half, or not in test mode, leaves rdata
  // right, so the pulses of the four gated clocks are counted in each cycle.
  // Each must pulse once when its port acts on its half, or while test_en is
  // high, and never otherwise, with the macro's enable high only for its half.
  int pulses [4];

  always @(posedge dut.u_macro_low.rclk) pulses[0]++;
  always @(posedge dut.u_macro_high.rclk) pulses[1]++;
  always @(posedge dut.u_macro_low.wclk) pulses[2]++;
  always @(posedge dut.u_macro_high.wclk) pulses[3]++;

  task automatic check_macro_pins();
    logic [3:0] acts;
    logic [3:0] enables;

    acts = {wen && waddr[6], wen && !waddr[6], ren && raddr[6], ren && !raddr[6]};
    enables = {dut.u_macro_high.wen_in, dut.u_macro_low.wen_in, dut.u_macro_high.ren_in, dut.u_macro_low.ren_in};
    for (int port = 0; port < 4; port++) begin
      if (pulses[port] != int'(acts[port] || test_en) || (pulses[port] != 0 && enables[port] !== acts[port])) begin
        gate_errors++;
        if (gate_errors <= REPORT_LIMIT) begin
          $error("macro port %0d at %0t: %0d clock pulses with enable %b, port acts %b, test_en %b",
                 port, $realtime, pulses[port], enables[port], acts[port], test_en);
        end
      end
    end
  endtask

  // Comparison
  task automatic compare(input string phase);
    if (rdata !== expected) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT) begin
        $error("%s at %0t: rdata %h, expected %h (raddr %0d, ren %b, test_en %b)",
               phase, $realtime, rdata, expected, raddr, ren, test_en);
      end
    end
  endtask

  // One clock cycle
  // Inputs change at the falling edge. rdata is compared just before the
  // rising edge, where the bank samples it with the next cycle's inputs
  // applied, and again at the next falling edge, after the read.
  task automatic cycle(input logic read, input logic [6:0] read_address,
                       input logic write, input logic [6:0] write_address,
                       input logic [63:0] data, input logic [63:0] mask);
    ren = read;
    raddr = read_address;
    wen = write;
    waddr = write_address;
    wdata = data;
    wmask = mask;
    #(SETTLE);
    compare("before the edge");
    pulses = '{default: 0};

    @(negedge clk);
    compare(read ? "after a read" : "while ren is low");
    check_macro_pins();
    if (read) begin
      reads++;
    end else begin
      holds++;
    end
    if (read && write && read_address == write_address) begin
      unknown_reads++;
    end
  endtask

  task automatic read_word(input logic [6:0] address);
    cycle(1'b1, address, 1'b0, 7'($urandom), {$urandom, $urandom}, {$urandom, $urandom});
  endtask

  task automatic write_word(input logic [6:0] address, input logic [63:0] data, input logic [63:0] mask);
    cycle(1'b0, 7'($urandom), 1'b1, address, data, mask);
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      cycle(1'b0, 7'($urandom), 1'b0, 7'($urandom), {$urandom, $urandom}, {$urandom, $urandom});
    end
  endtask

  // A read and a write of the same word must read X on both sides
  task automatic collide(input logic [6:0] address);
    cycle(1'b1, address, 1'b1, address, {$urandom, $urandom}, {$urandom, $urandom});
    if (expected !== 'x || rdata !== 'x) begin
      mismatches++;
      $error("same word %0d read and written: rdata %h, expected %h, both must be X",
             address, rdata, expected);
    end
  endtask

  // Random traffic
  function automatic logic [6:0] random_address(input logic [6:0] other);
    case ($urandom_range(31))
      0, 1: return 7'd63;
      2, 3: return 7'd64;
      4, 5, 6, 7: return other ^ 7'h40;
      8: return other;
      default: return 7'($urandom);
    endcase
  endfunction

  function automatic logic [63:0] random_mask();
    case ($urandom_range(7))
      0: return '0;
      1, 2: return '1;
      3: return {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
      default: return {$urandom, $urandom};
    endcase
  endfunction

  task automatic random_traffic(input int count);
    logic read;
    logic write;
    logic [6:0] read_address;
    logic [6:0] write_address;

    repeat (count) begin
      read = $urandom_range(99) < 60;
      write = $urandom_range(99) < 60;
      read_address = 7'($urandom);
      write_address = random_address(read_address);
      if ($urandom_range(1) == 1) begin
        read_address = random_address(write_address);
      end
      cycle(read, read_address, write, write_address, {$urandom, $urandom}, random_mask());
      if ($urandom_range(63) == 0) begin
        idle($urandom_range(1, 6));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    @(negedge clk);

    // Fill both halves
    for (int address = 0; address < 128; address++) begin
      write_word(7'(address), {$urandom, $urandom}, '1);
    end

    // Last word of the low half, first of the high half
    write_word(7'd63, 64'h3f3f_3f3f_3f3f_3f3f, '1);
    write_word(7'd64, 64'h4040_4040_4040_4040, '1);
    read_word(7'd63);
    read_word(7'd64);
    read_word(7'd63);
    idle(3);
    read_word(7'd64);
    idle(3);
    write_word(7'd63, 64'hffff_0000_ffff_0000, 64'h00ff_00ff_00ff_00ff);
    write_word(7'd64, 64'h0000_ffff_0000_ffff, 64'hff00_ff00_ff00_ff00);
    read_word(7'd64);
    read_word(7'd63);
    idle(2);

    // A read and a write to different halves in one cycle
    cycle(1'b1, 7'd63, 1'b1, 7'd64, 64'h1234_5678_9abc_def0, '1);
    cycle(1'b1, 7'd64, 1'b1, 7'd63, 64'h0fed_cba9_8765_4321, '1);
    cycle(1'b1, 7'd5, 1'b1, 7'd69, 64'h5555_5555_5555_5555, {$urandom, $urandom});
    cycle(1'b1, 7'd69, 1'b1, 7'd5, 64'haaaa_aaaa_aaaa_aaaa, {$urandom, $urandom});
    read_word(7'd63);
    read_word(7'd64);
    read_word(7'd5);
    read_word(7'd69);
    idle(2);

    // A read and a write of the same word in one cycle
    collide(7'd0);
    read_word(7'd0);
    collide(7'd63);
    read_word(7'd63);
    collide(7'd64);
    read_word(7'd64);
    collide(7'd127);
    idle(2);
    read_word(7'd127);

    random_traffic(RANDOM_CYCLES);

    // Clock gates held open
    test_en = 1'b1;
    random_traffic(TEST_MODE_CYCLES);
    test_en = 1'b0;
    random_traffic(RANDOM_CYCLES / 4);

    if (mismatches == 0 && gate_errors == 0) begin
      $display("PASS sram_rf64 seed %0d: %0d reads compared, %0d cycles with ren low, %0d same-word reads X on both",
               seed, reads, holds, unknown_reads);
    end else begin
      $display("FAIL sram_rf64 seed %0d: %0d rdata mismatches and %0d clock gate errors in %0d reads compared and %0d cycles with ren low",
               seed, mismatches, gate_errors, reads, holds);
    end
    $finish;
  end

endmodule
