// Scan shift through every chain of a level's netlist

`timescale 1ns / 1ps

module scan_shift_tb;

// SCAN_LANE builds the lane partition, else the top is built.
`ifdef SCAN_LANE
  localparam int CHAINS = 2;
`else
  localparam int CHAINS = 10;
`endif
  localparam int EXTRA = 64;
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

`ifdef SCAN_LANE
  eye_lane dut (
    .lane_clk     (clk),
    .core_clk     (clk),
    .lane_rst_n   (1'b1),
    .core_rst_n   (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .adc_data     (32'd0),
    .adc_valid    (1'b0),
    .window_open  (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (6'd0),
    .reg_wdata    (32'd0),
    .phase_code   (),
    .word_valid   (),
    .word_window  (),
    .word_data    (),
    .reg_ack      (),
    .reg_error    (),
    .reg_rdata    (),
    .lane_in_reset(),
    .overflow     ()
  );
`else
  travertine_eye dut (
    .core_clk        (clk),
    .cfg_clk         (clk),
    .lane0_clk       (clk),
    .lane1_clk       (clk),
    .lane2_clk       (clk),
    .lane3_clk       (clk),
    .core_rst_n      (1'b1),
    .cfg_rst_n       (1'b1),
    .lane0_rst_n     (1'b1),
    .lane1_rst_n     (1'b1),
    .lane2_rst_n     (1'b1),
    .lane3_rst_n     (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .arm             (1'b0),
    .done            (),
    .lane0_adc_data  (32'd0),
    .lane1_adc_data  (32'd0),
    .lane2_adc_data  (32'd0),
    .lane3_adc_data  (32'd0),
    .lane0_adc_valid (1'b0),
    .lane1_adc_valid (1'b0),
    .lane2_adc_valid (1'b0),
    .lane3_adc_valid (1'b0),
    .lane0_phase_code(),
    .lane1_phase_code(),
    .lane2_phase_code(),
    .lane3_phase_code(),
    .s_axi_awaddr    (16'd0),
    .s_axi_awprot    (3'd0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (),
    .s_axi_bresp     (),
    .s_axi_bvalid    (),
    .s_axi_bready    (1'b0),
    .s_axi_araddr    (16'd0),
    .s_axi_arprot    (3'd0),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (),
    .s_axi_rdata     (),
    .s_axi_rresp     (),
    .s_axi_rvalid    (),
    .s_axi_rready    (1'b0)
  );
`endif

  int length [CHAINS];
  int cycles;

// SCAN_PROBES reads the probe flops that scripts/scan_chains.py found in the
// netlist, each with its chain and position, and checks that each one holds
// the bit shifted into its position.
`ifdef SCAN_PROBES
`include "probes.svh"
  bit probe_seen [PROBES][MAX_CYCLES];
`endif
  bit pattern [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];

  function automatic int ones(int chain);
    int count;
    count = 0;
    for (int t = 0; t < cycles; t++) begin
      count += int'(seen[chain][t]);
    end
    return count;
  endfunction

  // Delay at which a chain's output follows its input, either way up, or -1
  function automatic int observed_length(int chain);
    for (int delay = 1; delay + EXTRA <= cycles; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match;
        match = 1'b1;
        for (int t = delay; t < delay + EXTRA && match; t++) begin
          match = seen[chain][t] == (pattern[chain][t - delay] ^ 1'(invert));
        end
        if (match) begin
          return delay;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    int longest = 0;
    int failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      value = 0;
      if (!$value$plusargs(name, value) || value < 1) begin
        $fatal(1, "no +length%0d for chain %0d", chain, chain);
      end
      length[chain] = value;
      longest = value > longest ? value : longest;
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains longer than %0d cycles", MAX_CYCLES - EXTRA);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < cycles; t++) begin
        pattern[chain][t] = 1'($urandom);
      end
    end

    // Shift
    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from the capturing edge.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain] === 1'b1;
        scan_in[chain] = pattern[chain][t];
      end
`ifdef SCAN_PROBES
      for (int probe = 0; probe < PROBES; probe++) begin
        probe_seen[probe][t] = probe_qn[probe] === 1'b1;
      end
`endif
    end

    // Compare
    // Each scan flop has only QN, so a chain of odd length returns the
    // pattern inverted.
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit invert;
      int errors;
      int found;
      invert = 1'(length[chain] % 2);
      errors = 0;
      for (int t = length[chain]; t < cycles; t++) begin
        if (seen[chain][t] != (pattern[chain][t - length[chain]] ^ invert)) begin
          errors++;
        end
      end
      found = observed_length(chain);
      $display("chain %0d: length %0d, observed %0d, %0d of %0d bits wrong, %0d ones seen", chain, length[chain],
               found, errors, cycles - length[chain], ones(chain));
      if (errors != 0 || found != length[chain]) begin
        failures++;
      end
    end

`ifdef SCAN_PROBES
    // A flop at position p holds the bit shifted in p cycles before, as the
    // inverters up to its QN leave it.
    for (int probe = 0; probe < PROBES; probe++) begin
      int errors;
      int chain;
      int position;
      chain = probe_chain[probe];
      position = probe_position[probe];
      errors = 0;
      for (int t = position; t < cycles; t++) begin
        if (probe_seen[probe][t] != (pattern[chain][t - position] ^ probe_invert[probe])) begin
          errors++;
        end
      end
      $display("probe %s: chain %0d position %0d, %0d of %0d bits wrong", probe_name[probe], chain, position, errors,
               cycles - position);
      if (errors != 0 || position >= cycles) begin
        failures++;
      end
    end
`endif

    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

  initial begin
    #(PERIOD * 20000);
    $fatal(1, "watchdog");
  end

endmodule
