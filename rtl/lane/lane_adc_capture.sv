// Stage 0: ADC word and valid captured with no logic ahead of the flops
module lane_adc_capture (
  input  logic            clk,
  input  logic [31:0]     adc_data,
  input  logic            adc_valid,
  output logic [3:0][7:0] sample,
  output logic            sample_valid
);

  // The valid bit is reset one stage later, so nothing sits in front of these flops.
  always_ff @(posedge clk) begin
    sample       <= adc_data;
    sample_valid <= adc_valid;
  end

endmodule
