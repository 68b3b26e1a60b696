// Configuration registers, status and event counters.
module vls_config
  import vls_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // ACCESS
  input  logic            write,
  input  logic [7:0]      address,
  input  logic [31:0]     write_data,
  input  logic            write_data_high,  // bits 63:32 of the data are not all zero
  output logic [31:0]     read_data,
  output logic            read_ok,

  // EVENTS
  input  logic            set_illegal,
  input  logic            timeout,
  input  logic [3:0]      timeout_missing,
  input  logic            instruction,
  input  logic            barrier,
  input  logic            stall,
  input  logic [3:0]      credit_return,
  input  logic [3:0]      credit_barrier,
  input  logic [3:0][4:0] outstanding,

  // SETTINGS
  output logic [3:0][4:0] credit_limit,
  output logic [31:0]     barrier_timeout
);

  localparam logic [4:0] DEPTH = 5'(LANE_QUEUE_DEPTH);
  localparam logic [7:0] REVISION = 8'd1;  // metal revision, 0 up to release 2.1

  // WRITE DECODE
  logic write_limit;
  logic write_timeout;
  logic write_status;
  logic write_bad;
  logic [4:0] clamped;

  assign write_limit = write && (address[7:2] == 6'd0);
  assign write_timeout = write && (address == CFG_BARRIER_TIMEOUT);
  assign write_status = write && (address == CFG_STATUS);
  assign write_bad = write && !((address <= CFG_STATUS) || ((address >= CFG_CYCLES) && (address <= CFG_STALLS)));

  always_comb begin
    clamped = write_data[4:0];
    if (write_data_high || (write_data > 32'(LANE_QUEUE_DEPTH))) begin
      clamped = DEPTH;
    end
    if (!write_data_high && (write_data == 32'd0)) begin
      clamped = 5'd1;
    end
  end

  // CREDIT LIMITS
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        credit_limit[l] <= DEPTH;
      end else if (write_limit && (address[1:0] == 2'(l))) begin
        credit_limit[l] <= clamped;
      end
    end
  end

  // BARRIER TIME-OUT
  always_ff @(posedge clk) begin
    if (rst) begin
      barrier_timeout <= 32'd1024;
    end else if (write_timeout) begin
      barrier_timeout <= write_data;
    end
  end

  // STATUS
  logic       illegal_bit;
  logic       timeout_bit;
  logic       stalled_bit;
  logic [3:0] missing;

  always_ff @(posedge clk) begin
    if (rst) begin
      illegal_bit <= 1'b0;
      timeout_bit <= 1'b0;
      stalled_bit <= 1'b0;
      missing <= 4'd0;
    end else begin
      illegal_bit <= (illegal_bit && !(write_status && write_data[0])) || set_illegal || write_bad;
      timeout_bit <= (timeout_bit && !(write_status && write_data[1])) || timeout;
      stalled_bit <= (stalled_bit && !(write_status && write_data[2])) || stall;
      missing <= (missing & ~(write_status ? write_data[7:4] : 4'd0)) | (timeout ? timeout_missing : 4'd0);
    end
  end

  // COUNTERS
  logic [5:0][31:0] counter;
  logic [5:0][3:0]  increment;
  logic [3:0]       retired;

  always_comb begin
    retired = 4'd0;
    for (int l = 0; l < LANES; l++) begin
      retired = retired + {3'd0, credit_return[l]} + {3'd0, credit_barrier[l]};
    end
  end

  assign increment[0] = 4'd1;
  assign increment[1] = retired;
  assign increment[2] = {3'd0, instruction};
  assign increment[3] = {3'd0, timeout};
  assign increment[4] = {3'd0, barrier};
  assign increment[5] = {3'd0, stall};

  for (genvar c = 0; c < 6; c++) begin : g_counter
    vls_event_counter #(
      .GATED(c != 0)
    ) u_counter (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(write && (address == CFG_CYCLES + 8'(c))),
      .load_value(write_data),
      .increment(increment[c]),
      .value(counter[c])
    );
  end

  // READ
  always_comb begin
    read_ok = 1'b1;
    read_data = 32'd0;
    case (address)
      CFG_CREDIT_LIMIT0, CFG_CREDIT_LIMIT0 + 8'd1, CFG_CREDIT_LIMIT0 + 8'd2, CFG_CREDIT_LIMIT0 + 8'd3: begin
        read_data = {27'd0, credit_limit[address[1:0]]};
      end
      CFG_BARRIER_TIMEOUT: read_data = barrier_timeout;
      CFG_STATUS: read_data = {24'd0, missing, 1'd0, stalled_bit, timeout_bit, illegal_bit};
      CFG_CREDITS: begin
        for (int l = 0; l < LANES; l++) begin
          read_data[8*l +: 8] = {3'd0, credit_limit[l] - outstanding[l]};
        end
      end
      CFG_ID: read_data = {8'd0, REVISION, 8'(LANES), 8'(LANE_QUEUE_DEPTH)};
      CFG_CYCLES: read_data = counter[0];
      CFG_UOPS: read_data = counter[1];
      CFG_INSTRUCTIONS: read_data = counter[2];
      CFG_TIMEOUTS: read_data = counter[3];
      CFG_BARRIERS: read_data = counter[4];
      CFG_STALLS: read_data = counter[5];
      default: read_ok = 1'b0;
    endcase
  end

endmodule
