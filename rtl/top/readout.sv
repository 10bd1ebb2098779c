// Counter reads and presets through the banks' readout and preset ports.
// A request from the register side is a four-phase level handshake. It is
// refused with error while a clear, window or drain is running, so a read or
// a preset never meets a clear write in a bank, and the bank holds the update
// of a late word that meets one. A read waits for the bank's rd_valid, a
// preset is answered once it has been handed over.
module readout (
  input  logic              clk,
  input  logic              rst,

  input  logic              req,
  input  logic              write,
  input  logic [11:0]       addr,
  input  logic [31:0]       wdata,
  output logic              ack,
  output logic              error,
  output logic [31:0]       rdata,

  input  logic              run_busy,
  output logic              active,

  output logic [15:0]       bank_rd_req,
  output logic [7:0]        bank_rd_addr,
  input  logic [15:0]       bank_rd_valid,
  input  logic [15:0][31:0] bank_rd_data,

  output logic [15:0]       bank_preset_valid,
  output logic [7:0]        bank_preset_addr,
  output logic [31:0]       bank_preset_data
);

  typedef enum logic [1:0] {
    IDLE,
    READ_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic [3:0]  bank;
  logic        abandoned;
  logic        accept;
  logic [15:0] bank_select;

  // Bank index is lane * 4 + position, from address bits 11:8
  assign bank_select = 16'(1) << addr[11:8];
  assign accept      = (state == IDLE) & req & ~run_busy;
  assign active      = accept | (state == READ_WAIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= IDLE;
      bank              <= '0;
      abandoned         <= 1'b0;
      ack               <= 1'b0;
      error             <= 1'b0;
      rdata             <= '0;
      bank_rd_req       <= '0;
      bank_rd_addr      <= '0;
      bank_preset_valid <= '0;
      bank_preset_addr  <= '0;
      bank_preset_data  <= '0;
    end else begin
      bank_rd_req       <= '0;
      bank_preset_valid <= '0;

      case (state)
        IDLE: begin
          if (req && run_busy) begin
            error <= 1'b1;
            state <= RESPOND;
          end else if (req && write) begin
            bank_preset_valid <= bank_select;
            bank_preset_addr  <= addr[7:0];
            bank_preset_data  <= wdata;
            ack               <= 1'b1;
            state             <= RESPOND;
          end else if (req) begin
            bank_rd_req  <= bank_select;
            bank_rd_addr <= addr[7:0];
            bank         <= addr[11:8];
            state        <= READ_WAIT;
          end
        end

        // A request withdrawn during the read (a reset of the register side)
        // is dropped once the bank has answered, so a later request never
        // takes this answer.
        READ_WAIT: begin
          if (!req) begin
            abandoned <= 1'b1;
          end
          if (bank_rd_valid[bank]) begin
            rdata     <= bank_rd_data[bank];
            ack       <= req & ~abandoned;
            abandoned <= 1'b0;
            state     <= (req && !abandoned) ? RESPOND : IDLE;
          end
        end

        RESPOND: begin
          if (!req) begin
            ack   <= 1'b0;
            error <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
