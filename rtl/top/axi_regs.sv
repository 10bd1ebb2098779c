// AXI4-Lite slave on cfg_clk with the global registers and the paths to the
// lane register ports, the readout and the register arm.
// One transaction is served at a time, and a write that meets a read in the
// same cycle goes first. Core-side targets are reached by four-phase level
// handshakes, and a new request waits until the previous one on that port
// has returned to idle, also after our own reset. While the core side is in
// reset, CONTROL, lane and counter accesses answer SLVERR at once.
module axi_regs (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic              core_in_reset,

  input  logic [15:0]       s_axi_awaddr,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  input  logic [15:0]       s_axi_araddr,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,

  output logic              keep_counts,
  output logic [23:0]       window_length,
  output logic [2:0]        width_shift,
  output logic [31:0]       bin_center,

  output logic              arm_req,
  output logic              arm_keep,
  input  logic              arm_ack,
  input  logic              arm_error,

  input  logic              run_busy,
  input  logic              run_done,
  input  logic              run_clearing,
  input  logic              run_window,
  input  logic              run_draining,
  input  logic [3:0]        lane_in_reset,
  input  logic [3:0]        lane_overflow,
  input  logic [15:0]       saturated,

  output logic [3:0]        lane_req,
  output logic              lane_write,
  output logic [5:0]        lane_addr,
  output logic [31:0]       lane_wdata,
  input  logic [3:0]        lane_ack,
  input  logic [3:0]        lane_error,
  input  logic [3:0][31:0]  lane_rdata,

  output logic              counter_req,
  output logic              counter_write,
  output logic [11:0]       counter_addr,
  output logic [31:0]       counter_wdata,
  input  logic              counter_ack,
  input  logic              counter_error,
  input  logic [31:0]       counter_rdata
);

  localparam logic [31:0] ID_VALUE   = 32'h5445_5945;
  localparam logic [1:0]  RESP_OKAY  = 2'b00;
  localparam logic [1:0]  RESP_ERROR = 2'b10;

  localparam logic [9:0] INDEX_ID            = 10'd0;
  localparam logic [9:0] INDEX_CONTROL       = 10'd1;
  localparam logic [9:0] INDEX_STATUS        = 10'd2;
  localparam logic [9:0] INDEX_WINDOW_LENGTH = 10'd3;
  localparam logic [9:0] INDEX_BIN_SHIFT     = 10'd4;
  localparam logic [9:0] INDEX_BIN_CENTER    = 10'd5;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        is_write;
  logic [15:2] address;
  logic [31:0] data;

  // Address decode
  logic       global_space;
  logic       lane_space;
  logic       counter_space;
  logic [1:0] lane;
  logic       control_access;
  logic       core_target;

  assign global_space   = address[15:12] == 4'h0;
  assign lane_space     = address[15:10] == 6'b0001_00;
  assign counter_space  = address[15:14] == 2'b01;
  assign lane           = address[9:8];
  assign control_access = global_space & (address[11:2] == INDEX_CONTROL);
  assign core_target    = control_access | lane_space | counter_space;

  // Core-side ports
  logic target_idle;
  logic target_ack;
  logic target_error;
  logic target_done;
  logic arm_write;

  assign arm_write = control_access & is_write & data[0];

  always_comb begin
    if (lane_space) begin
      target_ack   = lane_ack[lane];
      target_error = lane_error[lane];
    end else if (counter_space) begin
      target_ack   = counter_ack;
      target_error = counter_error;
    end else begin
      target_ack   = arm_ack;
      target_error = arm_error;
    end
  end

  assign target_idle = ~target_ack & ~target_error;
  assign target_done = target_ack & ~core_in_reset;

  // Global register reads
  logic [31:0] status_value;
  logic [31:0] global_value;

  always_comb begin
    status_value        = '0;
    status_value[0]     = run_busy;
    status_value[1]     = run_done;
    status_value[2]     = run_clearing;
    status_value[3]     = run_window;
    status_value[4]     = run_draining;
    status_value[5]     = core_in_reset;
    status_value[11:8]  = lane_in_reset;
    status_value[15:12] = lane_overflow;
    status_value[31:16] = saturated;

    // The run flags mean nothing while the arm unit is held in reset. The
    // banks clear their saturation flags only at the core_clk edge after the
    // reset rises, so those are masked too.
    if (core_in_reset) begin
      status_value[4:0]   = '0;
      status_value[31:16] = '0;
    end
  end

  always_comb begin
    case (address[11:2])
      INDEX_ID:            global_value = ID_VALUE;
      INDEX_CONTROL:       global_value = {30'd0, keep_counts, 1'b0};
      INDEX_STATUS:        global_value = status_value;
      INDEX_WINDOW_LENGTH: global_value = {8'd0, window_length};
      INDEX_BIN_SHIFT:     global_value = {29'd0, width_shift};
      INDEX_BIN_CENTER:    global_value = bin_center;
      default:             global_value = '0;
    endcase
  end

  // Global register writes
  logic length_write;
  logic shift_write;
  logic center_write;
  logic keep_write;
  logic keep_value;
  logic length_refused;
  logic register_enable;
  logic register_clk;

  always_comb begin
    length_write = 1'b0;
    shift_write  = 1'b0;
    center_write = 1'b0;
    keep_write   = 1'b0;
    keep_value   = data[1];

    if (state == ACCESS && is_write && global_space) begin
      length_write = (address[11:2] == INDEX_WINDOW_LENGTH) & (data[23:0] >= 24'd2);
      shift_write  = address[11:2] == INDEX_BIN_SHIFT;
      center_write = address[11:2] == INDEX_BIN_CENTER;
      keep_write   = control_access & ~data[0] & ~core_in_reset;
    end

    if (state == WAIT && arm_write && arm_ack && !core_in_reset) begin
      keep_write = 1'b1;
    end
  end

  assign length_refused = is_write & global_space & (address[11:2] == INDEX_WINDOW_LENGTH) &
                          (data[23:0] < 24'd2);

  // The gate must also open for reset, because these flops reset synchronously.
  assign register_enable = rst | length_write | shift_write | center_write | keep_write;

  clock_gate u_register_gate (
    .clk     (clk),
    .enable  (register_enable),
    .test_en (test_mode),
    .gclk    (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      keep_counts   <= 1'b0;
      window_length <= 24'd16;
      width_shift   <= 3'd2;
      bin_center    <= 32'h6020_E0A0;
    end else begin
      if (keep_write) begin
        keep_counts <= keep_value;
      end
      if (length_write) begin
        window_length <= data[23:0];
      end
      if (shift_write) begin
        width_shift <= data[2:0];
      end
      if (center_write) begin
        bin_center <= data;
      end
    end
  end

  // Transaction sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      is_write      <= 1'b0;
      address       <= '0;
      data          <= '0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
      s_axi_rdata   <= '0;
      arm_req       <= 1'b0;
      arm_keep      <= 1'b0;
      lane_req      <= '0;
      lane_write    <= 1'b0;
      lane_addr     <= '0;
      lane_wdata    <= '0;
      counter_req   <= 1'b0;
      counter_write <= 1'b0;
      counter_addr  <= '0;
      counter_wdata <= '0;
    end else begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;

      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
            is_write      <= 1'b1;
            address       <= s_axi_awaddr[15:2];
            data          <= s_axi_wdata;
            state         <= ACCESS;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            is_write      <= 1'b0;
            address       <= s_axi_araddr[15:2];
            data          <= '0;
            state         <= ACCESS;
          end
        end

        ACCESS: begin
          if (core_target && core_in_reset) begin
            s_axi_bvalid <= is_write;
            s_axi_bresp  <= RESP_ERROR;
            s_axi_rvalid <= ~is_write;
            s_axi_rresp  <= RESP_ERROR;
            s_axi_rdata  <= '0;
            state        <= RESPOND;
          end else if (lane_space || counter_space || arm_write) begin
            if (target_idle) begin
              lane_req[lane] <= lane_space;
              lane_write     <= is_write;
              lane_addr      <= address[7:2];
              lane_wdata     <= data;
              counter_req    <= counter_space;
              counter_write  <= is_write;
              counter_addr   <= address[13:2];
              counter_wdata  <= data;
              arm_req        <= arm_write;
              arm_keep       <= data[1];
              state          <= WAIT;
            end
          end else begin
            s_axi_bvalid <= is_write;
            s_axi_bresp  <= length_refused ? RESP_ERROR : RESP_OKAY;
            s_axi_rvalid <= ~is_write;
            s_axi_rresp  <= RESP_OKAY;
            s_axi_rdata  <= global_space ? global_value : '0;
            state        <= RESPOND;
          end
        end

        // A core reset abandons the request, because nothing answers it
        // until the reset ends.
        WAIT: begin
          if (core_in_reset || target_ack || target_error) begin
            lane_req     <= '0;
            counter_req  <= 1'b0;
            arm_req      <= 1'b0;
            s_axi_bvalid <= is_write;
            s_axi_bresp  <= target_done ? RESP_OKAY : RESP_ERROR;
            s_axi_rvalid <= ~is_write;
            s_axi_rresp  <= target_done ? RESP_OKAY : RESP_ERROR;
            if (target_done && lane_space) begin
              s_axi_rdata <= lane_rdata[lane];
            end else if (target_done && counter_space) begin
              s_axi_rdata <= counter_rdata;
            end else begin
              s_axi_rdata <= '0;
            end
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state        <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
