// Register port on reg_clk with enables, status and sticky flag clears.
module rdu_regs #(
  parameter int         CHANNELS = 4,
  parameter logic [7:0] VERSION  = 8'h01
) (
  input  logic                reg_clk,
  input  logic                reg_rst,
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [3:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  output logic [CHANNELS-1:0] enable,
  output logic                clear_request,
  output logic [CHANNELS-1:0] clear_invalid,
  output logic [CHANNELS-1:0] clear_overflow,
  input  logic                clear_acknowledge,
  input  logic [CHANNELS-1:0] busy,
  input  logic [CHANNELS-1:0] invalid,
  input  logic [CHANNELS-1:0] overflow
);

  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_ENABLE = 4'h1;
  localparam logic [3:0] ADDRESS_BUSY = 4'h2;
  localparam logic [3:0] ADDRESS_INVALID = 4'h3;
  localparam logic [3:0] ADDRESS_OVERFLOW = 4'h4;

  localparam logic [15:0] IDENTIFIER = 16'h5244;

  logic                acknowledge_sync;
  logic [CHANNELS-1:0] busy_sync;
  logic [CHANNELS-1:0] invalid_sync;
  logic [CHANNELS-1:0] overflow_sync;

  logic                accept;
  logic                enable_write;
  logic                invalid_write;
  logic                overflow_write;
  logic                acknowledge;
  logic [31:0]         read_value;
  logic [7:0]          version;
  logic [31:0]         read_data;

  logic [CHANNELS-1:0] pending_invalid;
  logic [CHANNELS-1:0] pending_overflow;
  logic                clear_start;
  logic                clear_done;

  // SYNCHRONIZERS
  rdu_sync #(
    .WIDTH(1)
  ) u_sync_acknowledge (
    .clk(reg_clk),
    .d(clear_acknowledge),
    .q(acknowledge_sync)
  );

  rdu_sync #(
    .WIDTH(CHANNELS)
  ) u_sync_busy (
    .clk(reg_clk),
    .d(busy),
    .q(busy_sync)
  );

  rdu_sync #(
    .WIDTH(CHANNELS)
  ) u_sync_invalid (
    .clk(reg_clk),
    .d(invalid),
    .q(invalid_sync)
  );

  rdu_sync #(
    .WIDTH(CHANNELS)
  ) u_sync_overflow (
    .clk(reg_clk),
    .d(overflow),
    .q(overflow_sync)
  );

  // REQUEST ACCEPT
  // A request is taken only while the acknowledge is low, because the master
  // still holds it in the cycle it sees the acknowledge.
  assign accept = reg_req && !acknowledge && !reg_rst;
  assign enable_write = accept && reg_write && (reg_addr == ADDRESS_ENABLE);
  assign invalid_write = accept && reg_write && (reg_addr == ADDRESS_INVALID);
  assign overflow_write = accept && reg_write && (reg_addr == ADDRESS_OVERFLOW);

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      acknowledge <= 1'b0;
    else
      acknowledge <= accept;
  end

  assign reg_ack = acknowledge & ~reg_rst;

  // VERSION TIES
  // Each version bit has a tie cell of its own, so that a metal-only change
  // can move the bit to the spare tie of the other value placed beside it.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_version
    rdu_tie #(
      .VALUE(VERSION[bit_index])
    ) u_version (
      .value(version[bit_index])
    );
  end

  // READ
  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDRESS_ID:       read_value = {IDENTIFIER, version, 8'(CHANNELS)};
      ADDRESS_ENABLE:   read_value[CHANNELS-1:0] = enable;
      ADDRESS_BUSY:     read_value[CHANNELS-1:0] = busy_sync;
      ADDRESS_INVALID:  read_value[CHANNELS-1:0] = invalid_sync;
      ADDRESS_OVERFLOW: read_value[CHANNELS-1:0] = overflow_sync;
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (accept && !reg_write)
      read_data <= read_value;
    else
      read_data <= '0;
  end

  assign reg_rdata = reg_ack ? read_data : '0;

  // ENABLES
  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      enable <= '1;
    else if (enable_write)
      enable <= reg_wdata[CHANNELS-1:0];
  end

  // FLAG CLEAR HANDSHAKE
  // A new clear waits for the synchronized acknowledge of the previous one to
  // fall, so a clear is never taken as part of an earlier one.
  assign clear_start = !clear_request && !acknowledge_sync && ((pending_invalid != '0) || (pending_overflow != '0));
  assign clear_done = clear_request && acknowledge_sync;

  // pending masks
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      pending_invalid <= '0;
      pending_overflow <= '0;
    end else begin
      pending_invalid <= (clear_start ? '0 : pending_invalid) | (invalid_write ? reg_wdata[CHANNELS-1:0] : '0);
      pending_overflow <= (clear_start ? '0 : pending_overflow) | (overflow_write ? reg_wdata[CHANNELS-1:0] : '0);
    end
  end

  // The masks are cleared on reset together with the request. This is safe
  // because the core takes them two or three clk cycles after the request
  // rises, well inside one reg_clk period.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      clear_invalid <= '0;
      clear_overflow <= '0;
    end else if (clear_start) begin
      clear_invalid <= pending_invalid;
      clear_overflow <= pending_overflow;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      clear_request <= 1'b0;
    else if (clear_start)
      clear_request <= 1'b1;
    else if (clear_done)
      clear_request <= 1'b0;
  end

endmodule
