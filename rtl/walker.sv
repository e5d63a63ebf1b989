// Page table walker
module walker
  import tsumebite_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // walk starts
  input  logic [1:0]         start_valid,
  input  logic [9:0]         start_index,
  input  logic [1:0]         start_kind,
  input  logic [79:0]        start_root,
  input  logic [WALKS-1:0]   entry_stale,

  // walk keys held in the walk table
  input  logic [WALKS*48-1:0] table_key,
  input  logic [WALKS-1:0]   table_kind,

  // merge compare narrowing
  output logic               narrow_valid,
  output logic [4:0]         narrow_index,
  output logic [1:0]         narrow_width,

  // walk end
  output logic               done_valid,
  output logic [4:0]         done_index,
  output logic [2:0]         done_status,
  output logic [1:0]         done_level,
  output logic [1:0]         done_reason,
  output logic [51:12]       done_pa,
  output logic [1:0]         done_size,
  output logic [15:0]        done_domain,
  output logic [11:0]        done_asid,
  output logic [51:12]       done_root,

  // walk cache invalidation
  input  logic               wc_inv_start,
  input  logic [1:0]         wc_inv_type,
  input  logic [11:0]        wc_inv_asid,
  input  logic [47:12]       wc_inv_page,
  output logic               wc_inv_done,
  output logic               wc_init_done,

  input  logic [51:12]       cfg_ctx_base,

  // AXI4 read
  output logic               axi_arvalid,
  input  logic               axi_arready,
  output logic [4:0]         axi_arid,
  output logic [51:0]        axi_araddr,
  output logic [7:0]         axi_arlen,
  input  logic               axi_rvalid,
  output logic               axi_rready,
  input  logic [4:0]         axi_rid,
  input  logic [63:0]        axi_rdata,
  input  logic [1:0]         axi_rresp,
  input  logic               axi_rlast
);

  // entry states
  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_PROBE   = 2'd1;
  localparam logic [1:0] STATE_FETCH   = 2'd2;
  localparam logic [1:0] STATE_WAIT    = 2'd3;

  // Three credits cover the read queue and the address register
  localparam logic [1:0] READ_CREDITS = 2'd3;

  // Grant the first request after the previous grant
  function automatic logic [WALKS-1:0] pick(input logic [WALKS-1:0] request, input logic [4:0] last);
    logic [WALKS-1:0] after;
    for (int i = 0; i < WALKS; i++)
      after[i] = request[i] && 5'(i) > last;
    if (after != '0)
      return after & (~after + 1'b1);
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [4:0] encode(input logic [WALKS-1:0] onehot);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < WALKS; i++)
      if (onehot[i])
        index = index | 5'(i);
    return index;
  endfunction

  // Level is the table level minus one (3 is level 4), key is VA[47:12] for a page walk and
  // {RID, PV, PASID} for a context fetch. A walk waits in STATE_WAIT for a probe or a read.
  logic [WALKS-1:0][1:0]  entry_state;
  logic [WALKS-1:0][1:0]  entry_level;
  logic [WALKS-1:0]       entry_narrow;
  logic [WALKS-1:0]       entry_narrow_deep;
  logic [WALKS-1:0]       entry_kind;
  logic [WALKS-1:0][36:0] entry_key;
  logic [WALKS-1:0][26:0] entry_va;
  logic [WALKS-1:0][11:0] entry_asid;
  logic [WALKS-1:0][39:0] entry_pointer;
  logic [WALKS-1:0]       entry_reading;
  logic [WALKS-1:0]       entry_blocked;

  // A page walk's read of a level 3 or level 2 entry is withdrawn a cycle after its grant while another
  // walk of the same ASID reads the entry of the same level for the same VA[47:30] (level 3) or
  // VA[47:21] (level 2), a read counting from the cycle after its grant to the check of its data. The
  // walk goes on once a read has ended: it probes the walk cache again at that level, where the fill of
  // the other read is by then, or, if it has read a pointer from memory already, asks for the read
  // again. No two walks therefore read one such entry at once.
  logic        request_valid;
  logic [4:0]  request_index;
  logic        request_kind;
  logic [1:0]  request_level;
  logic [36:0] request_key;
  logic [39:0] request_pointer;
  logic [11:0] request_asid;
  logic        request_conflict;
  logic        request_cancel;

  // Read kind, key and ASID from the walk table entry
  // The table writes them a cycle ahead of the start and keeps them until the entry is allocated again,
  // which is never earlier than three cycles after the walk end.
  for (genvar e = 0; e < WALKS; e++) begin : g_table
    assign entry_kind[e] = table_kind[e];
    assign entry_key[e]  = table_key[48*e +: 37];
    assign entry_va[e]   = table_key[48*e + 9 +: 27];
    assign entry_asid[e] = table_key[48*e + 36 +: 12];
  end

  // read data from the AXI master
  logic        beat_valid;
  logic [4:0]  beat_id;
  logic [63:0] beat_data;
  logic        beat_error;
  logic        beat_last;

  logic [1:0]  beat_level;
  logic        beat_kind;
  logic        beat_leaf_bit;
  logic        beat_leaf;
  logic        beat_reserved;

  // Look up the level and kind of the beat's walk
  always_comb begin
    beat_level = 2'd0;
    beat_kind  = 1'b0;
    for (int e = 0; e < WALKS; e++) begin
      if (beat_id == 5'(e)) begin
        beat_level = beat_level | entry_level[e];
        beat_kind  = beat_kind | entry_kind[e];
      end
    end
  end

  // Check the entry against the level it was read for
  assign beat_leaf_bit = beat_data[PTE_LEAF];
  assign beat_leaf     = beat_level == 2'd0 || (beat_leaf_bit && (beat_level == 2'd1 || beat_level == 2'd2));
  assign beat_reserved = beat_data[6:2] != 5'd0 || beat_data[11:8] != 4'd0 || beat_data[63:52] != 12'd0
                         || (beat_leaf_bit && (beat_level == 2'd0 || beat_level == 2'd3))
                         || (beat_leaf_bit && beat_level == 2'd2 && beat_data[29:12] != 18'd0)
                         || (beat_leaf_bit && beat_level == 2'd1 && beat_data[20:12] != 9'd0);

  // checked beat
  logic        check_valid;
  logic [4:0]  check_index;
  logic        check_error;
  logic        check_last;
  logic [63:0] check_data;
  logic        check_kind;
  logic [1:0]  check_level;
  logic        check_leaf;
  logic        check_reserved;
  logic        check_context_reserved0;
  logic        check_context_reserved1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      check_index             <= beat_id;
      check_error             <= beat_error;
      check_last              <= beat_last;
      check_data              <= beat_data;
      check_kind              <= beat_kind;
      check_level             <= beat_level;
      check_leaf              <= beat_leaf;
      check_reserved          <= beat_reserved;
      check_context_reserved0 <= beat_data[CTX_RESERVED_MSB:CTX_RESERVED_LSB] != 11'd0;
      check_context_reserved1 <= beat_data[CTX_RESERVED1_MSB:CTX_RESERVED1_LSB] != 48'd0;
    end
  end

  // Look up the stale flag of the checked beat's walk
  logic check_stale;

  always_comb begin
    check_stale = 1'b0;
    for (int e = 0; e < WALKS; e++)
      if (check_index == 5'(e))
        check_stale = check_stale | entry_stale[e];
  end

  // Two holders keep beat 0 of a context fetch until its beat 1 arrives. A context fetch is
  // issued only with a free holder, so at most two are outstanding.
  logic [1:0]  holder_busy;
  logic [1:0]  holder_second;
  logic [4:0]  holder_index  [2];
  logic [39:0] holder_root   [2];
  logic [11:0] holder_asid   [2];
  logic [2:0]  holder_status [2];
  logic [1:0]  holder_reason [2];
  logic [1:0]  check_holder;
  logic        check_second;
  logic [39:0] check_root;
  logic [11:0] check_context_asid;
  logic [2:0]  check_status_before;
  logic [1:0]  check_reason_before;

  for (genvar h = 0; h < 2; h++) begin : g_holder_match
    assign check_holder[h] = holder_busy[h] && holder_index[h] == check_index;
  end

  always_comb begin
    check_second        = 1'b0;
    check_root          = 40'd0;
    check_context_asid  = 12'd0;
    check_status_before = 3'd0;
    check_reason_before = 2'd0;
    for (int h = 0; h < 2; h++) begin
      if (check_holder[h]) begin
        check_second        = check_second | holder_second[h];
        check_root          = check_root | holder_root[h];
        check_context_asid  = check_context_asid | holder_asid[h];
        check_status_before = check_status_before | holder_status[h];
        check_reason_before = check_reason_before | holder_reason[h];
      end
    end
  end

  // Decide the outcome of a table or context read
  logic        check_present;
  logic        check_write;
  logic [1:0]  read_state;
  logic [1:0]  read_level;
  logic        read_end;
  logic [2:0]  read_status;
  logic [1:0]  read_reason;
  logic [1:0]  read_size;
  logic        read_narrow;
  logic        read_fill;

  assign check_present = check_data[PTE_PRESENT];
  assign check_write   = check_data[PTE_WRITE];

  always_comb begin
    read_state  = STATE_WAIT;
    read_level  = check_level;
    read_end    = 1'b0;
    read_status = WALK_TRANSLATED;
    read_reason = REASON_NOT_PRESENT;
    read_size   = 2'd0;
    read_narrow = 1'b0;
    read_fill   = 1'b0;

    if (!check_kind) begin
      read_end = 1'b1;
      if (check_error) begin
        read_status = WALK_BUS_ERROR;
      end else if (!check_present) begin
        read_status = WALK_FAULT;
      end else if (check_reserved) begin
        read_status = WALK_FAULT;
        read_reason = REASON_RESERVED;
      end else if (check_leaf && !check_write) begin
        read_status = WALK_FAULT;
        read_reason = REASON_WRITE;
      end else if (check_leaf) begin
        read_size = check_level;
      end else begin
        read_end    = 1'b0;
        read_state  = STATE_FETCH;
        read_level  = check_level - 2'd1;
        read_narrow = check_level == 2'd2 || check_level == 2'd1;
      end
      read_fill = !check_error && check_present && !check_reserved && check_level != 2'd0;
    end else if (!check_second) begin
      // context beat 0, a single-beat reply is a bus error
      read_end = check_last;
      if (check_error || check_last)
        read_status = WALK_CTX_BUS_ERROR;
      else if (!check_present || check_context_reserved0)
        read_status = WALK_CTX_FAULT;
      else
        read_status = WALK_CTX_OK;
      read_reason = check_present ? REASON_RESERVED : REASON_NOT_PRESENT;
    end else begin
      // context beat 1
      read_end    = 1'b1;
      read_level  = 2'd0;
      read_reason = check_reason_before;
      if (check_error || check_status_before == WALK_CTX_BUS_ERROR) begin
        read_status = WALK_CTX_BUS_ERROR;
      end else if (check_status_before == WALK_CTX_FAULT) begin
        read_status = WALK_CTX_FAULT;
      end else if (check_context_reserved1) begin
        read_status = WALK_CTX_FAULT;
        read_reason = REASON_RESERVED;
      end else begin
        read_status = WALK_CTX_OK;
      end
    end

    if (read_end)
      read_state = STATE_IDLE;
  end

  // walk cache ports
  logic         probe_valid;
  logic [4:0]   probe_index;
  logic [1:0]   probe_level;
  logic         probe_ready;
  logic [11:0]  walk_asid;
  logic [47:21] walk_va;
  logic         cache_valid;
  logic [4:0]   cache_index;
  logic [1:0]   cache_level;
  logic         cache_hit;
  logic [63:0]  cache_data;
  logic         fill_valid;
  logic         fill_hold;

  // Fill levels 4, 3 and 2 unless the walk has gone stale
  assign fill_valid = check_valid && read_fill && !check_stale;

  // Decide the outcome of a walk cache probe
  logic       read_finish;
  logic [1:0] cache_table_level;
  logic       cache_leaf;
  logic [1:0] lookup_state;
  logic [1:0] lookup_level;
  logic       lookup_end;
  logic [2:0] lookup_status;
  logic       lookup_narrow;
  logic       lookup_finish;

  assign read_finish       = check_valid && read_end;
  assign cache_table_level = cache_level + 2'd1;
  assign cache_leaf        = cache_data[PTE_LEAF] && cache_table_level != 2'd3;

  // A leaf hit that meets a read ending in the same cycle probes again, because the walk end
  // port takes one walk per cycle.
  always_comb begin
    lookup_state  = STATE_FETCH;
    lookup_level  = cache_table_level;
    lookup_end    = 1'b0;
    lookup_status = cache_data[PTE_WRITE] ? WALK_TRANSLATED : WALK_FAULT;
    lookup_narrow = 1'b0;

    if (cache_hit && cache_leaf) begin
      lookup_end   = !read_finish;
      lookup_state = read_finish ? STATE_PROBE : STATE_IDLE;
    end else if (cache_hit) begin
      lookup_level  = cache_table_level - 2'd1;
      lookup_narrow = cache_table_level != 2'd3;
    end else if (cache_table_level != 2'd3) begin
      lookup_state  = STATE_PROBE;
      lookup_level  = cache_table_level + 2'd1;
    end
  end

  assign lookup_finish = cache_valid && lookup_end;

  // arbiters
  logic [WALKS-1:0] probe_request;
  logic [WALKS-1:0] fetch_request;
  logic [WALKS-1:0] narrow_request;
  logic [WALKS-1:0] probe_grant;
  logic [WALKS-1:0] fetch_grant;
  logic [WALKS-1:0] narrow_grant;
  logic [WALKS-1:0] check_select;
  logic [WALKS-1:0] cache_select;
  logic [1:0]       read_credits;
  logic             read_credit;

  // Keep the arbiter and entry state registers out of FSM extraction, which would rebuild their
  // many-input next-state logic as much larger tables
  (* fsm_encoding = "none" *) logic [4:0] probe_last;
  (* fsm_encoding = "none" *) logic [4:0] fetch_last;
  (* fsm_encoding = "none" *) logic [4:0] narrow_last;

  for (genvar e = 0; e < WALKS; e++) begin : g_request
    assign check_select[e]  = check_valid && check_index == 5'(e);
    assign cache_select[e]  = cache_valid && cache_index == 5'(e);
    assign probe_request[e] = entry_state[e] == STATE_PROBE && !entry_blocked[e];
    assign fetch_request[e] = entry_state[e] == STATE_FETCH && !entry_blocked[e]
                              && (entry_kind[e] == WALK_KIND_PAGE || holder_busy != 2'b11);
  end

  // Hold back a narrowing while its walk may end, so that it never follows the walk end
  assign narrow_request = entry_narrow & ~check_select & ~cache_select;

  assign probe_grant  = pick(probe_request, probe_last);
  assign fetch_grant  = read_credits != 2'd0 ? pick(fetch_request, fetch_last) : '0;
  assign narrow_grant = pick(narrow_request, narrow_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_last  <= 5'd0;
      fetch_last  <= 5'd0;
      narrow_last <= 5'd0;
    end else begin
      if (probe_valid && probe_ready)
        probe_last <= probe_index;
      if (fetch_grant != '0)
        fetch_last <= encode(fetch_grant);
      if (narrow_grant != '0)
        narrow_last <= encode(narrow_grant);
    end
  end

  // walk entries
  for (genvar e = 0; e < WALKS; e++) begin : g_entry
    logic start_second_slot;
    logic start_here;
    logic probe_here;
    logic cache_here;
    logic fetch_here;
    logic read_here;

    assign start_second_slot = start_valid[1] && start_index[9:5] == 5'(e);
    assign start_here        = (start_valid[0] && start_index[4:0] == 5'(e)) || start_second_slot;
    assign probe_here        = probe_grant[e] && probe_ready;
    assign cache_here        = cache_select[e];
    assign fetch_here        = fetch_grant[e];
    assign read_here         = check_select[e];

    logic        start_kind_here;
    logic [39:0] start_root_here;

    assign start_kind_here = start_second_slot ? start_kind[1]     : start_kind[0];
    assign start_root_here = start_second_slot ? start_root[79:40] : start_root[39:0];

    // state and narrowing
    (* fsm_encoding = "none" *) logic [1:0] state_q;
    logic       narrow_q;
    logic       narrow_deep_q;
    logic       reading_q;
    logic       blocked_q;
    logic       has_read_q;
    logic       reprobe_q;
    logic       reprobe_miss;
    logic       cancel_here;

    assign cancel_here = request_cancel && request_index == 5'(e);

    // A withdrawn walk that has read nothing probes the walk cache once more at the level it was to
    // read. A miss sends it back to that read with its pointer as it was, and a hit goes on below.
    assign reprobe_miss = reprobe_q && !cache_hit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q  <= STATE_IDLE;
        narrow_q <= 1'b0;
        reading_q <= 1'b0;
        blocked_q <= 1'b0;
        has_read_q <= 1'b0;
        reprobe_q <= 1'b0;
      end else begin
        if (start_here)
          state_q <= start_kind_here == WALK_KIND_CONTEXT ? STATE_FETCH : STATE_PROBE;
        else if (probe_here || fetch_here)
          state_q <= STATE_WAIT;
        else if (cancel_here)
          state_q <= has_read_q ? STATE_FETCH : STATE_PROBE;
        else if (cache_here)
          state_q <= reprobe_miss ? STATE_FETCH : lookup_state;
        else if (read_here)
          state_q <= read_state;

        // A page walk's read is in flight from its grant until its check, unless withdrawn
        if (fetch_here)
          reading_q <= entry_kind[e] == WALK_KIND_PAGE;
        else if (cancel_here || read_here)
          reading_q <= 1'b0;

        // A withdrawn walk goes on in the cycle after a read ends, or at once when that happens in the
        // cycle of the withdrawal or no read is in flight
        if (start_here)
          blocked_q <= 1'b0;
        else if (cancel_here && !check_valid)
          blocked_q <= 1'b1;
        else if (check_valid || entry_reading == '0)
          blocked_q <= 1'b0;

        // A walk that has read a pointer from memory follows it; one that has read nothing probes again.
        // A leaf hit that meets a read end probes the same level again and stays a single probe.
        if (start_here)
          has_read_q <= 1'b0;
        else if (read_here)
          has_read_q <= 1'b1;

        if (start_here)
          reprobe_q <= 1'b0;
        else if (cancel_here)
          reprobe_q <= !has_read_q;
        else if (cache_here && !(cache_hit && cache_leaf && read_finish))
          reprobe_q <= 1'b0;

        // Drop a narrowing not yet reported once the walk ends
        if (cache_here && lookup_narrow)
          narrow_q <= 1'b1;
        else if (read_here && read_narrow)
          narrow_q <= 1'b1;
        else if (narrow_grant[e] || (read_here && read_end))
          narrow_q <= 1'b0;
      end
    end

    // Width 2 follows a level 2 pointer, width 1 a level 3 pointer
    always_ff @(posedge clk) begin
      if (cache_here && lookup_narrow)
        narrow_deep_q <= cache_table_level == 2'd1;
      else if (read_here && read_narrow)
        narrow_deep_q <= check_level == 2'd1;
    end

    // level
    logic [1:0] level_q;

    always_ff @(posedge clk) begin
      if (start_here)
        level_q <= start_kind_here == WALK_KIND_CONTEXT ? 2'd0 : 2'd1;
      else if (cache_here && !reprobe_miss)
        level_q <= lookup_level;
      else if (read_here)
        level_q <= read_level;
    end

    // table pointer
    logic [39:0] pointer_q;
    logic        pointer_load;
    logic        pointer_clk;

    assign pointer_load = start_here || (cache_here && cache_hit && !cache_leaf) || (read_here && !check_kind);

    clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (pointer_load),
      .test_enable (scan_en),
      .gclk        (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (start_here)
        pointer_q <= start_root_here;
      else if (cache_here)
        pointer_q <= cache_data[PTE_ADDR_MSB:PTE_ADDR_LSB];
      else
        pointer_q <= check_data[PTE_ADDR_MSB:PTE_ADDR_LSB];
    end

    assign entry_state[e]       = state_q;
    assign entry_reading[e]     = reading_q;
    assign entry_blocked[e]     = blocked_q;
    assign entry_level[e]       = level_q;
    assign entry_narrow[e]      = narrow_q;
    assign entry_narrow_deep[e] = narrow_deep_q;
    assign entry_pointer[e]     = pointer_q;
  end

  // Probe the walk cache, level 2 entry first
  logic [1:0] probe_table_level;

  always_comb begin
    probe_table_level = 2'd0;
    for (int e = 0; e < WALKS; e++)
      if (probe_grant[e])
        probe_table_level = probe_table_level | entry_level[e];
  end

  assign probe_valid = probe_grant != '0;
  assign probe_index = encode(probe_grant);
  assign probe_level = probe_table_level - 2'd1;

  // Read the ASID and VA of the probing walk, and those of the filling walk for the fill queue
  logic [11:0]  fill_asid;
  logic [47:21] fill_va;

  always_comb begin
    walk_asid = 12'd0;
    walk_va   = 27'd0;
    fill_asid = 12'd0;
    fill_va   = 27'd0;
    for (int e = 0; e < WALKS; e++) begin
      if (probe_grant[e]) begin
        walk_asid = walk_asid | entry_asid[e];
        walk_va   = walk_va | entry_va[e];
      end
      if (check_index == 5'(e)) begin
        fill_asid = entry_asid[e];
        fill_va   = entry_va[e];
      end
    end
  end

  walk_cache u_walk_cache (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .probe_valid        (probe_valid),
    .probe_index        (probe_index),
    .probe_level        (probe_level),
    .probe_ready        (probe_ready),
    .walk_asid          (walk_asid),
    .walk_va            (walk_va),
    .result_valid       (cache_valid),
    .result_index       (cache_index),
    .result_level       (cache_level),
    .result_hit         (cache_hit),
    .result_data        (cache_data),
    .fill_valid         (fill_valid),
    .fill_index         (check_index),
    .fill_level         (check_level - 2'd1),
    .fill_data          (check_data),
    .fill_asid          (fill_asid),
    .fill_va            (fill_va),
    .fill_hold          (fill_hold),
    .start_valid        (start_valid),
    .start_index        (start_index),
    .inv_start          (wc_inv_start),
    .inv_type           (wc_inv_type),
    .inv_asid           (wc_inv_asid),
    .inv_page           (wc_inv_page),
    .inv_done           (wc_inv_done),
    .init_done          (wc_init_done)
  );

  // Select the entry that issues the next read
  logic        fetch_kind;
  logic [1:0]  fetch_level;
  logic [36:0] fetch_key;
  logic [39:0] fetch_pointer;
  logic [11:0] fetch_asid;

  always_comb begin
    fetch_kind    = 1'b0;
    fetch_level   = 2'd0;
    fetch_key     = 37'd0;
    fetch_pointer = 40'd0;
    fetch_asid    = 12'd0;
    for (int e = 0; e < WALKS; e++) begin
      if (fetch_grant[e]) begin
        fetch_kind    = fetch_kind | entry_kind[e];
        fetch_level   = fetch_level | entry_level[e];
        fetch_key     = fetch_key | entry_key[e];
        fetch_pointer = fetch_pointer | entry_pointer[e];
        fetch_asid    = fetch_asid | entry_asid[e];
      end
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= fetch_grant != '0;
  end

  always_ff @(posedge clk) begin
    if (fetch_grant != '0) begin
      request_index   <= encode(fetch_grant);
      request_kind    <= fetch_kind;
      request_level   <= fetch_level;
      request_key     <= fetch_key;
      request_pointer <= fetch_pointer;
      request_asid    <= fetch_asid;
    end
  end

  // Withdraw a level 3 or level 2 read that another walk of the same region is making, and give its
  // credit back
  logic [WALKS-1:0] entry_conflict;

  for (genvar x = 0; x < WALKS; x++) begin : g_conflict
    logic [26:0] va;
    assign va = entry_va[x];
    assign entry_conflict[x] = entry_reading[x] && request_index != 5'(x) && entry_level[x] == request_level
                               && entry_asid[x] == request_asid && va[26:9] == request_key[35:18]
                               && (request_level == 2'd2 || va[8:0] == request_key[17:9]);
  end

  assign request_conflict = entry_conflict != '0;

  assign request_cancel = request_valid && request_kind == WALK_KIND_PAGE
                          && (request_level == 2'd2 || request_level == 2'd1) && request_conflict;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_credits <= READ_CREDITS;
    else
      read_credits <= read_credits - 2'(fetch_grant != '0) + 2'(read_credit) + 2'(request_cancel);
  end

  // Take a free holder for a context fetch, and release it at its last beat
  logic holder_take;
  logic holder_free_index;

  assign holder_take       = fetch_grant != '0 && fetch_kind == WALK_KIND_CONTEXT;
  assign holder_free_index = holder_busy[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holder_busy <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (holder_take && holder_free_index == 1'(h))
          holder_busy[h] <= 1'b1;
        else if (read_finish && check_holder[h])
          holder_busy[h] <= 1'b0;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_holder
    always_ff @(posedge clk) begin
      if (holder_take && holder_free_index == 1'(h)) begin
        holder_index[h]  <= encode(fetch_grant);
        holder_second[h] <= 1'b0;
      end else if (check_valid && check_holder[h]) begin
        holder_second[h] <= 1'b1;
        holder_root[h]   <= check_data[CTX_ROOT_MSB:CTX_ROOT_LSB];
        holder_asid[h]   <= check_data[CTX_ASID_MSB:CTX_ASID_LSB];
        holder_status[h] <= read_status;
        holder_reason[h] <= read_reason;
      end
    end
  end

  // Form the entry address, or CTX_BASE + key * 16 for a context fetch
  logic [8:0]   request_table_index;
  logic [51:3]  request_address;
  logic [51:12] context_page;
  logic [29:0]  context_low;
  logic [10:0]  context_high_next;

  always_comb begin
    case (request_level)
      2'd3:    request_table_index = request_key[35:27];
      2'd2:    request_table_index = request_key[26:18];
      2'd1:    request_table_index = request_key[17:9];
      default: request_table_index = request_key[8:0];
    endcase
  end

  // Add the key to the low base bits and select the upper bits by the carry, because the key is
  // late and the base is static
  assign context_low       = {1'b0, cfg_ctx_base[40:12]} + {1'b0, request_key[36:8]};
  assign context_high_next = cfg_ctx_base[51:41] + 11'd1;
  assign context_page      = {context_low[29] ? context_high_next : cfg_ctx_base[51:41], context_low[28:0]};
  assign request_address = request_kind == WALK_KIND_CONTEXT ? {context_page, request_key[7:0], 1'b0}
                                                            : {request_pointer, request_table_index};

  axi_read_master u_axi (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (request_valid && !request_cancel),
    .req_id      (request_index),
    .req_addr    (request_address),
    .req_burst   (request_kind),
    .req_credit  (read_credit),
    .r_hold      (fill_hold),
    .r_valid     (beat_valid),
    .r_id        (beat_id),
    .r_data      (beat_data),
    .r_error     (beat_error),
    .r_last      (beat_last),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  // Report the walk end of a read, else that of a walk cache leaf
  always_ff @(posedge clk) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else
      done_valid <= read_finish || lookup_finish;
  end

  always_ff @(posedge clk) begin
    if (read_finish) begin
      done_index  <= check_index;
      done_status <= read_status;
      done_level  <= read_level;
      done_reason <= read_reason;
      done_pa     <= check_kind == WALK_KIND_CONTEXT ? check_root : check_data[PTE_ADDR_MSB:PTE_ADDR_LSB];
      done_size   <= read_size;
      done_domain <= check_data[CTX_DOMAIN_MSB:CTX_DOMAIN_LSB];
      done_asid   <= check_context_asid;
    end else if (lookup_finish) begin
      done_index  <= cache_index;
      done_status <= lookup_status;
      done_level  <= cache_table_level;
      done_reason <= REASON_WRITE;
      done_pa     <= cache_data[PTE_ADDR_MSB:PTE_ADDR_LSB];
      done_size   <= cache_table_level;
    end
  end

  assign done_root = done_pa;

  // Report one narrowing per cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      narrow_valid <= 1'b0;
    else
      narrow_valid <= narrow_grant != '0;
  end

  always_ff @(posedge clk) begin
    if (narrow_grant != '0) begin
      narrow_index <= encode(narrow_grant);
      narrow_width <= (narrow_grant & entry_narrow_deep) != '0 ? 2'd2 : 2'd1;
    end
  end

endmodule
