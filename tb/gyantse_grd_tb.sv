// ============================================================================
// gyantse_grd_tb.sv : self-checking top-level testbench of the gridder
// ============================================================================
module gyantse_grd_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          PROGRAM_DEPTH = 65536;
  localparam int          TILE_DEPTH    = 262144;
  localparam int          MAX_RESETS    = 64;
  localparam int          CREDIT_LIMIT  = 64;
  localparam int          RESET_SETTLE  = 8;
  localparam int          EARLY_PCLK    = 6;
  localparam int          APB_TIMEOUT   = 64;
  localparam int          CLEAR_POLLS   = 100;
  localparam int          CREDIT_WAIT   = 400;
  localparam longint      IDLE_WATCHDOG = 40000;
  localparam realtime     PCLK_HALF     = 5.0;
  localparam realtime     PCLK_PHASE    = 2.718;
  localparam realtime     CORE_RESET_NS = 80.0;
  localparam realtime     APB_RESET_NS  = 40.0;
  localparam logic [31:0] ID_VALUE      = 32'h4752_4401;

  // Register map
  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] DROPPED       = 12'h008;
  localparam logic [11:0] OVERRUN       = 12'h00C;
  localparam logic [11:0] BUILDS        = 12'h010;
  localparam logic [11:0] ID            = 12'h014;
  localparam logic [11:0] W_ORIGIN      = 12'h020;
  localparam logic [11:0] W_STEP        = 12'h024;
  localparam logic [11:0] PHASE         = 12'h100;
  localparam logic [11:0] TAPER         = 12'h200;

  // Program opcodes
  localparam logic [7:0]  OP_END        = 8'h00;
  localparam logic [7:0]  OP_VIS        = 8'h01;
  localparam logic [7:0]  OP_WRITE      = 8'h02;
  localparam logic [7:0]  OP_WRITE_ERR  = 8'h03;
  localparam logic [7:0]  OP_READ       = 8'h04;
  localparam logic [7:0]  OP_WAIT_IDLE  = 8'h05;
  localparam logic [7:0]  OP_DRAIN      = 8'h06;
  localparam logic [7:0]  OP_GAP        = 8'h07;
  localparam logic [7:0]  OP_RESET      = 8'h08;
  localparam logic [7:0]  OP_MARK       = 8'h09;
  localparam logic [7:0]  OP_STALL      = 8'h0A;

  // A word sent without credit: lane 0, tile 0, in range, last. It must be
  // dropped; if it were taken it would show as an unexpected tile.
  localparam logic [63:0] STRAY_WORD    = {1'b1, 9'd0, 8'd0, 2'd1, 5'd4, 2'd2, 5'd4, 16'h1234, 16'h4000};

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
  logic         tile_tready = 1'b0;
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
  // Run state
  // ==========================================================================
  string       test_name        = "";
  int          seed             = 1;
  real         period_ns        = 0.943;
  realtime     clk_high         = 0.471;
  realtime     clk_low          = 0.472;
  bit          failed           = 1'b0;
  longint      cycle            = 0;
  longint      pclk_cycle       = 0;
  longint      last_progress    = 0;
  longint      cycle_limit      = 2000000;

  // Case data
  logic [79:0]  program_memory [0:PROGRAM_DEPTH-1];
  logic [255:0] tile_lines     [0:TILE_DEPTH-1];
  int           program_length  = 0;
  int           tile_count      = 0;
  int           record_epoch   [];
  int           record_lane    [];
  int           epoch_total     = 1;
  int           segment_epoch  [0:MAX_RESETS];
  int           epoch_closures [0:MAX_RESETS][4];
  int           epoch_records  [0:MAX_RESETS][4];
  bit           epoch_checked  [0:MAX_RESETS];

  // Core reset tracking
  int          reset_low_edges  = 0;
  bit          reset_acted      = 1'b0;
  bit          presetn_seen     = 1'b0;
  longint      core_release_pclk = 0;

  // Credits and sending
  int          credits_held     = 0;
  bit          credit_allowed   = 1'b0;
  longint      credit_stop      = -1;
  bit          send_pending     = 1'b0;
  bit          send_forced      = 1'b0;
  logic [63:0] send_word        = '0;
  longint      vis_sent         = 0;

  // Register shadow
  bit          enable           = 1'b0;
  bit          tables_held      = 1'b0;
  int          words_waiting    = 0;
  int unsigned dropped_count    = 0;
  int unsigned overrun_count    = 0;
  int unsigned inrange_count    = 0;
  int unsigned builds_floor     = 0;
  bit          builds_exact     = 1'b1;
  bit [255:0]  bins_seen        = '0;

  // Lane model for tile closures
  bit          open_valid [4];
  logic [8:0]  open_tile  [4];
  int          closures   [4];

  // Tile stream
  int          current_epoch    = 0;
  int          lane_queue [4][$];
  int          beat_index [4];
  int          received   [4];
  logic [8:0]  beat_tile  [4];
  int          output_lane      = -1;
  bit          stalled          = 1'b0;
  logic [255:0] stalled_data    = '0;
  logic        stalled_last     = 1'b0;
  logic [8:0]  stalled_user     = '0;
  bit          flush_waiting [4];
  int          flush_previous   = -1;
  int          ready_low_pct    = 3;
  bit          heavy_backpressure = 1'b0;
  int          stall_burst      = 0;
  bit          ready_stalled    = 1'b0;

  // Program flow
  bit          in_window        = 1'b0;
  longint      window_cycle     = 0;
  longint      window_sent      = 0;
  bit          window_done      = 1'b0;
  bit          busy_check_armed = 1'b0;
  bit          build_probe_armed = 1'b0;
  longint      window_starved   = 0;
  bit          apb_hold         = 1'b0;
  bit          apb_write_active = 1'b0;
  bit          apb_reset_active = 1'b0;
  longint      apb_setup_pclk   = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high  = real'(period_ps / 2) / 1000.0;
    clk_low   = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // The APB clock starts at an odd phase so that its edges drift against clk.
  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  always @(negedge pclk) begin
    pclk_cycle++;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL test=%s t=%0.3f ns cycle=%0d: %s", test_name, $realtime, cycle, message);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("bench %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Visibility fields
  // ==========================================================================
  function automatic bit in_range(input logic [63:0] word);
    return word[36:32] <= 5'd24 && word[43:39] <= 5'd24;
  endfunction

  function automatic logic [8:0] word_tile(input logic [63:0] word);
    return word[62:54];
  endfunction

  // Closures of one lane for one in-range word: drain first on a tile change,
  // then drain after a word with last.
  function automatic int lane_step(input bit valid, input logic [8:0] tile, input logic [63:0] word,
                                   output bit valid_next, output logic [8:0] tile_next);
    int count;
    count = (valid && tile != word_tile(word)) ? 1 : 0;
    if (word[63]) begin
      valid_next = 1'b0;
      tile_next  = word_tile(word);
      count++;
    end else begin
      valid_next = 1'b1;
      tile_next  = word_tile(word);
    end
    return count;
  endfunction

  function automatic bit is_table(input logic [11:0] address);
    if (address == W_ORIGIN || address == W_STEP) begin
      return 1'b1;
    end
    return address >= PHASE && address <= 12'h2FC && address[1:0] == 2'b00;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================
  task automatic load_case();
    string program_file;
    string tile_file;
    int    handle;
    int    segment;
    int    epoch;
    bit    valid [4];
    logic [8:0] tile [4];
    bit    valid_next;
    logic [8:0] tile_next;
    logic [79:0] record;
    logic [63:0] word;

    program_file = {"tests/cases/", test_name, "/program.hex"};
    tile_file    = {"tests/cases/", test_name, "/tiles.hex"};
    handle = $fopen(program_file, "r");
    if (handle == 0) begin
      fail({"missing ", program_file});
      return;
    end
    $fclose(handle);
    handle = $fopen(tile_file, "r");
    if (handle == 0) begin
      fail({"missing ", tile_file});
      return;
    end
    $fclose(handle);

    // Sentinels mark unread lines
    for (int i = 0; i < PROGRAM_DEPTH; i++) begin
      program_memory[i] = '1;
    end
    for (int i = 0; i < TILE_DEPTH; i++) begin
      tile_lines[i] = '1;
    end
    $readmemh(program_file, program_memory);
    $readmemh(tile_file, tile_lines);

    // Program walk
    segment = 0;
    epoch   = 0;
    segment_epoch[0] = 0;
    for (int e = 0; e <= MAX_RESETS; e++) begin
      for (int lane = 0; lane < 4; lane++) begin
        epoch_closures[e][lane] = 0;
        epoch_records[e][lane]  = 0;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      valid[lane] = 1'b0;
      tile[lane]  = '0;
    end
    program_length = -1;
    for (int pc = 0; pc < PROGRAM_DEPTH; pc++) begin
      record = program_memory[pc];
      word   = record[63:0];
      case (record[79:72])
        OP_END: begin
          program_length = pc;
          break;
        end
        OP_VIS: begin
          if (in_range(word)) begin
            int lane;
            lane = word[55:54];
            epoch_closures[epoch][lane] += lane_step(valid[lane], tile[lane], word, valid_next, tile_next);
            valid[lane] = valid_next;
            tile[lane]  = tile_next;
          end
        end
        OP_WRITE: begin
          if (word[43:32] == CTRL && word[1]) begin
            for (int lane = 0; lane < 4; lane++) begin
              if (valid[lane]) begin
                epoch_closures[epoch][lane]++;
              end
              valid[lane] = 1'b0;
            end
          end
        end
        OP_DRAIN: begin
          for (int lane = 0; lane < 4; lane++) begin
            if (valid[lane]) begin
              epoch_closures[epoch][lane]++;
            end
            valid[lane] = 1'b0;
          end
        end
        OP_RESET: begin
          if (segment == MAX_RESETS) begin
            fail("program holds too many RESET records");
            return;
          end
          if (record[65:64] == 2'd0) begin
            fail($sformatf("RESET record %0d without a reset to apply", pc));
            return;
          end
          segment++;
          if (record[64]) begin
            epoch++;
            for (int lane = 0; lane < 4; lane++) begin
              valid[lane] = 1'b0;
            end
          end
          segment_epoch[segment] = epoch;
        end
        OP_WRITE_ERR, OP_READ, OP_WAIT_IDLE, OP_GAP, OP_MARK, OP_STALL: begin
        end
        default: begin
          fail($sformatf("program record %0d has unknown opcode 0x%02h", pc, record[79:72]));
          return;
        end
      endcase
    end
    if (program_length < 0) begin
      fail("program has no END record");
      return;
    end
    epoch_total = epoch + 1;

    // Tile records
    tile_count = int'(tile_lines[0][31:0]);
    if (tile_lines[0] === '1 || tile_count < 0 || 1 + 257 * tile_count >= TILE_DEPTH) begin
      fail($sformatf("tiles.hex tile count unreadable or too large (%0d)", tile_count));
      return;
    end
    if (tile_lines[257 * tile_count] === '1 && tile_count > 0 || tile_lines[1 + 257 * tile_count] !== '1) begin
      fail($sformatf("tiles.hex length does not match its count of %0d tiles", tile_count));
      return;
    end
    record_epoch = new[tile_count];
    record_lane  = new[tile_count];
    for (int t = 0; t < tile_count; t++) begin
      logic [255:0] header;
      header = tile_lines[1 + 257 * t];
      if (header[47:16] > segment || header[10:9] != header[1:0] || |header[15:11]) begin
        fail($sformatf("tiles.hex record %0d has a bad header 0x%0h", t, header[47:0]));
        return;
      end
      record_lane[t]  = header[1:0];
      record_epoch[t] = segment_epoch[header[47:16]];
      epoch_records[record_epoch[t]][record_lane[t]]++;
    end

    // A core reset may cut an epoch short, so its tiles are only compared
    // when the file lists exactly the tiles its program closes.
    for (int e = 0; e < epoch_total; e++) begin
      epoch_checked[e] = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (epoch_records[e][lane] != epoch_closures[e][lane]) begin
          epoch_checked[e] = 1'b0;
        end
      end
      if (!epoch_checked[e] && e == epoch_total - 1) begin
        fail($sformatf("case files disagree: program closes %0d/%0d/%0d/%0d tiles per lane, tiles.hex lists %0d/%0d/%0d/%0d",
                       epoch_closures[e][0], epoch_closures[e][1], epoch_closures[e][2], epoch_closures[e][3],
                       epoch_records[e][0], epoch_records[e][1], epoch_records[e][2], epoch_records[e][3]));
        return;
      end
      if (!epoch_checked[e]) begin
        note($sformatf("epoch %0d: tiles before the core reset are not compared", e));
      end
    end

    // Run length limit
    cycle_limit = 500000;
    for (int pc = 0; pc < program_length; pc++) begin
      cycle_limit += (program_memory[pc][79:72] == OP_VIS) ? 3000 : 20000;
    end
    note($sformatf("%0d records, %0d tiles in %0d epochs", program_length, tile_count, epoch_total));
  endtask

  task automatic start_epoch(input int epoch);
    current_epoch  = epoch;
    output_lane    = -1;
    flush_previous = -1;
    for (int lane = 0; lane < 4; lane++) begin
      flush_waiting[lane] = 1'b0;
      lane_queue[lane].delete();
      beat_index[lane] = 0;
      received[lane]   = 0;
      closures[lane]   = 0;
      open_valid[lane] = 1'b0;
      open_tile[lane]  = '0;
    end
    for (int t = 0; t < tile_count; t++) begin
      if (record_epoch[t] == epoch) begin
        lane_queue[record_lane[t]].push_back(t);
      end
    end
  endtask

  // ==========================================================================
  // Core clock: outputs sampled and inputs driven at the falling edge
  // ==========================================================================
  function automatic bit next_ready();
    if (ready_stalled) begin
      return 1'b0;
    end
    if (stall_burst > 0) begin
      stall_burst--;
      return 1'b0;
    end
    if (heavy_backpressure && $urandom_range(0, 149) == 0) begin
      stall_burst = $urandom_range(8, 96);
      return 1'b0;
    end
    if (in_window || ready_low_pct == 0) begin
      return 1'b1;
    end
    return $urandom_range(0, 99) >= ready_low_pct;
  endfunction

  function automatic void accept_beat();
    int           lane;
    int           record;
    int           line;
    logic [255:0] expected;

    lane = tile_tuser[1:0];
    if (output_lane >= 0 && output_lane != lane) begin
      fail($sformatf("beat of lane %0d (tile %0d) inside the tile of lane %0d at beat %0d",
                     lane, tile_tuser, output_lane, beat_index[output_lane]));
    end

    // Tiles flushed together leave in round-robin order
    if (beat_index[lane] == 0 && flush_waiting[lane]) begin
      if (flush_previous >= 0) begin
        for (int k = 1; k < 4; k++) begin
          int between;
          between = (flush_previous + k) % 4;
          if (between == lane) begin
            break;
          end
          if (flush_waiting[between]) begin
            fail($sformatf("drain command: tile of lane %0d left before that of lane %0d, which follows lane %0d in round-robin order",
                           lane, between, flush_previous));
          end
        end
      end
      flush_waiting[lane] = 1'b0;
      flush_previous      = lane;
    end

    if (epoch_checked[current_epoch]) begin
      record   = lane_queue[lane][0];
      line     = 1 + 257 * record;
      expected = tile_lines[line + 1 + beat_index[lane]];
      if (tile_tuser !== tile_lines[line][8:0]) begin
        fail($sformatf("lane %0d beat %0d: tile_tuser expected %0d, seen %0d",
                       lane, beat_index[lane], tile_lines[line][8:0], tile_tuser));
      end
      for (int i = 0; i < 4; i++) begin
        if (tile_tdata[64*i +: 64] !== expected[64*i +: 64]) begin
          fail($sformatf("tile %0d (record %0d) beat %0d cell %0d: expected im/re %08h/%08h, seen %08h/%08h",
                         tile_tuser, record, beat_index[lane], i,
                         expected[64*i+32 +: 32], expected[64*i +: 32],
                         tile_tdata[64*i+32 +: 32], tile_tdata[64*i +: 32]));
        end
      end
    end else if (beat_index[lane] != 0 && tile_tuser !== beat_tile[lane]) begin
      fail($sformatf("lane %0d beat %0d: tile_tuser changed from %0d to %0d inside a tile",
                     lane, beat_index[lane], beat_tile[lane], tile_tuser));
    end
    if (tile_tlast !== (beat_index[lane] == 255)) begin
      fail($sformatf("lane %0d tile %0d beat %0d: tile_tlast seen %b", lane, tile_tuser, beat_index[lane], tile_tlast));
    end

    beat_tile[lane] = tile_tuser;
    beat_index[lane]++;
    output_lane = lane;
    if (beat_index[lane] == 256) begin
      beat_index[lane] = 0;
      output_lane      = -1;
      received[lane]++;
      if (epoch_checked[current_epoch]) begin
        void'(lane_queue[lane].pop_front());
      end
    end
    last_progress = cycle;
  endfunction

  always @(negedge clk) begin
    bit ready;
    cycle++;

    // Core reset state
    if (!rst_n) begin
      if (reset_low_edges < RESET_SETTLE) begin
        reset_low_edges++;
      end
      if (reset_low_edges >= RESET_SETTLE) begin
        reset_acted = 1'b1;
      end
    end else begin
      reset_low_edges = 0;
    end
    if (credit_stop >= 0 && cycle >= credit_stop) begin
      credit_allowed = 1'b0;
      credit_stop    = -1;
    end

    // Watchdog
    if (cycle - last_progress > IDLE_WATCHDOG) begin
      fail($sformatf("watchdog: no visibility, credit, beat or program step for %0d cycles", IDLE_WATCHDOG));
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    end

    if (reset_acted && $isunknown({vis_credit, tile_tvalid})) begin
      fail($sformatf("unknown control output: vis_credit %b tile_tvalid %b", vis_credit, tile_tvalid));
    end

    if (!rst_n || !reset_acted) begin
      if (reset_low_edges >= RESET_SETTLE && vis_credit) begin
        fail("vis_credit high in core reset");
      end
      if (reset_low_edges >= RESET_SETTLE && tile_tvalid) begin
        fail("tile_tvalid high in core reset");
      end
      stalled     = 1'b0;
      vis_valid   = 1'b0;
      vis_data    = {$urandom, $urandom};
      tile_tready = $urandom_range(0, 1);
    end else begin

      // Credits
      if (vis_credit) begin
        if (!credit_allowed) begin
          fail(enable ? "vis_credit pulse before ENABLE was written after reset"
                      : "vis_credit pulse while CTRL.ENABLE is 0");
        end
        credits_held++;
        if (credits_held > CREDIT_LIMIT) begin
          fail($sformatf("sender holds %0d credits", credits_held));
        end
        last_progress = cycle;
      end

      // Tile stream
      ready = next_ready();
      if (stalled) begin
        if (!tile_tvalid) begin
          fail("tile_tvalid dropped while tile_tready was low");
        end else if (tile_tdata !== stalled_data || tile_tlast !== stalled_last || tile_tuser !== stalled_user) begin
          fail("tile beat changed while tile_tready was low");
        end
      end
      if (tile_tvalid) begin
        if (epoch_checked[current_epoch] && beat_index[tile_tuser[1:0]] == 0 && lane_queue[tile_tuser[1:0]].size() == 0) begin
          fail($sformatf("tile_tvalid with no tile expected from lane %0d (tile_tuser %0d)", tile_tuser[1:0], tile_tuser));
        end
        if (ready) begin
          accept_beat();
        end
      end
      stalled      = tile_tvalid && !ready;
      stalled_data = tile_tdata;
      stalled_last = tile_tlast;
      stalled_user = tile_tuser;
      tile_tready  = ready;

      // Visibility send
      vis_valid = 1'b0;
      vis_data  = {$urandom, $urandom};
      if (in_window && send_pending && !send_forced && credits_held == 0) begin
        window_starved++;
      end
      if (send_pending && (send_forced || credits_held > 0)) begin
        vis_valid = 1'b1;
        vis_data  = send_word;
        if (!send_forced) begin
          credits_held--;
          vis_sent++;
        end
        send_pending  = 1'b0;
        last_progress = cycle;
      end
    end
  end

  task automatic send_vis(input logic [63:0] word, input bit forced);
    wait (!send_pending);
    send_word    = word;
    send_forced  = forced;
    send_pending = 1'b1;
    wait (!send_pending);
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ==========================================================================
  // APB master: inputs driven and outputs sampled at the falling pclk edge
  // ==========================================================================
  always @(negedge pclk) begin
    if (presetn) begin
      presetn_seen <= 1'b1;
    end
    if (presetn_seen && presetn && $isunknown({pready, pslverr})) begin
      fail($sformatf("unknown APB output: pready %b pslverr %b", pready, pslverr));
    end
  end

  task automatic apb_idle();
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = $urandom;
    pwdata  = $urandom;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    read_data = '0;
    error     = 1'b0;
    aborted   = 1'b0;

    // Setup
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_setup_pclk   = pclk_cycle;
    apb_write_active = write;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : $urandom;
    if (write && address == CTRL && data[0]) begin
      credit_allowed = 1'b1;
      credit_stop    = -1;
    end

    // Access
    @(negedge pclk);
    if (!presetn) begin
      apb_idle();
      apb_write_active = 1'b0;
      aborted = 1'b1;
      return;
    end
    penable = 1'b1;
    waited  = 0;
    while (pready !== 1'b1) begin
      if ($isunknown(pready)) begin
        fail("pready unknown in an access phase");
      end
      @(negedge pclk);
      if (!presetn) begin
        apb_idle();
        apb_write_active = 1'b0;
        aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h hangs: no pready in %0d pclk cycles", write ? "write" : "read", address, APB_TIMEOUT));
      end
    end
    read_data = prdata;
    error     = pslverr;
    if ($isunknown(pslverr) || (!write && !pslverr && $isunknown(prdata))) begin
      fail($sformatf("unknown pslverr or prdata at completion of 0x%03h", address));
    end

    // Completion at the next rising edge
    @(negedge pclk);
    apb_idle();
    apb_write_active = 1'b0;
    apply_write(write, address, data, error);
  endtask

  // Register shadow after a completed access
  function automatic void apply_write(input bit write, input logic [11:0] address, input logic [31:0] data, input bit error);
    if (!write) begin
      return;
    end
    if (error) begin
      if (address == CTRL && data[0] && !enable) begin
        credit_stop = cycle;
      end
      return;
    end
    if (address == CTRL) begin
      enable = data[0];
      if (data[0]) begin
        tables_held   = 1'b0;
        words_waiting = 0;
      end else begin
        credit_stop = cycle + 3;
      end
      if (data[1]) begin
        model_drain();
      end
    end else if (is_table(address)) begin
      tables_held       = 1'b1;
      build_probe_armed = 1'b1;
      close_bin_epoch();
    end
  endfunction

  // Retried after an APB reset, which aborts a transfer
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    bit aborted;
    do begin
      while (!presetn || apb_hold) begin
        @(negedge pclk);
      end
      apb_transfer(write, address, data, read_data, error, aborted);
    end while (aborted);
  endtask

  task automatic apb_expect(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit expect_error, input bit check_data, input logic [31:0] expected,
                            input string what);
    logic [31:0] read_data;
    bit          error;
    apb_access(write, address, data, read_data, error);
    if (error !== expect_error) begin
      fail($sformatf("%s: %s of 0x%03h: PSLVERR expected %0d, seen %0d", what, write ? "write" : "read",
                     address, expect_error, error));
    end
    if (check_data && !error && read_data !== expected) begin
      fail($sformatf("%s: read of 0x%03h: expected 0x%08h, seen 0x%08h", what, address, expected, read_data));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    apb_access(1'b0, address, '0, read_data, error);
  endtask

  // ==========================================================================
  // Shadow models
  // ==========================================================================
  function automatic void model_vis(input logic [63:0] word);
    int         lane;
    bit         valid_next;
    logic [8:0] tile_next;
    if (!in_range(word)) begin
      dropped_count++;
      return;
    end
    lane = word[55:54];
    closures[lane] += lane_step(open_valid[lane], open_tile[lane], word, valid_next, tile_next);
    open_valid[lane] = valid_next;
    open_tile[lane]  = tile_next;
    inrange_count++;
    bins_seen[word[53:46]] = 1'b1;
  endfunction

  function automatic void model_drain();
    for (int lane = 0; lane < 4; lane++) begin
      if (open_valid[lane]) begin
        closures[lane]++;
      end
      open_valid[lane] = 1'b0;
    end
  endfunction

  function automatic void close_bin_epoch();
    int distinct;
    distinct = $countones(bins_seen);
    builds_floor += distinct;
    if (distinct > 4) begin
      builds_exact = 1'b0;
    end
    bins_seen = '0;
  endfunction

  function automatic void core_reset_state();
    credits_held   = 0;
    credit_allowed = 1'b0;
    credit_stop    = -1;
    enable         = 1'b0;
    tables_held    = 1'b0;
    words_waiting  = 0;
    dropped_count  = 0;
    overrun_count  = 0;
    inrange_count  = 0;
    builds_floor   = 0;
    builds_exact   = 1'b1;
    bins_seen      = '0;
    send_pending   = 1'b0;
    build_probe_armed = 1'b1;
  endfunction

  // ==========================================================================
  // Quiet-point checks
  // ==========================================================================
  task automatic check_counters(input string what);
    logic [31:0] value;
    bit          error;
    int unsigned floor_now;
    int unsigned ceiling;

    apb_expect(1'b0, DROPPED, '0, 1'b0, 1'b1, dropped_count, {what, " DROPPED"});
    apb_read(BUILDS, value, error);
    if (error) begin
      fail({what, ": BUILDS read got PSLVERR"});
    end
    floor_now = builds_floor + $countones(bins_seen);
    ceiling   = inrange_count;
    if (builds_exact && $countones(bins_seen) <= 4) begin
      if (value != floor_now) begin
        fail($sformatf("%s: BUILDS expected %0d (at most four bins per table load), seen %0d", what, floor_now, value));
      end
    end else if (value < floor_now || value > ceiling) begin
      fail($sformatf("%s: BUILDS expected %0d..%0d, seen %0d", what, floor_now, ceiling, value));
    end
  endtask

  task automatic wait_tiles();
    bit done;
    do begin
      done = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (received[lane] < closures[lane] || beat_index[lane] != 0) begin
          done = 1'b0;
        end
      end
      if (!done) begin
        @(negedge clk);
      end
    end while (!done);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    bit          error;
    logic [31:0] expected;

    wait_tiles();
    do begin
      apb_read(STATUS, status, error);
      if (error) begin
        fail({what, ": STATUS read got PSLVERR"});
      end
    end while (!status[0]);
    expected = {28'd0, tables_held, 1'b0, 1'b1, 1'b1};
    if (status !== expected) begin
      fail($sformatf("%s: STATUS when idle expected 0x%0h, seen 0x%0h", what, expected, status));
    end
    check_counters(what);

    // Every credit returns once the core is idle
    if (enable) begin
      for (int n = 0; n < CREDIT_WAIT && credits_held < CREDIT_LIMIT; n++) begin
        @(negedge clk);
      end
      if (credits_held != CREDIT_LIMIT) begin
        fail($sformatf("%s: sender holds %0d credits when idle, expected %0d", what, credits_held, CREDIT_LIMIT));
      end
    end
    last_progress = cycle;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic read_early(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          error;
    apb_read(address, value, error);
    if (error && apb_setup_pclk - core_release_pclk > EARLY_PCLK) begin
      fail($sformatf("%s: read of 0x%03h got PSLVERR %0d pclk cycles after rst_n release", what, address,
                     apb_setup_pclk - core_release_pclk));
    end
    if (!error && value !== expected) begin
      fail($sformatf("%s: read of 0x%03h expected 0x%08h, seen 0x%08h", what, address, expected, value));
    end
  endtask

  // First clk cycle: a word without credit. First pclk cycle: a core-side
  // read, which may still see the core in reset.
  task automatic after_core_reset(input string what);
    logic [31:0] value;
    bit          error;
    int          polls;

    send_word    = STRAY_WORD;
    send_forced  = 1'b1;
    send_pending = 1'b1;
    read_early(CTRL, 32'h0, {what, " first access"});
    apb_expect(1'b0, ID, '0, 1'b0, 1'b1, ID_VALUE, {what, " ID"});

    // Bank clearing
    polls = 0;
    do begin
      apb_read(STATUS, value, error);
      if (error && apb_setup_pclk - core_release_pclk > EARLY_PCLK) begin
        fail($sformatf("%s: STATUS read got PSLVERR %0d pclk cycles after rst_n release", what,
                       apb_setup_pclk - core_release_pclk));
      end
      polls++;
      if (polls > CLEAR_POLLS) begin
        fail($sformatf("%s: STATUS.CLEARED not set after %0d reads", what, CLEAR_POLLS));
      end
    end while (error || !value[1]);
    if (value !== 32'h3) begin
      fail($sformatf("%s: STATUS after clearing expected 0x3, seen 0x%0h", what, value));
    end
    apb_expect(1'b0, CTRL, '0, 1'b0, 1'b1, 32'h0, {what, " CTRL"});
    apb_expect(1'b0, DROPPED, '0, 1'b0, 1'b1, 32'h0, {what, " DROPPED"});
    apb_expect(1'b0, BUILDS, '0, 1'b0, 1'b1, 32'h0, {what, " BUILDS"});

    // The first word may still meet the core in reset; the second must count
    apb_read(OVERRUN, value, error);
    if (error || value > 1) begin
      fail($sformatf("%s: OVERRUN after a word in the first cycle expected 0 or 1, seen 0x%0h (PSLVERR %0d)",
                     what, value, error));
    end
    send_vis(STRAY_WORD, 1'b1);
    clk_wait(4);
    overrun_count = value + 1;
    apb_expect(1'b0, OVERRUN, '0, 1'b0, 1'b1, overrun_count, {what, " OVERRUN after a word without credit"});
    last_progress = cycle;
  endtask

  task automatic core_reset_assert();
    core_reset_state();
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_pclk = pclk_cycle;
  endtask

  // A core-side read started in core reset fails; one that ends after the
  // release may go either way.
  task automatic in_reset_read(input string what);
    logic [31:0] value;
    bit          error;
    apb_read(STATUS, value, error);
    if (!error && !rst_n) begin
      fail($sformatf("%s: core-side read in core reset did not get PSLVERR", what));
    end
    if (!error && value[1] !== 1'b0) begin
      fail($sformatf("%s: STATUS.CLEARED set 0x%08h just after core reset", what, value));
    end
  endtask

  // Mid-traffic core reset with a core-side read while it is held
  task automatic program_core_reset(input bit apb_too, input int segment_next);
    realtime apb_length;

    // Aim the reset into a tile drain when one comes soon
    for (int n = 0; n < 15000 && !(output_lane >= 0 && beat_index[output_lane] < 64); n++) begin
      @(negedge clk);
    end
    clk_wait($urandom_range(0, 150));
    #($urandom_range(0, 999) * 0.01);
    note($sformatf("core reset asserted (presetn too: %0d), output lane %0d at beat %0d, %0d credits held", apb_too,
                   output_lane, output_lane >= 0 ? beat_index[output_lane] : 0, credits_held));
    start_epoch(segment_epoch[segment_next]);
    apb_length = (apb_too && $urandom_range(0, 1)) ? APB_RESET_NS : CORE_RESET_NS;
    core_reset_assert();
    if (apb_too) begin
      presetn = 1'b0;
      apb_hold = 1'b1;
    end
    fork
      begin
        #(CORE_RESET_NS);
        core_reset_release();
      end
      begin
        if (apb_too) begin
          #(apb_length);
          presetn = 1'b1;
          if (apb_length < CORE_RESET_NS) begin
            apb_hold = 1'b0;
            in_reset_read("first access after presetn");
            apb_expect(1'b0, ID, '0, 1'b0, 1'b1, ID_VALUE, "ID after presetn");
          end
        end else begin
          repeat (3) @(negedge pclk);
          in_reset_read("core reset");
        end
      end
    join
    if (apb_too && apb_length == CORE_RESET_NS) begin
      presetn  = 1'b1;
      apb_hold = 1'b0;
    end
    after_core_reset("after rst_n");
  endtask

  // Mid-traffic APB reset; the program goes on sending beside it
  task automatic apb_reset_background();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    apb_reset_active = 1'b1;
    fork
      begin
        #($urandom_range(0, 3000) * 0.01);
        wait (!apb_write_active);
        note("presetn asserted");
        apb_hold = 1'b1;
        presetn  = 1'b0;
        #(APB_RESET_NS);
        presetn  = 1'b1;
        apb_transfer(1'b0, CTRL, '0, value, error, aborted);
        if (aborted || error || value[0] !== enable || |value[31:2]) begin
          fail($sformatf("first access after presetn: CTRL expected ENABLE %0d, seen 0x%08h (PSLVERR %0d)",
                         enable, value, error));
        end
        apb_transfer(1'b0, ID, '0, value, error, aborted);
        if (aborted || error || value !== ID_VALUE) begin
          fail($sformatf("ID after presetn: seen 0x%08h (PSLVERR %0d)", value, error));
        end
        apb_hold = 1'b0;
        apb_reset_active = 1'b0;
      end
    join_none
  endtask

  // ==========================================================================
  // Reset sweeps across one CTRL write
  // ==========================================================================
  function automatic realtime sweep_offset(input int k);
    return 10.0 * k + 0.01 * ((k * 379 + seed * 113) % 1000);
  endfunction

  // Steps cover the measured write and the four pclk cycles of its
  // handshake that follow PREADY.
  task automatic sweep_steps(output int steps);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    apb_transfer(1'b1, CTRL, {31'd0, enable}, value, error, aborted);
    if (error || aborted) begin
      fail("CTRL write before the reset sweep failed");
    end
    steps = int'(pclk_cycle - apb_setup_pclk) + 4;
    note($sformatf("a CTRL write takes %0d pclk cycles; sweep over %0d", pclk_cycle - apb_setup_pclk, steps));
  endtask

  task automatic sweep_apb_reset();
    int          steps;
    logic [31:0] value;
    logic [31:0] again;
    bit          error;
    bit          aborted;
    bit          old_enable;
    bit          new_enable;
    bit          write_done;

    sweep_steps(steps);
    for (int k = 0; k < steps; k++) begin
      old_enable = enable;
      new_enable = !enable;
      fork
        apb_transfer(1'b1, CTRL, {31'd0, new_enable}, value, error, aborted);
        begin
          wait (psel);
          #(sweep_offset(k));
          presetn = 1'b0;
          #(APB_RESET_NS);
          presetn = 1'b1;
        end
      join
      if (!aborted && error) begin
        fail($sformatf("presetn sweep %0d: CTRL write got PSLVERR", k));
      end
      write_done = !aborted;

      // Old or new value, never anything else
      apb_transfer(1'b0, CTRL, '0, value, error, aborted);
      if (error || aborted || |value[31:1]) begin
        fail($sformatf("presetn sweep %0d: first access after presetn saw 0x%08h (PSLVERR %0d)", k, value, error));
      end
      if (write_done && value[0] !== new_enable) begin
        fail($sformatf("presetn sweep %0d: CTRL write completed, yet CTRL reads 0x%08h", k, value));
      end
      apb_transfer(1'b0, CTRL, '0, again, error, aborted);
      if (error || again !== value) begin
        fail($sformatf("presetn sweep %0d: CTRL read 0x%08h, then 0x%08h", k, value, again));
      end
      enable = value[0];
      if (enable) begin
        credit_allowed = 1'b1;
        credit_stop    = -1;
      end else if (credit_allowed) begin
        credit_stop = cycle + 3;
      end
      note($sformatf("presetn sweep %0d at %0.2f ns: CTRL %0d -> %0d", k, sweep_offset(k), old_enable, value[0]));
    end
    apb_expect(1'b1, CTRL, 32'h0, 1'b0, 1'b0, '0, "presetn sweep restore");
    last_progress = cycle;
  endtask

  task automatic sweep_core_reset(input bit apb_too);
    int          steps;
    string       outcome;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    realtime     done_time;
    realtime     release_time;

    sweep_steps(steps);
    for (int k = 0; k < steps; k++) begin
      done_time = 0.0;
      fork
        begin
          apb_transfer(1'b1, CTRL, 32'h1, value, error, aborted);
          done_time = $realtime;
        end
        begin
          wait (psel);
          #(sweep_offset(k));
          core_reset_assert();
          if (apb_too) begin
            presetn = 1'b0;
          end
          #(APB_RESET_NS);
          presetn = 1'b1;
          #(CORE_RESET_NS - APB_RESET_NS);
          core_reset_release();
          release_time = $realtime;
        end
      join
      if (!apb_too && done_time > release_time) begin
        fail($sformatf("rst_n sweep %0d: CTRL write in flight over the core reset completed after release", k));
      end
      outcome = aborted ? "aborted" : error ? "PSLVERR" : "done";
      note($sformatf("reset sweep %0d at %0.2f ns: write %s", k, sweep_offset(k), outcome));
      after_core_reset($sformatf("sweep %0d", k));
    end
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================
  task automatic check_register_map();
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h028, 12'h0FC, 12'h300, 12'h420, 12'h500, 12'hFFC};

    apb_expect(1'b0, ID,      '0,           1'b0, 1'b1, ID_VALUE,      "ID");
    apb_expect(1'b1, ID,      32'h0,        1'b1, 1'b0, '0,            "write to ID");
    apb_expect(1'b0, ID,      '0,           1'b0, 1'b1, ID_VALUE,      "ID after write");
    apb_expect(1'b1, STATUS,  32'hF,        1'b1, 1'b0, '0,            "write to STATUS");
    apb_expect(1'b1, DROPPED, 32'h5,        1'b1, 1'b0, '0,            "write to DROPPED");
    apb_expect(1'b1, OVERRUN, 32'h7,        1'b1, 1'b0, '0,            "write to OVERRUN");
    apb_expect(1'b1, BUILDS,  32'h9,        1'b1, 1'b0, '0,            "write to BUILDS");
    apb_expect(1'b0, STATUS,  '0,           1'b0, 1'b1, 32'h3,         "STATUS");
    apb_expect(1'b0, DROPPED, '0,           1'b0, 1'b1, 32'h0,         "DROPPED");
    apb_expect(1'b0, OVERRUN, '0,           1'b0, 1'b1, overrun_count, "OVERRUN");
    apb_expect(1'b0, BUILDS,  '0,           1'b0, 1'b1, 32'h0,         "BUILDS");
    apb_expect(1'b0, CTRL,    '0,           1'b0, 1'b1, 32'h0,         "CTRL");
    apb_expect(1'b0, W_ORIGIN,'0,           1'b0, 1'b1, 32'h0,         "read of W_ORIGIN");
    apb_expect(1'b0, W_STEP,  '0,           1'b0, 1'b1, 32'h0,         "read of W_STEP");
    apb_expect(1'b0, PHASE + 12'd20,  '0,   1'b0, 1'b1, 32'h0,         "read of PHASE");
    apb_expect(1'b0, TAPER + 12'd252, '0,   1'b0, 1'b1, 32'h0,         "read of TAPER");
    foreach (unmapped[i]) begin
      apb_expect(1'b0, unmapped[i], '0,         1'b1, 1'b0, '0, "read of an unmapped address");
      apb_expect(1'b1, unmapped[i], 32'hFFFF_FFFF, 1'b1, 1'b0, '0, "write to an unmapped address");
    end
    apb_expect(1'b0, CTRL,    '0,           1'b0, 1'b1, 32'h0,         "CTRL after unmapped writes");
    apb_expect(1'b0, STATUS,  '0,           1'b0, 1'b1, 32'h3,         "STATUS after unmapped writes");
    last_progress = cycle;
  endtask

  // Table writes refused while enabled, then while disabled and busy. Taken
  // when no credit has come for some cycles, so about 64 words are still queued.
  task automatic busy_table_writes();
    busy_check_armed = 1'b0;
    note("table writes while enabled and while busy");
    apb_expect(1'b1, W_STEP,         32'h1357_9BDF, 1'b1, 1'b0, '0, "table write while enabled");
    apb_expect(1'b1, CTRL,           32'h0,         1'b0, 1'b0, '0, "disable in traffic");
    apb_expect(1'b1, PHASE + 12'd28, 32'h0000_7FFF, 1'b1, 1'b0, '0, "table write while busy");
    apb_expect(1'b1, CTRL,           32'h1,         1'b0, 1'b0, '0, "enable in traffic");
  endtask

  // ==========================================================================
  // Program
  // ==========================================================================
  task automatic program_vis(input logic [63:0] word);
    if (busy_check_armed && enable && !in_window && vis_sent >= 16 && credits_held == 0) begin
      int quiet;
      quiet = 0;
      while (credits_held == 0 && quiet < 6) begin
        @(negedge clk);
        quiet++;
      end
      if (credits_held == 0) begin
        busy_table_writes();
      end
    end
    model_vis(word);
    send_vis(word, 1'b0);

    // Sent on a held credit while the tables are held, the word waits in the FIFO
    if (tables_held && in_range(word)) begin
      words_waiting++;
      build_probe_armed = 1'b0;
      apb_expect(1'b0, STATUS, '0, 1'b0, 1'b1, 32'hA, "STATUS with a word waiting for ENABLE in the FIFO");
    end

    // The first word after a table load or a core reset misses with the core idle
    if (build_probe_armed && in_range(word) && !in_window) begin
      build_probe_armed = 1'b0;
      apb_expect(1'b0, STATUS, '0, 1'b0, 1'b1, 32'h6, "STATUS after the first word of a bin");
    end
  endtask

  task automatic program_mark(input logic [7:0] which);
    real figure;
    if (which == 8'd0) begin
      in_window    = 1'b1;
      window_cycle = cycle;
      window_sent  = vis_sent;
      window_starved = 0;
      return;
    end
    in_window = 1'b0;
    if (vis_sent == window_sent) begin
      fail("throughput window holds no visibility");
    end
    figure = real'(cycle - window_cycle) / real'(vis_sent - window_sent);
    note($sformatf("window: %0d visibilities in %0d cycles, %0d cycles waiting for a credit",
                   vis_sent - window_sent, cycle - window_cycle, window_starved));
    window_done = 1'b1;
    case (test_name)
      "workload":     $display("FIGURE cycles_per_vis %0.2f", figure);
      "random_order": $display("FIGURE cycles_per_vis_random_order %0.2f", figure);
      "tile_sorted":  $display("FIGURE cycles_per_vis_tile_sorted %0.2f", figure);
      default:        note($sformatf("%0d visibilities in %0d cycles, %0.2f cycles per visibility",
                                     vis_sent - window_sent, cycle - window_cycle, figure));
    endcase
  endtask

  task automatic run_program();
    logic [79:0] record;
    logic [7:0]  opcode;
    logic [7:0]  argument;
    logic [63:0] payload;
    logic [31:0] value;
    bit          error;
    int          segment;
    string       label;

    segment = 0;
    start_epoch(0);
    for (int pc = 0; pc < program_length; pc++) begin
      record   = program_memory[pc];
      opcode   = record[79:72];
      argument = record[71:64];
      payload  = record[63:0];
      if ((opcode == OP_WRITE || opcode == OP_WRITE_ERR || opcode == OP_READ) && |payload[63:44]) begin
        fail($sformatf("program record %0d addresses 0x%0h", pc, payload[63:32]));
      end
      case (opcode)
        OP_VIS: begin
          program_vis(payload);
        end
        OP_WRITE: begin
          label = $sformatf("program record %0d", pc);
          if (words_waiting == 1) begin
            label = {label, " with a word waiting in the FIFO"};
          end else if (words_waiting > 1) begin
            label = $sformatf("%s with %0d words waiting in the FIFO", label, words_waiting);
          end
          apb_expect(1'b1, payload[43:32], payload[31:0], 1'b0, 1'b0, '0, label);

          // Only words that wait for ENABLE were sent since the core took the
          // table write, so the core is idle unless one waits
          if (is_table(payload[43:32]) &&
              !(program_memory[pc+1][79:72] == OP_WRITE && is_table(program_memory[pc+1][43:32]))) begin
            apb_expect(1'b0, STATUS, '0, 1'b0, 1'b1, words_waiting > 0 ? 32'hA : 32'hB,
                       $sformatf("STATUS after table load at record %0d", pc));
          end
        end
        OP_WRITE_ERR: begin
          apb_expect(1'b1, payload[43:32], payload[31:0], 1'b1, 1'b0, '0, $sformatf("program record %0d", pc));
        end
        OP_READ: begin
          value = payload[31:0];
          if (payload[43:32] == OVERRUN) begin
            value += overrun_count;
          end
          apb_expect(1'b0, payload[43:32], '0, 1'b0, 1'b1, value, $sformatf("program record %0d", pc));
        end
        OP_WAIT_IDLE: begin
          if (ready_stalled) begin
            fail($sformatf("WAIT_IDLE record %0d while tile_tready is held low", pc));
          end
          wait_idle($sformatf("WAIT_IDLE record %0d", pc));
        end
        OP_DRAIN: begin
          if (ready_stalled) begin
            fail($sformatf("DRAIN record %0d while tile_tready is held low", pc));
          end

          // From an idle core every open tile requests its drain in the same cycle
          if (pc > 0 && program_memory[pc-1][79:72] == OP_WAIT_IDLE) begin
            flush_previous = -1;
            for (int lane = 0; lane < 4; lane++) begin
              flush_waiting[lane] = open_valid[lane];
            end
          end
          apb_expect(1'b1, CTRL, {30'd0, 1'b1, enable}, 1'b0, 1'b0, '0, $sformatf("DRAIN record %0d", pc));
          do begin
            apb_read(CTRL, value, error);
            if (error || value[0] !== enable || |value[31:2]) begin
              fail($sformatf("DRAIN record %0d: CTRL read 0x%08h (PSLVERR %0d), ENABLE %0d", pc, value, error, enable));
            end
          end while (value[1]);
        end
        OP_GAP: begin
          for (longint n = 0; n < payload; n++) begin
            @(negedge clk);
            last_progress = cycle;
          end
        end
        OP_RESET: begin
          wait (!apb_reset_active);
          segment++;
          if (argument == 8'd2) begin
            apb_reset_background();
          end else begin
            program_core_reset(argument == 8'd3, segment);
          end
        end
        OP_MARK: begin
          program_mark(argument);
        end

        // tile_tready is held low from a record with argument 1 until one with 0
        OP_STALL: begin
          ready_stalled = argument[0];
          note($sformatf("STALL record %0d: tile_tready %s", pc, ready_stalled ? "held low" : "released"));
        end
        default: begin
        end
      endcase
      last_progress = cycle;
    end
  endtask

  task automatic finish_program();
    logic [31:0] value;
    bit          error;
    wait (!apb_reset_active);
    if (ready_stalled) begin
      fail("END with tile_tready held low");
    end
    wait_idle("END");
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_queue[lane].size() != 0) begin
        fail($sformatf("END: %0d tiles of lane %0d never arrived", lane_queue[lane].size(), lane));
      end
    end
    apb_expect(1'b0, CTRL,    '0, 1'b0, 1'b1, {31'd0, enable}, "END CTRL");
    apb_expect(1'b0, OVERRUN, '0, 1'b0, 1'b1, overrun_count,   "END OVERRUN");
    apb_expect(1'b0, ID,      '0, 1'b0, 1'b1, ID_VALUE,        "END ID");
    if (inrange_count > 0) begin
      apb_read(BUILDS, value, error);
      if (error || value == 0) begin
        fail("END: BUILDS is 0 after visibilities were gridded");
      end
    end
    if ((test_name == "workload" || test_name == "random_order" || test_name == "tile_sorted") && !window_done) begin
      fail("no throughput window in the program");
    end

    // Nothing more may come out
    clk_wait(200);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload", "random_order", "tile_sorted", "misses", "footprints", "drain_cmd", "tables",
      "credits", "reset_core", "reset_apb", "reset_both": begin
        ready_low_pct = 3;
      end
      "backpressure": begin
        ready_low_pct      = 45;
        heavy_backpressure = 1'b1;
      end
      default: begin
        fail({"unknown test '", test_name, "'"});
      end
    endcase
    busy_check_armed = test_name == "tables" || test_name == "credits" || test_name == "misses" ||
                       test_name == "footprints";
    note($sformatf("test=%s seed=%0d clk period %0.3f ns", test_name, seed, clk_high + clk_low));
    if (!failed) begin
      load_case();
    end
    if (failed) begin
      wait (1'b0);
    end
    start_epoch(0);

    // Both resets from time zero; APB comes out first
    apb_idle();
    #(APB_RESET_NS);
    presetn = 1'b1;
    apb_expect(1'b0, ID,     '0,    1'b0, 1'b1, ID_VALUE, "first access after presetn");
    apb_expect(1'b0, STATUS, '0,    1'b1, 1'b0, '0,       "core-side read in core reset");
    apb_expect(1'b1, CTRL,   32'h1, 1'b1, 1'b0, '0,       "core-side write in core reset");
    apb_expect(1'b0, ID,     '0,    1'b0, 1'b1, ID_VALUE, "ID in core reset");
    #($urandom_range(0, 999) * 0.01);
    core_reset_release();
    after_core_reset("after rst_n");
    check_register_map();

    // Sweeps
    case (test_name)
      "reset_apb":  sweep_apb_reset();
      "reset_core": sweep_core_reset(1'b0);
      "reset_both": sweep_core_reset(1'b1);
      default: begin
      end
    endcase

    run_program();
    finish_program();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
