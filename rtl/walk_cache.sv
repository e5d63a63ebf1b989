// Walk cache
module walk_cache
  import tsumebite_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // probe, and the ASID and VA of the probing walk
  input  logic         probe_valid,
  input  logic [4:0]   probe_index,
  input  logic [1:0]   probe_level,
  output logic         probe_ready,
  input  logic [11:0]  walk_asid,
  input  logic [47:21] walk_va,

  // probe result
  output logic         result_valid,
  output logic [4:0]   result_index,
  output logic [1:0]   result_level,
  output logic         result_hit,
  output logic [63:0]  result_data,

  // fill
  input  logic         fill_valid,
  input  logic [4:0]   fill_index,
  input  logic [1:0]   fill_level,
  input  logic [63:0]  fill_data,
  input  logic [11:0]  fill_asid,
  input  logic [47:21] fill_va,
  output logic         fill_hold,

  // walk starts, which drop the queued fills of their entries
  input  logic [1:0]   start_valid,
  input  logic [9:0]   start_index,

  // invalidation
  input  logic         inv_start,
  input  logic [1:0]   inv_type,
  input  logic [11:0]  inv_asid,
  input  logic [47:12] inv_page,
  output logic         inv_done,
  output logic         init_done
);

  // port operations
  localparam logic [2:0] OP_NONE        = 3'd0;
  localparam logic [2:0] OP_PROBE       = 3'd1;
  localparam logic [2:0] OP_FILL_READ   = 3'd2;
  localparam logic [2:0] OP_FILL_WRITE  = 3'd3;
  localparam logic [2:0] OP_SWEEP_READ  = 3'd4;
  localparam logic [2:0] OP_SWEEP_WRITE = 3'd5;
  localparam logic [2:0] OP_CLEAR       = 3'd6;

  // sweep modes
  localparam logic [1:0] SWEEP_IDLE  = 2'd0;
  localparam logic [1:0] SWEEP_CLEAR = 2'd1;
  localparam logic [1:0] SWEEP_READ  = 2'd2;
  localparam logic [1:0] SWEEP_DRAIN = 2'd3;

  // Level 0 is a level 2 entry, 1 a level 3 entry, 2 a level 4 entry
  function automatic logic [7:0] set_of(input logic [1:0] level, input logic [47:21] va);
    case (level)
      2'd0:    return va[28:21];
      2'd1:    return va[37:30];
      default: return va[46:39];
    endcase
  endfunction

  function automatic logic [18:0] tag_va_of(input logic [1:0] level, input logic [47:21] va);
    case (level)
      2'd0:    return va[47:29];
      2'd1:    return {9'd0, va[47:38]};
      default: return {18'd0, va[47]};
    endcase
  endfunction

  function automatic logic [33:0] tag_of(input logic [1:0] level, input logic [11:0] asid,
                                         input logic [47:21] va);
    return {tag_va_of(level, va), asid, level, 1'b1};
  endfunction

  // Match an entry whose region contains the page
  function automatic logic region_match(input logic [33:0] tag, input logic [7:0] set,
                                        input logic [47:21] page);
    if (tag[2:1] == 2'd3)
      return 1'b0;
    return set == set_of(tag[2:1], page) && tag[33:15] == tag_va_of(tag[2:1], page);
  endfunction

  // macro ports
  logic [7:0]  drive_address;
  logic [1:0]  drive_tag_enable;
  logic [1:0]  drive_tag_write;
  logic [1:0]  drive_data_enable;
  logic [1:0]  drive_data_write;
  logic [33:0] drive_tag_word;
  logic [63:0] drive_data_word;
  logic [33:0] tag_read [2];
  logic [63:0] data_read [2];

  for (genvar way = 0; way < 2; way++) begin : g_way
    sram_256x34 u_tag (
      .clk   (clk),
      .ce    (drive_tag_enable[way]),
      .we    (drive_tag_write[way]),
      .addr  (drive_address),
      .wdata (drive_tag_word),
      .rdata (tag_read[way])
    );

    sram_256x64 u_data (
      .clk   (clk),
      .ce    (drive_data_enable[way]),
      .we    (drive_data_write[way]),
      .addr  (drive_address),
      .wdata (drive_data_word),
      .rdata (data_read[way])
    );
  end

  // stage registers: drive, macro out, compare result
  logic [2:0]  drive_op;
  logic [4:0]  drive_index;
  logic [1:0]  drive_level;

  logic [2:0]  macro_op;
  logic [7:0]  macro_set;
  logic [4:0]  macro_index;
  logic [1:0]  macro_level;
  logic [33:0] macro_tag;
  logic [63:0] macro_data;

  logic [2:0]  compare_op;
  logic [7:0]  compare_set;
  logic [33:0] compare_tag;
  logic        compare_skip;
  logic        compare_way;
  logic [1:0]  compare_match;

  // invalidation arguments and sweep state
  logic        inv_pending;
  logic [1:0]  inv_type_q;
  logic [11:0] inv_asid_q;
  logic [47:21] inv_page_q;
  logic [1:0]  sweep_mode;
  logic [7:0]  sweep_set;
  logic        sweep_for_init;

  // fill queue
  localparam int FILL_DEPTH = 4;

  logic [1:0]            fill_read_pointer;
  logic [1:0]            fill_write_pointer;
  logic [2:0]            fill_count;
  logic [FILL_DEPTH-1:0] fill_live;
  logic [4:0]            fill_index_q [FILL_DEPTH];
  logic [1:0]            fill_level_q [FILL_DEPTH];
  logic [63:0]           fill_data_q [FILL_DEPTH];
  logic [1:0]            fill_head_level;
  logic [63:0]           fill_head_data;
  logic                  fill_pending;
  logic [11:0]           fill_asid_q [FILL_DEPTH];
  logic [47:21]          fill_va_q [FILL_DEPTH];
  logic [11:0]           fill_head_asid;
  logic [47:21]          fill_head_va;
  logic                  fill_push;
  logic                  fill_pop;

  logic [7:0]  lfsr;

  // Hold probes and drop fills from the cycle after an invalidation starts until its sweep ends,
  // so that a walk allocated after the start never reads an entry the sweep has not yet seen.
  // A fill write issued before then lands ahead of the sweep's first access.
  logic kill_fill;
  assign kill_fill = inv_pending || sweep_mode != SWEEP_IDLE;

  // Schedule the port: pending writes, sweep, fill read, probe. A probe waits while a fill is queued
  // or between its read and its write, so that it sees every fill queued before it.
  logic fill_write_due;
  logic sweep_write_due;
  logic issue_clear;
  logic issue_sweep_read;
  logic issue_fill_read;
  logic issue_probe;
  logic fill_set_busy;

  // Hold a fill read while an earlier fill of its set is read and not yet written, so that the
  // second one sees the way the first one takes
  assign fill_set_busy = (drive_op == OP_FILL_READ && drive_address == set_of(fill_head_level, fill_head_va))
                         || (macro_op == OP_FILL_READ && macro_set == set_of(fill_head_level, fill_head_va));

  assign fill_write_due   = compare_op == OP_FILL_READ && !compare_skip && !kill_fill;
  assign sweep_write_due  = compare_op == OP_SWEEP_READ && compare_match != 2'b00;
  assign issue_clear      = sweep_mode == SWEEP_CLEAR && !fill_write_due && !sweep_write_due;
  assign issue_sweep_read = sweep_mode == SWEEP_READ && !fill_write_due && !sweep_write_due;
  assign issue_fill_read  = fill_pending && !kill_fill && !fill_write_due && !sweep_write_due
                            && !fill_set_busy;
  assign probe_ready      = init_done && !kill_fill && !fill_write_due && !sweep_write_due
                            && !fill_pending && drive_op != OP_FILL_READ && macro_op != OP_FILL_READ;
  assign issue_probe      = probe_valid && probe_ready;

  // Load the drive registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drive_op          <= OP_NONE;
      drive_tag_enable  <= 2'b00;
      drive_tag_write   <= 2'b00;
      drive_data_enable <= 2'b00;
      drive_data_write  <= 2'b00;
    end else if (fill_write_due) begin
      drive_op          <= OP_FILL_WRITE;
      drive_tag_enable  <= {compare_way, !compare_way};
      drive_tag_write   <= {compare_way, !compare_way};
      drive_data_enable <= {compare_way, !compare_way};
      drive_data_write  <= {compare_way, !compare_way};
    end else if (sweep_write_due) begin
      drive_op          <= OP_SWEEP_WRITE;
      drive_tag_enable  <= compare_match;
      drive_tag_write   <= compare_match;
      drive_data_enable <= 2'b00;
      drive_data_write  <= 2'b00;
    end else if (issue_clear) begin
      drive_op          <= OP_CLEAR;
      drive_tag_enable  <= 2'b11;
      drive_tag_write   <= 2'b11;
      drive_data_enable <= 2'b00;
      drive_data_write  <= 2'b00;
    end else if (issue_sweep_read || issue_fill_read) begin
      drive_op          <= issue_sweep_read ? OP_SWEEP_READ : OP_FILL_READ;
      drive_tag_enable  <= 2'b11;
      drive_tag_write   <= 2'b00;
      drive_data_enable <= 2'b00;
      drive_data_write  <= 2'b00;
    end else if (issue_probe) begin
      drive_op          <= OP_PROBE;
      drive_tag_enable  <= 2'b11;
      drive_tag_write   <= 2'b00;
      drive_data_enable <= 2'b11;
      drive_data_write  <= 2'b00;
    end else begin
      drive_op          <= OP_NONE;
      drive_tag_enable  <= 2'b00;
      drive_tag_write   <= 2'b00;
      drive_data_enable <= 2'b00;
      drive_data_write  <= 2'b00;
    end
  end

  // A read carries its compare tag, and a fill read its data, in the write word registers
  always_ff @(posedge clk) begin
    if (fill_write_due || sweep_write_due)
      drive_address <= compare_set;
    else if (issue_clear || issue_sweep_read)
      drive_address <= sweep_set;
    else if (issue_fill_read)
      drive_address <= set_of(fill_head_level, fill_head_va);
    else
      drive_address <= set_of(probe_level, walk_va);

    if (fill_write_due)
      drive_tag_word <= compare_tag;
    else if (issue_fill_read)
      drive_tag_word <= tag_of(fill_head_level, fill_head_asid, fill_head_va);
    else if (issue_probe)
      drive_tag_word <= tag_of(probe_level, walk_asid, walk_va);
    else
      drive_tag_word <= 34'd0;

    if (fill_write_due)
      drive_data_word <= result_data;
    else if (issue_fill_read)
      drive_data_word <= fill_head_data;

    drive_index <= probe_index;
    drive_level <= probe_level;
  end

  // Carry the operation past the macro
  always_ff @(posedge clk) begin
    if (!rst_n)
      macro_op <= OP_NONE;
    else
      macro_op <= drive_op;
  end

  always_ff @(posedge clk) begin
    macro_set   <= drive_address;
    macro_tag   <= drive_tag_word;
    macro_index <= drive_index;
    macro_level <= drive_level;
    if (drive_op == OP_FILL_READ)
      macro_data <= drive_data_word;
  end

  // Compare both ways
  logic [1:0]  way_equal;
  logic [1:0]  way_valid;
  logic [1:0]  way_swept;
  logic        fill_way;

  for (genvar way = 0; way < 2; way++) begin : g_compare
    assign way_equal[way] = tag_read[way] == macro_tag;
    assign way_valid[way] = tag_read[way][0];
    assign way_swept[way] = way_valid[way] && tag_read[way][14:3] == inv_asid_q
                            && (inv_type_q == INV_ASID
                                || region_match(tag_read[way], macro_set, inv_page_q));
  end

  // Take the way that holds the tag, else an invalid way, else the LFSR's way
  always_comb begin
    if (way_equal[0])
      fill_way = 1'b0;
    else if (way_equal[1])
      fill_way = 1'b1;
    else if (!way_valid[0])
      fill_way = 1'b0;
    else if (!way_valid[1])
      fill_way = 1'b1;
    else
      fill_way = lfsr[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_op <= OP_NONE;
    else
      compare_op <= macro_op;
  end

  always_ff @(posedge clk) begin
    compare_set   <= macro_set;
    compare_tag   <= macro_tag;
    compare_skip  <= way_equal != 2'b00;
    compare_way   <= fill_way;
    compare_match <= macro_op == OP_SWEEP_READ ? way_swept : 2'b00;
  end

  // Return the probe result, or keep a fill's data until its write is issued
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= macro_op == OP_PROBE;
  end

  always_ff @(posedge clk) begin
    if (macro_op == OP_PROBE) begin
      result_index <= macro_index;
      result_level <= macro_level;
      result_hit   <= way_equal != 2'b00;
      result_data  <= way_equal[0] ? data_read[0] : data_read[1];
    end else if (macro_op == OP_FILL_READ) begin
      result_data  <= macro_data;
    end
  end

  // Queue the fills in arrival order until their reads are issued
  // Each fill keeps its walk's ASID and VA, so the set compare of the head starts at flops. A fill
  // whose walk entry is restarted before its read is issued is dropped, and a dropped head is popped
  // without a read.
  assign fill_push          = fill_valid && !kill_fill;
  assign fill_pop           = fill_count != 3'd0 && (issue_fill_read || !fill_live[fill_read_pointer]);
  assign fill_pending       = fill_count != 3'd0 && fill_live[fill_read_pointer];
  assign fill_head_level    = fill_level_q[fill_read_pointer];
  assign fill_head_data     = fill_data_q[fill_read_pointer];
  assign fill_head_asid     = fill_asid_q[fill_read_pointer];
  assign fill_head_va       = fill_va_q[fill_read_pointer];

  // Hold the read data unless four more fills fit, because three beats may already be past the
  // registered axi_rready and it admits one more before the hold reaches it
  assign fill_hold = fill_count > 3'(FILL_DEPTH - 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count         <= 3'd0;
      fill_read_pointer  <= 2'd0;
      fill_write_pointer <= 2'd0;
    end else if (kill_fill) begin
      fill_count         <= 3'd0;
      fill_read_pointer  <= fill_write_pointer;
    end else begin
      fill_count <= fill_count + 3'(fill_push) - 3'(fill_pop);
      if (fill_push)
        fill_write_pointer <= fill_write_pointer + 2'd1;
      if (fill_pop)
        fill_read_pointer <= fill_read_pointer + 2'd1;
    end
  end

  for (genvar slot = 0; slot < FILL_DEPTH; slot++) begin : g_fill
    logic        load;
    logic        restart;
    logic        load_clk;
    logic        live_r;
    logic [4:0]  index_r;
    logic [1:0]  level_r;
    logic [63:0] data_r;
    logic [11:0] asid_r;
    logic [47:21] va_r;

    assign load    = fill_push && fill_write_pointer == 2'(slot);
    assign restart = (start_valid[0] && start_index[4:0] == fill_index_q[slot])
                     || (start_valid[1] && start_index[9:5] == fill_index_q[slot]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        live_r <= 1'b0;
      else if (load)
        live_r <= 1'b1;
      else if (restart)
        live_r <= 1'b0;
    end

    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (load_clk)
    );

    always_ff @(posedge load_clk) begin
      index_r <= fill_index;
      level_r <= fill_level;
      data_r  <= fill_data;
      asid_r  <= fill_asid;
      va_r    <= fill_va;
    end

    assign fill_live[slot]    = live_r;
    assign fill_index_q[slot] = index_r;
    assign fill_level_q[slot] = level_r;
    assign fill_data_q[slot]  = data_r;
    assign fill_asid_q[slot]  = asid_r;
    assign fill_va_q[slot]    = va_r;
  end

  // Latch the invalidation arguments
  always_ff @(posedge clk) begin
    if (inv_start) begin
      inv_type_q <= inv_type;
      inv_asid_q <= inv_asid;
      inv_page_q <= inv_page[47:21];
    end
  end

  // Sweep every set after reset and on an invalidation
  logic sweep_last;
  logic drain_empty;

  assign sweep_last  = sweep_set == 8'd255;
  assign drain_empty = drive_op != OP_SWEEP_READ && drive_op != OP_SWEEP_WRITE
                       && macro_op != OP_SWEEP_READ && !sweep_write_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_mode     <= SWEEP_CLEAR;
      sweep_set      <= 8'd0;
      sweep_for_init <= 1'b1;
      init_done      <= 1'b0;
      inv_pending    <= 1'b0;
      inv_done       <= 1'b0;
    end else begin
      inv_done <= 1'b0;
      if (inv_start)
        inv_pending <= 1'b1;

      case (sweep_mode)
        SWEEP_IDLE: begin
          if (inv_pending) begin
            inv_pending <= 1'b0;
            sweep_set   <= 8'd0;
            if (inv_type_q == INV_CONTEXT)
              inv_done <= 1'b1;
            else if (inv_type_q == INV_ALL)
              sweep_mode <= SWEEP_CLEAR;
            else
              sweep_mode <= SWEEP_READ;
          end
        end
        SWEEP_CLEAR: begin
          if (issue_clear) begin
            sweep_set <= sweep_set + 8'd1;
            if (sweep_last) begin
              sweep_mode     <= SWEEP_IDLE;
              sweep_for_init <= 1'b0;
              init_done      <= 1'b1;
              inv_done       <= !sweep_for_init;
            end
          end
        end
        SWEEP_READ: begin
          if (issue_sweep_read) begin
            sweep_set <= sweep_set + 8'd1;
            if (sweep_last)
              sweep_mode <= SWEEP_DRAIN;
          end
        end
        default: begin
          if (drain_empty) begin
            sweep_mode <= SWEEP_IDLE;
            inv_done   <= 1'b1;
          end
        end
      endcase
    end
  end

  // Step the replacement LFSR every cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      lfsr <= 8'h01;
    else
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
  end

endmodule
