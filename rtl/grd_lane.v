// ============================================================================
// grd_lane.v : gridding lane with kernel caches and accumulator banks
// ============================================================================
module grd_lane
  import grd_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,

  // Dispatch
  input  wire         iss_valid,
  input  wire [63:0]  iss_data,
  input  wire         iss_drain,
  input  wire         iss_hold,
  input  wire [1:0]   iss_way,
  output wire         iss_credit,
  output wire         iss_done,
  output wire [1:0]   iss_done_way,
  output wire         iss_busy,

  // Kernel broadcast
  input  wire         kbc_valid,
  input  wire [1:0]   kbc_way,
  input  wire [7:0]   kbc_addr,
  input  wire [127:0] kbc_data,

  // Tile drain
  output wire         drn_req,
  input  wire         drn_credit,
  input  wire         drn_flush,
  output wire         drn_valid,
  output wire [255:0] drn_data,
  output wire         drn_last,
  output wire [8:0]   drn_tile,
  output wire         drn_cleared,

  // Scan
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam [1:0] ST_CLEAR = 2'd0;
  localparam [1:0] ST_RUN   = 2'd1;
  localparam [1:0] ST_FLUSH = 2'd2;
  localparam [1:0] ST_DRAIN = 2'd3;

  localparam [2:0] LAST_STEP  = 3'(COLUMN_CYCLES - 1);
  localparam       TAP_STAGE  = 5;
  localparam       KEY_STAGES = 5;
  localparam       SOURCES    = 3 * POINTS;

  // Visit record: the visibility word without its bin
  localparam VISIT_BITS = 56;

  // ==========================================================================
  // Reset and input registers
  // ==========================================================================
  reg         rst_q;
  reg [3:0]   kbc_select_q;
  reg [7:0]   kbc_addr_q;
  reg [127:0] kbc_data_q;
  reg         credit_q;
  reg         flush_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      kbc_select_q <= 4'b0;
      credit_q     <= 1'b0;
      flush_q      <= 1'b0;
    end else begin
      kbc_select_q <= {4{kbc_valid}} & (4'b0001 << kbc_way);
      credit_q     <= drn_credit;
      flush_q      <= drn_flush;
    end
  end

  always @(posedge clk) begin
    kbc_addr_q <= kbc_addr;
    kbc_data_q <= kbc_data;
  end

  // ==========================================================================
  // Issue stage and queue
  // ==========================================================================
  reg                  issue_valid_q;
  reg [VISIT_BITS-1:0] issue_visit_q;
  reg                  issue_drain_q;

  reg [1:0]            queue_count;
  reg [VISIT_BITS-1:0] queue_visit [0:1];
  reg                  queue_drain [0:1];
  reg [1:0]            queue_way   [0:1];

  wire push = issue_valid_q && !iss_hold;
  wire pop;

  always @(posedge clk) begin
    if (!rst_q) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= iss_valid;
    end
  end

  always @(posedge clk) begin
    if (iss_valid) begin
      issue_visit_q <= {iss_data[63:54], iss_data[45:0]};
      issue_drain_q <= iss_drain;
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always @(posedge clk) begin
    if (pop && queue_count == 2'd2) begin
      queue_visit[0] <= queue_visit[1];
      queue_drain[0] <= queue_drain[1];
      queue_way[0]   <= queue_way[1];
    end else if (push && (queue_count == 2'd0 || (queue_count == 2'd1 && pop))) begin
      queue_visit[0] <= issue_visit_q;
      queue_drain[0] <= issue_drain_q;
      queue_way[0]   <= iss_way;
    end
    if (push && ((queue_count == 2'd1 && !pop) || (queue_count == 2'd2 && pop))) begin
      queue_visit[1] <= issue_visit_q;
      queue_drain[1] <= issue_drain_q;
      queue_way[1]   <= iss_way;
    end
  end

  // ==========================================================================
  // Lane control and footprint walk
  // ==========================================================================
  reg [1:0]            state;
  reg [6:0]            clear_count;
  reg                  cleared_q;
  reg                  flush_pending;
  reg                  tile_open;
  reg [8:0]            open_tile;
  reg                  walk_valid;
  reg [2:0]            walk_column;
  reg [2:0]            walk_step;
  reg [46:0]           visit;
  reg [1:0]            visit_way;
  reg                  drain_request_q;
  reg [7:0]            beat_count;
  wire                 pipeline_empty;
  wire                 drain_end;

  wire walk_end   = walk_valid && walk_column == 3'd7 && walk_step == LAST_STEP;
  wire run_free   = state == ST_RUN && (!walk_valid || walk_end);
  wire head_valid = queue_count != 2'd0;
  wire drain_now  = run_free && tile_open &&
                    ((walk_end && visit[46]) || flush_pending || (head_valid && queue_drain[0]));
  wire clearing   = state == ST_CLEAR;
  wire beat_read  = state == ST_DRAIN && credit_q;

  assign pop = run_free && !drain_now && head_valid;

  always @(posedge clk) begin
    if (!rst_q) begin
      state           <= ST_CLEAR;
      clear_count     <= 7'd0;
      cleared_q       <= 1'b0;
      flush_pending   <= 1'b0;
      tile_open       <= 1'b0;
      walk_valid      <= 1'b0;
      walk_column     <= 3'd0;
      walk_step       <= 3'd0;
      drain_request_q <= 1'b0;
      beat_count      <= 8'd0;
    end else begin
      flush_pending <= (flush_pending && !run_free) || flush_q;

      // Walk counters
      if (run_free) begin
        walk_valid  <= pop;
        walk_column <= 3'd0;
        walk_step   <= 3'd0;
      end else if (walk_valid) begin
        if (walk_step == LAST_STEP) begin
          walk_step   <= 3'd0;
          walk_column <= walk_column + 3'd1;
        end else begin
          walk_step <= walk_step + 3'd1;
        end
      end

      if (pop) begin
        tile_open <= 1'b1;
      end

      // Mode
      case (state)
        ST_CLEAR: begin
          clear_count <= clear_count + 7'd1;
          if (clear_count == 7'd127) begin
            state     <= ST_RUN;
            cleared_q <= 1'b1;
          end
        end
        ST_RUN: begin
          if (drain_now) begin
            state <= ST_FLUSH;
          end
        end
        ST_FLUSH: begin
          if (pipeline_empty) begin
            state           <= ST_DRAIN;
            drain_request_q <= 1'b1;
            beat_count      <= 8'd0;
          end
        end
        default: begin
          if (beat_read) begin
            beat_count <= beat_count + 8'd1;
          end
          if (drain_end) begin
            state           <= ST_RUN;
            drain_request_q <= 1'b0;
            tile_open       <= 1'b0;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      visit     <= {queue_visit[0][55], queue_visit[0][45:0]};
      visit_way <= queue_way[0];
      open_tile <= queue_visit[0][54:46];
    end
  end

  // ==========================================================================
  // Kernel caches
  // ==========================================================================
  // A whole column (two words) is fetched into the next-column buffer while
  // the previous column is multiplied, so three points per cycle also work.
  reg  [3:0]   read_select_q;
  reg  [7:0]   read_addr_q;
  reg          read_half_q;
  reg          read_last_q;
  reg  [1:0]   read_way_q;
  reg  [3:0]   read_select_d;
  reg          read_half_d;
  reg  [255:0] next_column;
  reg  [255:0] active_column;
  wire [127:0] cache_rdata [0:3];
  reg  [127:0] cache_word;

  wire cache_read = walk_valid && walk_step < 3'd2;

  always @(posedge clk) begin
    if (!rst_q) begin
      read_select_q <= 4'b0;
      read_select_d <= 4'b0;
    end else begin
      read_select_q <= {4{cache_read}} & (4'b0001 << visit_way);
      read_select_d <= read_select_q;
    end
  end

  always @(posedge clk) begin
    read_addr_q <= {visit[38:37], visit[45:44], walk_column, walk_step[0]};
    read_half_q <= walk_step[0];
    read_last_q <= walk_column == 3'd7 && walk_step[0];
    read_way_q  <= visit_way;
    read_half_d <= read_half_q;
  end

  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : way_gen
      grd_cache_ram u_cache (
        .clk        (clk),
        .enable     (kbc_select_q[w] || read_select_q[w]),
        .write      (kbc_select_q[w]),
        .address    (kbc_select_q[w] ? kbc_addr_q : read_addr_q),
        .write_data (kbc_data_q),
        .read_data  (cache_rdata[w])
      );
    end
  endgenerate

  // Way select
  always @(*) begin
    cache_word = ({128{read_select_d[0]}} & cache_rdata[0])
               | ({128{read_select_d[1]}} & cache_rdata[1])
               | ({128{read_select_d[2]}} & cache_rdata[2])
               | ({128{read_select_d[3]}} & cache_rdata[3]);
  end

  always @(posedge clk) begin
    if (read_select_d != 4'b0) begin
      if (read_half_d) begin
        next_column[255:128] <= cache_word;
      end else begin
        next_column[127:0] <= cache_word;
      end
    end
  end

  // ==========================================================================
  // Slot pipeline
  // ==========================================================================
  reg [TAP_STAGE:1] slot_valid;
  reg [2:0]         slot_column [1:TAP_STAGE];
  reg [2:0]         slot_step   [1:TAP_STAGE];
  reg [4:0]         walk_u0;
  reg [4:0]         walk_v0;
  reg [23:0]        digits_re;
  reg [23:0]        digits_im;

  always @(posedge clk) begin
    if (!rst_q) begin
      slot_valid <= {TAP_STAGE{1'b0}};
    end else begin
      slot_valid <= {slot_valid[TAP_STAGE-1:1], walk_valid};
    end
  end

  always @(posedge clk) begin
    slot_column[1] <= walk_column;
    slot_step[1]   <= walk_step;
    for (int s = 2; s <= TAP_STAGE; s = s + 1) begin
      slot_column[s] <= slot_column[s-1];
      slot_step[s]   <= slot_step[s-1];
    end
  end

  wire slot4_first = slot_valid[4] && slot_column[4] == 3'd0 && slot_step[4] == 3'd0;
  wire slot5_first = slot_valid[5] && slot_column[5] == 3'd0 && slot_step[5] == 3'd0;

  // Radix-4 Booth digits {neg, two, one}, recoded once per visibility
  function automatic [23:0] booth_digits(input [15:0] value);
    reg [16:0] bits;
    begin
      bits = {value, 1'b0};
      for (int k = 0; k < 8; k = k + 1) begin
        booth_digits[3 * k]     = bits[2 * k + 1] ^ bits[2 * k];
        booth_digits[3 * k + 1] = (bits[2 * k + 2] && !bits[2 * k + 1] && !bits[2 * k]) ||
                                  (!bits[2 * k + 2] && bits[2 * k + 1] && bits[2 * k]);
        booth_digits[3 * k + 2] = bits[2 * k + 2];
      end
    end
  endfunction

  // The second cache word of a column lands one cycle before this copy
  always @(posedge clk) begin
    if (slot_valid[4] && slot_step[4] == 3'd0) begin
      active_column <= next_column;
    end
    if (slot4_first) begin
      walk_u0 <= visit[36:32];
      walk_v0 <= visit[43:39];
    end
    if (slot5_first) begin
      digits_re <= booth_digits(visit[15:0]);
      digits_im <= booth_digits(visit[31:16]);
    end
  end

  // ==========================================================================
  // Tap select and cell address
  // ==========================================================================
  reg [POINTS-1:0]       point_valid;
  reg [POINTS-1:0][2:0]  point_bank;
  reg [POINTS-1:0][6:0]  point_addr;
  reg [POINTS-1:0][31:0] point_tap;
  reg [POINTS-1:0][31:0] tap_q;
  reg [4:0]              cell_u;
  reg [4:0]              cell_v;
  reg [3:0]              row;

  always @(*) begin
    cell_u = walk_u0 + {2'b0, slot_column[TAP_STAGE]};
    cell_v = walk_v0;
    row    = 4'd0;
    for (int i = 0; i < POINTS; i = i + 1) begin
      row            = 4'(POINTS * slot_step[TAP_STAGE] + i);
      cell_v         = walk_v0 + {1'b0, row};
      point_valid[i] = slot_valid[TAP_STAGE] && row < 4'd8;
      point_bank[i]  = cell_v[2:0];
      point_addr[i]  = {cell_u, cell_v[4:3]};
      point_tap[i]   = active_column[32 * row[2:0] +: 32];
    end
  end

  always @(posedge clk) begin
    tap_q <= point_tap;
  end

  // ==========================================================================
  // Complex multipliers
  // ==========================================================================
  wire [POINTS-1:0][17:0] product_re;
  wire [POINTS-1:0][17:0] product_im;

  genvar p;
  generate
    for (p = 0; p < POINTS; p = p + 1) begin : point_gen
      grd_lane_cmul u_cmul (
        .clk        (clk),
        .digits_re  (digits_re),
        .digits_im  (digits_im),
        .tap        (tap_q[p]),
        .product_re (product_re[p]),
        .product_im (product_im[p])
      );
    end
  endgenerate

  // ==========================================================================
  // Cell key pipeline
  // ==========================================================================
  reg [POINTS-1:0]      key_valid [1:KEY_STAGES];
  reg [POINTS-1:0][2:0] key_bank  [1:KEY_STAGES];
  reg [POINTS-1:0][6:0] key_addr  [1:KEY_STAGES];

  always @(posedge clk) begin
    if (!rst_q) begin
      for (int s = 1; s <= KEY_STAGES; s = s + 1) begin
        key_valid[s] <= {POINTS{1'b0}};
      end
    end else begin
      key_valid[1] <= point_valid;
      for (int s = 2; s <= KEY_STAGES; s = s + 1) begin
        key_valid[s] <= key_valid[s-1];
      end
    end
  end

  always @(posedge clk) begin
    key_bank[1] <= point_bank;
    key_addr[1] <= point_addr;
    for (int s = 2; s <= KEY_STAGES; s = s + 1) begin
      key_bank[s] <= key_bank[s-1];
      key_addr[s] <= key_addr[s-1];
    end
  end

  assign pipeline_empty = !walk_valid && slot_valid == {TAP_STAGE{1'b0}} &&
                          key_valid[1] == {POINTS{1'b0}} && key_valid[2] == {POINTS{1'b0}} &&
                          key_valid[3] == {POINTS{1'b0}} && key_valid[4] == {POINTS{1'b0}};

  // ==========================================================================
  // Accumulate
  // ==========================================================================
  // A bank word is written four cycles after its read, so a read can miss
  // the sums of the three slots before it. Those sums are forwarded by bank
  // and address, the newest first.
  wire [7:0][63:0]          bank_rdata;
  reg  [POINTS-1:0][63:0]   read_q;
  reg  [POINTS-1:0][63:0]   sum_q;
  reg  [POINTS-1:0][63:0]   sum_d1;
  reg  [POINTS-1:0][63:0]   sum_d2;
  reg  [POINTS*SOURCES-1:0] forward_q;
  reg  [POINTS-1:0]         forward_none_q;
  reg  [POINTS*SOURCES-1:0] forward_next;
  reg  [POINTS-1:0][63:0]   read_next;
  wire [POINTS-1:0][63:0]   sum_next;
  reg  [POINTS-1:0][63:0]   base_value;
  reg  [63:0]               base;
  reg  [SOURCES-1:0]        match;
  reg                       newer;

  // Bank read data
  always @(*) begin
    for (int i = 0; i < POINTS; i = i + 1) begin
      read_next[i] = 64'b0;
      for (int k = 0; k < 8; k = k + 1) begin
        if (key_bank[2][i] == 3'(k)) begin
          read_next[i] = read_next[i] | bank_rdata[k];
        end
      end
    end
  end

  // Forward match
  always @(*) begin
    for (int i = 0; i < POINTS; i = i + 1) begin
      for (int k = 0; k < POINTS; k = k + 1) begin
        match[k]              = key_valid[3][k] && key_bank[3][k] == key_bank[2][i] && key_addr[3][k] == key_addr[2][i];
        match[POINTS + k]     = key_valid[4][k] && key_bank[4][k] == key_bank[2][i] && key_addr[4][k] == key_addr[2][i];
        match[2 * POINTS + k] = key_valid[5][k] && key_bank[5][k] == key_bank[2][i] && key_addr[5][k] == key_addr[2][i];
      end
      newer = 1'b0;
      for (int d = 0; d < 3; d = d + 1) begin
        for (int k = 0; k < POINTS; k = k + 1) begin
          forward_next[i * SOURCES + d * POINTS + k] = key_valid[2][i] && match[d * POINTS + k] && !newer;
        end
        for (int k = 0; k < POINTS; k = k + 1) begin
          newer = newer || match[d * POINTS + k];
        end
      end
    end
  end

  always @(posedge clk) begin
    read_q         <= read_next;
    forward_q      <= forward_next;
    for (int i = 0; i < POINTS; i = i + 1) begin
      forward_none_q[i] <= forward_next[i * SOURCES +: SOURCES] == {SOURCES{1'b0}};
    end
  end

  // Add
  always @(*) begin
    base = 64'b0;
    for (int i = 0; i < POINTS; i = i + 1) begin
      base = {64{forward_none_q[i]}} & read_q[i];
      for (int k = 0; k < POINTS; k = k + 1) begin
        base = base | ({64{forward_q[i * SOURCES + k]}} & sum_q[k])
                    | ({64{forward_q[i * SOURCES + POINTS + k]}} & sum_d1[k])
                    | ({64{forward_q[i * SOURCES + 2 * POINTS + k]}} & sum_d2[k]);
      end
      base_value[i] = base;
    end
  end

  generate
    for (p = 0; p < POINTS; p = p + 1) begin : adder_gen
      grd_lane_adder #(.WIDTH(32)) u_add_re (
        .a   (base_value[p][31:0]),
        .b   ({{14{product_re[p][17]}}, product_re[p]}),
        .sum (sum_next[p][31:0])
      );

      grd_lane_adder #(.WIDTH(32)) u_add_im (
        .a   (base_value[p][63:32]),
        .b   ({{14{product_im[p][17]}}, product_im[p]}),
        .sum (sum_next[p][63:32])
      );
    end
  endgenerate

  always @(posedge clk) begin
    sum_q  <= sum_next;
    sum_d1 <= sum_q;
    sum_d2 <= sum_d1;
  end

  // ==========================================================================
  // Bank ports
  // ==========================================================================
  reg  [7:0]              bank_read_q;
  reg  [7:0][6:0]         bank_raddr_q;
  reg  [7:0]              bank_write_q;
  reg  [7:0][6:0]         bank_waddr_q;
  reg  [8*POINTS-1:0]     bank_wselect_q;
  reg  [7:0]              bank_read_next;
  reg  [7:0][6:0]         bank_raddr_next;
  reg  [7:0]              bank_write_next;
  reg  [7:0][6:0]         bank_waddr_next;
  reg  [8*POINTS-1:0]     bank_wselect_next;
  reg  [7:0][63:0]        bank_wdata;
  reg                     beat1_valid;
  reg                     beat1_group;
  reg  [6:0]              beat1_addr;
  reg                     beat1_last;

  // Read side: footprint cells, or one drain beat per credit
  always @(*) begin
    for (int b = 0; b < 8; b = b + 1) begin
      bank_read_next[b]  = beat_read && beat_count[0] == b[2];
      bank_raddr_next[b] = beat_count[7:1];
      for (int i = 0; i < POINTS; i = i + 1) begin
        if (point_valid[i] && point_bank[i] == 3'(b)) begin
          bank_read_next[b]  = 1'b1;
          bank_raddr_next[b] = point_addr[i];
        end
      end
    end
  end

  // Write side: sums, zeros behind the drain, or the clear sweep
  always @(*) begin
    for (int b = 0; b < 8; b = b + 1) begin
      bank_write_next[b]   = clearing || (beat1_valid && beat1_group == b[2]);
      bank_waddr_next[b]   = clearing ? clear_count : beat1_addr;
      bank_wselect_next[b * POINTS +: POINTS] = {POINTS{1'b0}};
      for (int i = 0; i < POINTS; i = i + 1) begin
        if (key_valid[3][i] && key_bank[3][i] == 3'(b)) begin
          bank_write_next[b]      = 1'b1;
          bank_waddr_next[b]      = key_addr[3][i];
          bank_wselect_next[b * POINTS + i] = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      bank_read_q  <= 8'b0;
      bank_write_q <= 8'b0;
    end else begin
      bank_read_q  <= bank_read_next;
      bank_write_q <= bank_write_next;
    end
  end

  always @(posedge clk) begin
    bank_raddr_q   <= bank_raddr_next;
    bank_waddr_q   <= bank_waddr_next;
    bank_wselect_q <= bank_wselect_next;
  end

  always @(*) begin
    for (int b = 0; b < 8; b = b + 1) begin
      bank_wdata[b] = 64'b0;
      for (int i = 0; i < POINTS; i = i + 1) begin
        bank_wdata[b] = bank_wdata[b] | ({64{bank_wselect_q[b * POINTS + i]}} & sum_q[i]);
      end
    end
  end

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : bank_gen
      grd_bank_ram u_bank (
        .clk           (clk),
        .read_enable   (bank_read_q[n]),
        .read_address  (bank_raddr_q[n]),
        .read_data     (bank_rdata[n]),
        .write_enable  (bank_write_q[n]),
        .write_address (bank_waddr_q[n]),
        .write_data    (bank_wdata[n])
      );
    end
  endgenerate

  // ==========================================================================
  // Drain
  // ==========================================================================
  reg         beat2_valid;
  reg         beat2_group;
  reg         beat2_last;
  reg         drain_valid_q;
  reg         drain_last_q;
  reg [255:0] drain_data_q;
  reg [8:0]   drain_tile_q;

  assign drain_end = beat2_valid && beat2_last;

  always @(posedge clk) begin
    if (!rst_q) begin
      beat1_valid   <= 1'b0;
      beat2_valid   <= 1'b0;
      drain_valid_q <= 1'b0;
      drain_last_q  <= 1'b0;
    end else begin
      beat1_valid   <= beat_read;
      beat2_valid   <= beat1_valid;
      drain_valid_q <= beat2_valid;
      drain_last_q  <= drain_end;
    end
  end

  always @(posedge clk) begin
    beat1_group <= beat_count[0];
    beat1_addr  <= beat_count[7:1];
    beat1_last  <= beat_count == 8'd255;
    beat2_group <= beat1_group;
    beat2_last  <= beat1_last;
  end

  always @(posedge clk) begin
    if (beat2_valid) begin
      drain_data_q <= beat2_group ? {bank_rdata[7], bank_rdata[6], bank_rdata[5], bank_rdata[4]}
                                  : {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};
      drain_tile_q <= open_tile;
    end
  end

  // ==========================================================================
  // Status outputs
  // ==========================================================================
  reg       credit_out_q;
  reg       done_q;
  reg [1:0] done_way_q;
  reg       busy_q;

  always @(posedge clk) begin
    if (!rst_q) begin
      credit_out_q <= 1'b0;
      done_q       <= 1'b0;
      busy_q       <= 1'b1;
    end else begin
      credit_out_q <= pop;
      done_q       <= read_select_q != 4'b0 && read_last_q;
      busy_q       <= iss_valid || issue_valid_q || head_valid || !pipeline_empty ||
                      state != ST_RUN || flush_pending || flush_q;
    end
  end

  always @(posedge clk) begin
    done_way_q <= read_way_q;
  end

  assign iss_credit   = credit_out_q;
  assign iss_done     = done_q;
  assign iss_done_way = done_way_q;
  assign iss_busy     = busy_q;
  assign drn_req      = drain_request_q;
  assign drn_valid    = drain_valid_q;
  assign drn_data     = drain_data_q;
  assign drn_last     = drain_last_q;
  assign drn_tile     = drain_tile_q;
  assign drn_cleared  = cleared_q;
  assign scan_out     = 4'b0;

endmodule
