// Multi-channel FP64 row-reduction slice with a shared result port and a register port.
module rdu_top #(
  parameter int         CHANNELS    = 3,
  parameter int         CHANNEL_W   = (CHANNELS > 1) ? $clog2(CHANNELS) : 1,
  parameter int         SCAN_CHAINS = 17,
  parameter logic [7:0] VERSION     = 8'h01
) (
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  // PRODUCTS
  input  logic [CHANNELS-1:0]    prod_valid,
  output logic [CHANNELS-1:0]    prod_ready,
  input  logic [CHANNELS*64-1:0] prod_value,
  input  logic [CHANNELS*16-1:0] prod_row,
  input  logic [CHANNELS-1:0]    prod_last,

  // RESULTS
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [63:0]            res_value,
  output logic [15:0]            res_row,
  output logic [CHANNEL_W-1:0]   res_channel,

  // REGISTER PORT
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [3:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  // TEST
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                   core_rst;
  logic                   reg_rst;
  logic [CHANNELS-1:0]    reg_enable;
  logic [CHANNELS-1:0]    enable;
  logic                   clear_request;
  logic                   clear_request_sync;
  logic                   clear_acknowledge;
  logic                   clear_pulse;
  logic [CHANNELS-1:0]    clear_invalid;
  logic [CHANNELS-1:0]    clear_overflow;
  logic [CHANNELS-1:0]    busy;
  logic [CHANNELS-1:0]    invalid;
  logic [CHANNELS-1:0]    overflow;
  logic [CHANNELS-1:0]    skid_valid;
  logic [CHANNELS*80-1:0] skid_head;
  logic [CHANNELS-1:0]    skid_pop;

  // RESETS
  rdu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  rdu_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst       (reg_rst)
  );

  // REGISTER PORT
  rdu_regs #(
    .CHANNELS (CHANNELS),
    .VERSION  (VERSION)
  ) u_regs (
    .reg_clk           (reg_clk),
    .reg_rst           (reg_rst),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .enable            (reg_enable),
    .clear_request     (clear_request),
    .clear_invalid     (clear_invalid),
    .clear_overflow    (clear_overflow),
    .clear_acknowledge (clear_acknowledge),
    .busy              (busy),
    .invalid           (invalid),
    .overflow          (overflow)
  );

  // CROSSINGS INTO CLK
  rdu_sync #(
    .WIDTH (CHANNELS)
  ) u_enable_sync (
    .clk (clk),
    .d   (reg_enable),
    .q   (enable)
  );

  rdu_sync #(
    .WIDTH (1)
  ) u_clear_sync (
    .clk (clk),
    .d   (clear_request),
    .q   (clear_request_sync)
  );

  // The masks are held by the register port while the request is high, so they are sampled only in the
  // first cycle that the synchronized request is seen.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      clear_acknowledge <= 1'b0;
    end else begin
      clear_acknowledge <= clear_request_sync;
    end
  end

  assign clear_pulse = clear_request_sync & ~clear_acknowledge;

  // CHANNELS
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    rdu_channel u_channel (
      .clk            (clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .enable         (enable[c]),
      .prod_valid     (prod_valid[c]),
      .prod_ready     (prod_ready[c]),
      .prod_value     (prod_value[64*c +: 64]),
      .prod_row       (prod_row[16*c +: 16]),
      .prod_last      (prod_last[c]),
      .skid_valid     (skid_valid[c]),
      .skid_head      (skid_head[80*c +: 80]),
      .skid_pop       (skid_pop[c]),
      .clear_invalid  (clear_pulse & clear_invalid[c]),
      .clear_overflow (clear_pulse & clear_overflow[c]),
      .busy           (busy[c]),
      .invalid        (invalid[c]),
      .overflow       (overflow[c])
    );
  end

  // RESULT MERGE
  rdu_merge #(
    .CHANNELS  (CHANNELS),
    .CHANNEL_W (CHANNEL_W)
  ) u_merge (
    .clk         (clk),
    .rst         (core_rst),
    .skid_valid  (skid_valid),
    .skid_head   (skid_head),
    .skid_pop    (skid_pop),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_value   (res_value),
    .res_row     (res_row),
    .res_channel (res_channel)
  );

  // Scan chains are stitched in the layout; the ports stand here so that RTL, netlist and LEF agree.
  assign scan_out = '0;

endmodule
