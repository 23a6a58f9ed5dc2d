// ============================================================================
// four_state_tb.sv : X and Z check of the top outputs after reset
// ============================================================================
module four_state_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          RESET_PCLKS   = 10;
  localparam int          IDLE_CYCLES   = 300;
  localparam int          TAIL_CYCLES   = 40;
  localparam int          APB_TIMEOUT   = 64;
  localparam realtime     PCLK_PHASE    = 2.718;
  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] ID            = 12'h014;
  localparam int          OUTPUTS       = 9;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         scan_en     = 1'b0;
  logic [23:0]  scan_in     = '0;
  wire  [23:0]  scan_out;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
  logic [11:0]  paddr       = '0;
  logic         psel        = 1'b0;
  logic         penable     = 1'b0;
  logic         pwrite      = 1'b0;
  logic [31:0]  pwdata      = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         vis_valid   = 1'b0;
  logic [63:0]  vis_data    = '0;
  wire          vis_credit;
  wire          tile_tvalid;
  logic         tile_tready = 1'b1;
  wire  [255:0] tile_tdata;
  wire          tile_tlast;
  wire  [8:0]   tile_tuser;

  gyantse_grd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .vis_valid   (vis_valid),
    .vis_data    (vis_data),
    .vis_credit  (vis_credit),
    .tile_tvalid (tile_tvalid),
    .tile_tready (tile_tready),
    .tile_tdata  (tile_tdata),
    .tile_tlast  (tile_tlast),
    .tile_tuser  (tile_tuser)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Periods come from the functional SDC through plusargs. The core clock's
  // halves differ by a picosecond so that an odd period stays exact.
  integer  core_period_ps = 943;
  integer  apb_period_ps  = 10000;
  realtime core_high;
  realtime core_low;
  realtime apb_half;

  initial begin
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    void'($value$plusargs("apb_period_ps=%d", apb_period_ps));
    core_high = (core_period_ps / 2) / 1000.0;
    core_low  = (core_period_ps - core_period_ps / 2) / 1000.0;
    apb_half  = apb_period_ps / 2000.0;
  end

  initial begin
    #(0.001);
    forever begin
      #(core_low)  clk = 1'b1;
      #(core_high) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      #(apb_half) pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Observation
  // ==========================================================================
  // Index of each checked output in the tallies below
  localparam int VIS_CREDIT  = 0;
  localparam int TILE_TVALID = 1;
  localparam int TILE_TLAST  = 2;
  localparam int TILE_TUSER  = 3;
  localparam int TILE_TDATA  = 4;
  localparam int SCAN_OUT    = 5;
  localparam int PREADY      = 6;
  localparam int PSLVERR     = 7;
  localparam int PRDATA      = 8;

  bit      checking = 1'b0;
  integer  samples      [OUTPUTS];
  integer  unknown      [OUTPUTS];
  integer  idle_unknown [OUTPUTS];
  realtime first_bad    [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i]      = 0;
      unknown[i]      = 0;
      idle_unknown[i] = 0;
      first_bad[i]    = 0.0;
    end
  end

  function automatic void record(input int index, input logic value_reduced);
    samples[index] = samples[index] + 1;
    if (value_reduced === 1'bx) begin
      if (unknown[index] == 0) begin
        first_bad[index] = $realtime;
      end
      unknown[index] = unknown[index] + 1;
    end
  endfunction

  // Tile payload registers have no reset, so they are judged on valid beats
  // only; between beats their unknown samples are counted for the log.
  always @(negedge clk) begin
    if (checking) begin
      record(VIS_CREDIT,  ^vis_credit);
      record(TILE_TVALID, ^tile_tvalid);
      record(SCAN_OUT,    ^scan_out);
      if (tile_tvalid === 1'b1) begin
        record(TILE_TLAST, ^tile_tlast);
        record(TILE_TUSER, ^tile_tuser);
        record(TILE_TDATA, ^tile_tdata);
      end else begin
        idle_unknown[TILE_TLAST] += ((^tile_tlast) === 1'bx);
        idle_unknown[TILE_TUSER] += ((^tile_tuser) === 1'bx);
        idle_unknown[TILE_TDATA] += ((^tile_tdata) === 1'bx);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      record(PREADY,  ^pready);
      record(PSLVERR, ^pslverr);
    end
  end

  // ==========================================================================
  // APB read
  // ==========================================================================
  logic [31:0] read_value;
  logic        read_error;
  bit          read_done;

  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(posedge pclk);
    paddr   <= address;
    pwrite  <= 1'b0;
    psel    <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    read_done = 1'b0;
    while (!read_done && waited < APB_TIMEOUT) begin
      @(posedge pclk);
      waited++;
      if (pready !== 1'b0) begin
        read_value = prdata;
        read_error = pslverr;
        read_done  = 1'b1;
      end
    end
    record(PRDATA, read_done ? ^read_value : 1'bx);
    psel    <= 1'b0;
    penable <= 1'b0;
    $display("four_state: read 0x%03h -> prdata %h pslverr %b after %0d pclk", address, read_value, read_error, waited);
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================
  function automatic bit payload(input int index);
    return index == TILE_TLAST || index == TILE_TUSER || index == TILE_TDATA;
  endfunction

  task automatic report(input string name, input int index, input int width);
    string verdict;
    if (samples[index] == 0 && payload(index)) begin
      verdict = $sformatf("no valid beat (X/Z in %0d samples between beats)", idle_unknown[index]);
    end else if (samples[index] == 0) begin
      verdict = "not sampled";
    end else if (unknown[index] != 0) begin
      verdict = $sformatf("X/Z in %0d samples, first at %0.3f ns", unknown[index], first_bad[index]);
    end else begin
      verdict = "known";
    end
    $display("  %-12s %4d %8d  %s", name, width, samples[index], verdict);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // +skip_reset keeps both resets high from time zero, so no register is
  // ever reset; the check must then fail.
  int failures;

  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n   = 1'b1;
      presetn = 1'b1;
    end

    // Reset
    // Checks start halfway through reset, once the synchronous resets have
    // had tens of cycles to reach every output register.
    #(0.002);
    repeat (RESET_PCLKS / 2) @(posedge pclk);
    checking = 1'b1;
    $display("four_state: checks from %0.3f ns", $realtime);
    repeat (RESET_PCLKS - RESET_PCLKS / 2) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    if (skip_reset) begin
      $display("four_state: reset skipped");
    end else begin
      $display("four_state: reset released at %0.3f ns", $realtime);
    end

    // Idle
    repeat (IDLE_CYCLES) @(negedge clk);

    // Reads
    apb_read(ID);
    apb_read(STATUS);
    apb_read(CTRL);
    repeat (TAIL_CYCLES) @(negedge clk);

    // Verdict
    $display("  %-12s %4s %8s  %s", "output", "bits", "samples", "result");
    report("vis_credit",  VIS_CREDIT,  1);
    report("tile_tvalid", TILE_TVALID, 1);
    report("tile_tlast",  TILE_TLAST,  1);
    report("tile_tuser",  TILE_TUSER,  9);
    report("tile_tdata",  TILE_TDATA,  256);
    report("scan_out",    SCAN_OUT,    24);
    report("pready",      PREADY,      1);
    report("pslverr",     PSLVERR,     1);
    report("prdata",      PRDATA,      32);

    // An idle run sees no valid beat, so the tile payload may go unsampled
    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0 || (samples[i] == 0 && !payload(i))) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("four_state_tb: PASS");
    end else begin
      $display("four_state_tb: FAIL (%0d of %0d outputs)", failures, OUTPUTS);
    end
    $finish;
  end

endmodule
