// ============================================================================
// grd_top_regs.v : core-side control registers and APB handshake
// ============================================================================
module grd_top_regs (
  input  wire        clk,
  input  wire        rst_q,

  // Request from the APB domain, held stable while request is high
  input  wire        request,
  input  wire [11:0] request_address,
  input  wire        request_write,
  input  wire [31:0] request_data,
  output reg         acknowledge,
  output reg  [31:0] response_data,
  output reg         response_error,

  // Status sources
  input  wire        idle,
  input  wire        lanes_cleared,
  input  wire        build_active,
  input  wire        drain_pending,
  input  wire [31:0] dropped_count,
  input  wire [31:0] overrun_count,
  input  wire [31:0] build_count,

  // Control
  output reg         enable,
  output reg         tables_held,
  output reg         drain_request,
  output reg         table_write,

  // Kernel table write
  output reg         tbl_valid,
  output reg  [7:0]  tbl_addr,
  output reg  [31:0] tbl_data
);

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================
  wire       request_sync;
  reg        armed;

  grd_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A request still high from before a core reset is ignored until it has
  // been seen low, so a stale transfer is never executed twice.
  wire       execute = request_sync && armed && !acknowledge;

  // ==========================================================================
  // Address decode
  // ==========================================================================
  localparam [11:0] ADDR_CTRL     = 12'h000;
  localparam [11:0] ADDR_STATUS   = 12'h004;
  localparam [11:0] ADDR_DROPPED  = 12'h008;
  localparam [11:0] ADDR_OVERRUN  = 12'h00C;
  localparam [11:0] ADDR_BUILDS   = 12'h010;
  localparam [11:0] ADDR_W_ORIGIN = 12'h020;
  localparam [11:0] ADDR_W_STEP   = 12'h024;

  wire       aligned     = (request_address[1:0] == 2'd0);
  wire       hit_phase   = aligned && (request_address[11:8] == 4'h1);
  wire       hit_taper   = aligned && (request_address[11:8] == 4'h2);
  wire       hit_origin  = (request_address == ADDR_W_ORIGIN);
  wire       hit_step    = (request_address == ADDR_W_STEP);
  wire       hit_table   = hit_phase || hit_taper || hit_origin || hit_step;
  wire       hit_ctrl    = (request_address == ADDR_CTRL);
  wire       hit_status  = (request_address == ADDR_STATUS);
  wire       hit_dropped = (request_address == ADDR_DROPPED);
  wire       hit_overrun = (request_address == ADDR_OVERRUN);
  wire       hit_builds  = (request_address == ADDR_BUILDS);
  wire       hit_ro      = hit_status || hit_dropped || hit_overrun || hit_builds;
  wire       mapped      = hit_table || hit_ctrl || hit_ro;

  // Once a table write has set tables_held, dispatch is held and no build can
  // start, so the rest of the load is accepted while words wait in the FIFO.
  wire       table_ok    = !enable && (idle || tables_held);
  wire       write_error = !mapped || hit_ro || (hit_table && !table_ok);
  wire       table_go    = execute && request_write && hit_table && table_ok;
  wire       ctrl_go     = execute && request_write && hit_ctrl;

  reg  [7:0]  table_index;
  reg  [31:0] read_value;

  always @(*) begin
    if (hit_origin) begin
      table_index = 8'h80;
    end else if (hit_step) begin
      table_index = 8'h81;
    end else begin
      table_index = {1'b0, hit_taper, request_address[7:2]};
    end
  end

  always @(*) begin
    read_value = 32'd0;
    if (hit_ctrl) begin
      read_value = {30'd0, drain_pending, enable};
    end
    if (hit_status) begin
      read_value = {28'd0, tables_held, build_active, lanes_cleared, idle};
    end
    if (hit_dropped) begin
      read_value = dropped_count;
    end
    if (hit_overrun) begin
      read_value = overrun_count;
    end
    if (hit_builds) begin
      read_value = build_count;
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================
  always @(posedge clk) begin
    if (!rst_q) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (execute) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (execute) begin
      response_data  <= request_write ? 32'd0 : read_value;
      response_error <= request_write ? write_error : !mapped;
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================
  always @(posedge clk) begin
    if (!rst_q) begin
      enable        <= 1'b0;
      tables_held   <= 1'b0;
      drain_request <= 1'b0;
      table_write   <= 1'b0;
      tbl_valid     <= 1'b0;
    end else begin
      drain_request <= ctrl_go && request_data[1];
      table_write   <= table_go;
      tbl_valid     <= table_go;
      if (ctrl_go) begin
        enable <= request_data[0];
      end
      if (ctrl_go && request_data[0]) begin
        tables_held <= 1'b0;
      end else if (table_go) begin
        tables_held <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (table_go) begin
      tbl_addr <= table_index;
      tbl_data <= request_data;
    end
  end

endmodule
