// Walk table and merge check
module walk_table
  import tsumebite_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Writes in stage R, for the early compare
  input  logic [1:0]                    r_valid,
  input  logic [1:0]                    r_kind,
  input  logic [95:0]                   r_key,

  // Misses in stage T
  input  logic [1:0]                    t_request,
  input  logic [1:0]                    t_kind,
  input  logic [95:0]                   t_key,
  input  logic [79:0]                   t_root,
  output logic [1:0]                    t_stall,
  output logic [1:0]                    t_take,
  output logic [2*WALK_INDEX_WIDTH-1:0] t_index,
  output logic [1:0]                    t_same_2m,
  output logic [1:0]                    t_same_4k,
  output logic [79:0]                   t_take_pa,
  output logic [3:0]                    t_take_size,

  // Walk starts
  output logic [1:0]                    start_valid,
  output logic [2*WALK_INDEX_WIDTH-1:0] start_index,
  output logic [1:0]                    start_kind,
  output logic [79:0]                   start_root,
  output logic [WALKS-1:0]              entry_stale,
  output logic [WALKS*48-1:0]           entry_key,
  output logic [WALKS-1:0]              entry_kind,

  // Walker reports
  input  logic                          narrow_valid,
  input  logic [WALK_INDEX_WIDTH-1:0]   narrow_index,
  input  logic [1:0]                    narrow_width,
  input  logic                          done_valid,
  input  logic [WALK_INDEX_WIDTH-1:0]   done_index,
  input  logic [2:0]                    done_status,
  input  logic [1:0]                    done_level,
  input  logic [1:0]                    done_reason,
  input  logic [51:12]                  done_pa,
  input  logic [1:0]                    done_size,
  input  logic [15:0]                   done_domain,
  input  logic [11:0]                   done_asid,
  input  logic [51:12]                  done_root,

  // Invalidation and page responses
  input  logic                          inv_start,
  input  logic                          sweeping,
  input  logic                          sweep_next,
  input  logic                          prs_success,

  // Narrowing told to the waiting writes
  output logic                          narrowed_valid,
  output logic [WALK_INDEX_WIDTH-1:0]   narrowed_index,
  output logic [1:0]                    narrowed_width,

  // Walk end broadcast
  output logic                          wdone_valid,
  output logic [WALK_INDEX_WIDTH-1:0]   wdone_index,
  output logic [2:0]                    wdone_status,
  output logic [1:0]                    wdone_level,
  output logic [1:0]                    wdone_reason,
  output logic [47:12]                  wdone_va,
  output logic                          wdone_pre_response,
  output logic [51:12]                  wdone_pa,
  output logic [1:0]                    wdone_size,
  output logic [15:0]                   wdone_domain,
  output logic [11:0]                   wdone_asid,
  output logic [51:12]                  wdone_root,
  output logic                          ctx_fill_next,
  output logic [36:0]                   ctx_fill_next_key,

  // IOTLB fill
  output logic                          fill_valid,
  output logic [1:0]                    fill_bank,
  output logic [6:0]                    fill_set,
  output logic [63:0]                   fill_tag,
  output logic [63:0]                   fill_data
);

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_WALKING = 2'd1;
  localparam logic [1:0] ENTRY_DONE = 2'd2;
  localparam logic [1:0] ENTRY_HOLD = 2'd3;

  // Entries
  logic [1:0]  state_q [WALKS];
  logic        kind_q [WALKS];
  logic [47:0] key_q [WALKS];
  logic [1:0]  width_q [WALKS];
  logic        stale_q [WALKS];
  logic        pre_response_q [WALKS];
  logic        translated_q [WALKS];
  logic [39:0] pa_q [WALKS];
  logic [1:0]  size_q [WALKS];
  logic        hold_count_q [WALKS];

  // Early compare results, three parts per entry and port
  logic [2:0]  t_eq_q [2][WALKS];
  logic [2:0]  t_eq_next [2][WALKS];
  logic [1:0]  width_next [WALKS];
  logic [WALKS-1:0] wait_match_q [2];
  logic [WALKS-1:0] take_match_q [2];
  logic [2:0]  cross_eq_q;

  // Ports unpacked
  logic [47:0] r_key_port [2];
  logic [47:0] t_key_port [2];
  logic [39:0] t_root_port [2];

  // Decisions
  logic [2:0]       r_eq [2][WALKS];
  logic [WALKS-1:0] r_match [2];
  logic [1:0]       state_next [WALKS];
  logic             stale_next [WALKS];
  logic             sweep_walk_q [WALKS];
  logic             sweep_walk_next [WALKS];
  logic [WALKS-1:0] waitable_next;
  logic [WALKS-1:0] takeable_next;
  logic [WALKS-1:0] free_vec;
  logic [WALKS-1:0] first_free;
  logic [WALKS-1:0] last_free;
  logic             free_any;
  logic             free_two;
  logic [WALKS-1:0] wait_sel [2];
  logic [WALKS-1:0] take_sel [2];
  logic [1:0]       wait_any;
  logic [1:0]       take_any;
  logic [1:0]       need_alloc;
  logic [1:0]       alloc;
  logic             cross_merge;
  logic [WALKS-1:0] alloc_vec [2];
  logic [1:0]       advance;
  logic [2:0]       rt_eq [2][2];
  logic [2:0]       rr_eq;
  logic [WALKS-1:0] hold_extend;
  logic [1:0]       start_width [2];
  logic             narrow_wider;

  // Broadcast register
  logic                        bcast_valid_q;
  logic [WALK_INDEX_WIDTH-1:0] bcast_index_q;
  logic [2:0]                  bcast_status_q;
  logic [1:0]                  bcast_level_q;
  logic [1:0]                  bcast_reason_q;
  logic [39:0]                 bcast_pa_q;
  logic [1:0]                  bcast_size_q;
  logic [15:0]                 bcast_domain_q;
  logic [11:0]                 bcast_asid_q;
  logic [39:0]                 bcast_root_q;
  logic [47:0]                 bcast_key_q;
  logic                        bcast_kind_q;
  logic                        bcast_stale_q;
  logic                        bcast_pre_response_q;
  logic [47:0]                 done_key;
  logic                        done_kind;
  logic                        done_stale;
  logic                        done_pre_response;

  // Compare two keys in three parts: ASID and VA[47:30], VA[29:21], VA[20:12]
  function automatic logic [2:0] key_compare(input logic [47:0] a, input logic a_kind,
                                             input logic [47:0] b, input logic b_kind);
    logic [2:0] eq;
    eq[0] = (a[47:18] == b[47:18]) && (a_kind == b_kind);
    eq[1] = a[17:9] == b[17:9];
    eq[2] = a[8:0] == b[8:0];
    return eq;
  endfunction

  // Apply the compare width of an entry
  function automatic logic width_match(input logic [2:0] eq, input logic [1:0] width);
    logic match;
    match = eq[0];
    if (width != 2'd0)
      match = match && eq[1];
    if (width == 2'd2)
      match = match && eq[2];
    return match;
  endfunction

  // Keep the lowest set bit, by a prefix tree
  function automatic logic [WALKS-1:0] lowest_one(input logic [WALKS-1:0] v);
    logic [WALKS-1:0] below;
    below = v << 1;
    for (int s = 1; s < WALKS; s = s * 2)
      below = below | (below << s);
    return v & ~below;
  endfunction

  // Keep the highest set bit
  function automatic logic [WALKS-1:0] highest_one(input logic [WALKS-1:0] v);
    logic [WALKS-1:0] above;
    above = v >> 1;
    for (int s = 1; s < WALKS; s = s * 2)
      above = above | (above >> s);
    return v & ~above;
  endfunction

  // Encode a one-hot vector
  function automatic logic [WALK_INDEX_WIDTH-1:0] encode(input logic [WALKS-1:0] onehot);
    logic [WALK_INDEX_WIDTH-1:0] index;
    index = '0;
    for (int e = 0; e < WALKS; e++)
      if (onehot[e])
        index = index | WALK_INDEX_WIDTH'(e);
    return index;
  endfunction

  // Build the PA of the write's 4 KB page from a leaf
  function automatic logic [39:0] page_pa(input logic [39:0] leaf_pa, input logic [1:0] size,
                                          input logic [17:0] va);
    logic [39:0] pa;
    pa = leaf_pa;
    if (size == SIZE_1G)
      pa[17:0] = va[17:0];
    if (size == SIZE_2M)
      pa[8:0] = va[8:0];
    return pa;
  endfunction

  // Split the port vectors
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      r_key_port[p] = r_key[48*p +: 48];
      t_key_port[p] = t_key[48*p +: 48];
      t_root_port[p] = t_root[40*p +: 40];
    end
  end

  // Compare stage R with the entries and with both T writes
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < WALKS; e++) begin
        r_eq[p][e] = key_compare(r_key_port[p], r_kind[p], key_q[e], kind_q[e]);
        r_match[p][e] = r_valid[p] && state_q[e] != ENTRY_FREE && width_match(r_eq[p][e], width_q[e]);
      end
      for (int q = 0; q < 2; q++)
        rt_eq[p][q] = key_compare(r_key_port[p], r_kind[p], t_key_port[q], t_kind[q]);
    end
    rr_eq = key_compare(r_key_port[0], r_kind[0], r_key_port[1], r_kind[1]);
  end

  // Classify the entries
  always_comb begin
    for (int e = 0; e < WALKS; e++) begin
      free_vec[e] = state_q[e] == ENTRY_FREE;
      hold_extend[e] = r_match[0][e] || r_match[1][e];
    end
    first_free = lowest_one(free_vec);
    last_free = highest_one(free_vec);
    free_any = |free_vec;
    free_two = free_any && (first_free != last_free);
  end

  // Start width of a new page walk: the levels that a walk of the same region has already found to
  // be pointers. An entry that is not free and not stale has its own levels read down to its width,
  // so a new walk in its 1 GB region starts at VA[47:21] once the entry compares VA[47:21] or
  // VA[47:12], and a new walk in its 2 MB region at VA[47:12] once the entry compares VA[47:12]. The
  // compare comes registered from stage R, so the start width depends on registers only. In the cycle
  // that an invalidation starts, the entries are about to turn stale, and a new walk starts wide.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      start_width[p] = 2'd0;
      if (t_kind[p] == WALK_KIND_CONTEXT) begin
        start_width[p] = 2'd2;
      end else if (!inv_start) begin
        for (int e = 0; e < WALKS; e++) begin
          if (state_q[e] != ENTRY_FREE && !stale_q[e] && kind_q[e] == WALK_KIND_PAGE && t_eq_q[p][e][0]) begin
            if (width_q[e] == 2'd2 && t_eq_q[p][e][1])
              start_width[p] = 2'd2;
            else if (width_q[e] != 2'd0 && start_width[p] == 2'd0)
              start_width[p] = 2'd1;
          end
        end
      end
    end
  end

  // Merge check in stage T
  // The compare results come registered from stage R, already cut to the entry's width and masked
  // by the entry's state, so the check and the allocation fit in the T cycle. The other port's miss
  // merges into port 0's allocation under that allocation's start width.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      wait_sel[p] = lowest_one(wait_match_q[p]);
      take_sel[p] = lowest_one(take_match_q[p]);
      wait_any[p] = |wait_match_q[p];
      take_any[p] = |take_match_q[p];
    end

    need_alloc[0] = t_request[0] && !take_any[0] && !wait_any[0];
    alloc[0] = need_alloc[0] && free_any;
    cross_merge = alloc[0] && t_kind[1] == t_kind[0]
                  && (t_kind[1] == WALK_KIND_PAGE ? width_match(cross_eq_q, start_width[0]) : (&cross_eq_q));
    need_alloc[1] = t_request[1] && !take_any[1] && !wait_any[1] && !cross_merge;
    alloc[1] = need_alloc[1] && (alloc[0] ? free_two : free_any);
    alloc_vec[0] = alloc[0] ? first_free : '0;
    alloc_vec[1] = alloc[1] ? last_free : '0;

    t_stall[0] = need_alloc[0] && !alloc[0];
    t_stall[1] = need_alloc[1] && !alloc[1];
    advance = ~t_stall;
  end

  // Report the merge outcome
  always_comb begin
    logic [WALKS-1:0]            pick;
    logic [39:0]                 pa;
    logic [1:0]                  size;
    logic [2:0]                  eq;
    for (int p = 0; p < 2; p++) begin
      pa = '0;
      size = '0;
      eq = '0;
      for (int e = 0; e < WALKS; e++) begin
        if (take_sel[p][e]) begin
          pa = pa | pa_q[e];
          size = size | size_q[e];
        end
        if (wait_sel[p][e])
          eq = eq | t_eq_q[p][e];
      end
      if (take_any[p])
        pick = take_sel[p];
      else if (wait_any[p])
        pick = wait_sel[p];
      else
        pick = alloc_vec[p];
      if (p == 1 && cross_merge && !take_any[1] && !wait_any[1]) begin
        pick = first_free;
        eq = cross_eq_q;
      end else if (!take_any[p] && !wait_any[p]) begin
        eq = 3'b111;
      end
      t_take[p] = take_any[p];
      t_index[WALK_INDEX_WIDTH*p +: WALK_INDEX_WIDTH] = encode(pick);
      t_same_2m[p] = eq[1];
      t_same_4k[p] = eq[2];
      t_take_pa[40*p +: 40] = page_pa(pa, size, t_key_port[p][17:0]);
      t_take_size[2*p +: 2] = size;
    end
  end

  // Carry the early compare into stage T
  // A write that moves into T takes its R compare, with the entries allocated in this cycle compared
  // against the T write that allocated them. A write held in T adds only the other port's allocation,
  // whose key it already holds compared in cross_eq_q.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < WALKS; e++) begin
        t_eq_next[p][e] = t_eq_q[p][e];
        if (advance[p]) begin
          if (alloc_vec[0][e])
            t_eq_next[p][e] = rt_eq[p][0];
          else if (alloc_vec[1][e])
            t_eq_next[p][e] = rt_eq[p][1];
          else
            t_eq_next[p][e] = r_eq[p][e];
        end else if (alloc_vec[1 - p][e]) begin
          t_eq_next[p][e] = cross_eq_q;
        end
      end
    end
  end

  // Register the compare as it stands and as the next cycle's merge candidates, which take the
  // entry's next width and state
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < WALKS; e++) begin
        t_eq_q[p][e] <= t_eq_next[p][e];
        if (!rst_n) begin
          wait_match_q[p][e] <= 1'b0;
          take_match_q[p][e] <= 1'b0;
        end else begin
          wait_match_q[p][e] <= width_match(t_eq_next[p][e], width_next[e]) && waitable_next[e];
          take_match_q[p][e] <= width_match(t_eq_next[p][e], width_next[e]) && takeable_next[e];
        end
      end
    end
    if (advance[0] && advance[1])
      cross_eq_q <= rr_eq;
    else if (advance[0])
      cross_eq_q <= rt_eq[0][1];
    else if (advance[1])
      cross_eq_q <= rt_eq[1][0];
  end

  // Step the entry states
  always_comb begin
    for (int e = 0; e < WALKS; e++) begin
      state_next[e] = state_q[e];
      case (state_q[e])
        ENTRY_FREE: begin
          if (alloc_vec[0][e] || alloc_vec[1][e])
            state_next[e] = ENTRY_WALKING;
        end
        ENTRY_WALKING: begin
          if (done_valid && done_index == WALK_INDEX_WIDTH'(e))
            state_next[e] = ENTRY_DONE;
        end
        ENTRY_DONE: begin
          if (fill_valid && bcast_index_q == WALK_INDEX_WIDTH'(e))
            state_next[e] = ENTRY_HOLD;
          else
            state_next[e] = ENTRY_FREE;
        end
        default: begin
          if (stale_q[e])
            state_next[e] = ENTRY_FREE;
          else if (!hold_count_q[e] && !hold_extend[e])
            state_next[e] = ENTRY_FREE;
        end
      endcase

      // Mark a page walk that starts during the sweep stale as well, since its root may come from a
      // context cached before the start, but let it take merges until the sweep ends
      stale_next[e] = stale_q[e];
      sweep_walk_next[e] = sweep_walk_q[e];
      if (alloc_vec[0][e] || alloc_vec[1][e]) begin
        sweep_walk_next[e] = !inv_start && sweeping
                             && (alloc_vec[0][e] ? t_kind[0] : t_kind[1]) == WALK_KIND_PAGE;
        stale_next[e] = inv_start || sweep_walk_next[e];
      end else if (inv_start && state_q[e] != ENTRY_FREE) begin
        stale_next[e] = 1'b1;
        sweep_walk_next[e] = 1'b0;
      end
    end
  end

  // Classify the entries for the next merge check
  always_comb begin
    logic kind_next;
    logic translated_next;
    for (int e = 0; e < WALKS; e++) begin
      if (alloc_vec[0][e])
        kind_next = t_kind[0];
      else if (alloc_vec[1][e])
        kind_next = t_kind[1];
      else
        kind_next = kind_q[e];
      if (done_valid && done_index == WALK_INDEX_WIDTH'(e))
        translated_next = done_status == WALK_TRANSLATED;
      else
        translated_next = translated_q[e];
      waitable_next[e] = state_next[e] == ENTRY_WALKING && (!stale_next[e] || (sweep_walk_next[e] && sweep_next));
      takeable_next[e] = (state_next[e] == ENTRY_DONE || state_next[e] == ENTRY_HOLD)
                         && kind_next == WALK_KIND_PAGE && translated_next && !stale_next[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WALKS; e++) begin
      if (!rst_n) begin
        state_q[e] <= ENTRY_FREE;
        stale_q[e] <= 1'b0;
        sweep_walk_q[e] <= 1'b0;
        pre_response_q[e] <= 1'b0;
        hold_count_q[e] <= 1'b0;
      end else begin
        state_q[e] <= state_next[e];
        stale_q[e] <= stale_next[e];
        sweep_walk_q[e] <= sweep_walk_next[e];
        hold_count_q[e] <= state_q[e] == ENTRY_DONE;

        if (alloc_vec[0][e] || alloc_vec[1][e])
          pre_response_q[e] <= 1'b0;
        else if (prs_success && state_q[e] == ENTRY_WALKING)
          pre_response_q[e] <= 1'b1;
      end
    end
  end

  // Start a walk at its start width, narrow the compare width as the walk reads down, and set it to
  // the leaf at its end. A walker report no narrower than the start width changes nothing.
  always_comb begin
    narrow_wider = 1'b0;
    for (int e = 0; e < WALKS; e++)
      if (narrow_index == WALK_INDEX_WIDTH'(e) && narrow_width > width_q[e])
        narrow_wider = 1'b1;
    for (int e = 0; e < WALKS; e++) begin
      width_next[e] = width_q[e];
      if (alloc_vec[0][e])
        width_next[e] = start_width[0];
      else if (alloc_vec[1][e])
        width_next[e] = start_width[1];
      else if (done_valid && done_index == WALK_INDEX_WIDTH'(e) && done_status == WALK_TRANSLATED)
        width_next[e] = done_size == SIZE_4K ? 2'd2 : (done_size == SIZE_2M ? 2'd1 : 2'd0);
      else if (narrow_valid && narrow_index == WALK_INDEX_WIDTH'(e) && state_q[e] == ENTRY_WALKING
               && narrow_width > width_q[e])
        width_next[e] = narrow_width;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WALKS; e++)
      width_q[e] <= width_next[e];
  end

  // Tell the pending buffer of each narrowing a cycle late, once the last write merged under the old
  // width is in the buffer, so that it looks up again every waiter the new width leaves out
  always_ff @(posedge clk) begin
    if (!rst_n)
      narrowed_valid <= 1'b0;
    else
      narrowed_valid <= narrow_valid && narrow_wider;
  end

  always_ff @(posedge clk) begin
    if (narrow_valid) begin
      narrowed_index <= narrow_index;
      narrowed_width <= narrow_width;
    end
  end

  // Load entry keys and results through gated clocks
  for (genvar e = 0; e < WALKS; e++) begin : gen_entry
    logic key_enable;
    logic key_clk;
    logic result_enable;
    logic result_clk;
    logic [47:0] key_r;
    logic        kind_r;
    logic        translated_r;
    logic [39:0] pa_r;
    logic [1:0]  size_r;

    assign key_enable = alloc_vec[0][e] || alloc_vec[1][e];
    assign result_enable = done_valid && done_index == WALK_INDEX_WIDTH'(e);

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_enable),
      .test_enable (scan_en),
      .gclk        (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (alloc_vec[0][e]) begin
        key_r <= t_key_port[0];
        kind_r <= t_kind[0];
      end else begin
        key_r <= t_key_port[1];
        kind_r <= t_kind[1];
      end
    end

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_enable),
      .test_enable (scan_en),
      .gclk        (result_clk)
    );

    always_ff @(posedge result_clk) begin
      translated_r <= done_status == WALK_TRANSLATED;
      pa_r <= done_pa;
      size_r <= done_size;
    end

    assign key_q[e] = key_r;
    assign kind_q[e] = kind_r;
    assign translated_q[e] = translated_r;
    assign pa_q[e] = pa_r;
    assign size_q[e] = size_r;
  end

  // Register walk starts for the walker
  always_ff @(posedge clk) begin
    if (!rst_n)
      start_valid <= '0;
    else
      start_valid <= alloc;
  end

  for (genvar p = 0; p < 2; p++) begin : gen_start
    logic                        start_clk;
    logic [WALK_INDEX_WIDTH-1:0] index_r;
    logic                        kind_r;
    logic [39:0]                 root_r;

    clock_gate u_start_gate (
      .clk         (clk),
      .enable      (alloc[p]),
      .test_enable (scan_en),
      .gclk        (start_clk)
    );

    always_ff @(posedge start_clk) begin
      index_r <= encode(alloc_vec[p]);
      kind_r <= t_kind[p];
      root_r <= t_root_port[p];
    end

    assign start_index[WALK_INDEX_WIDTH*p +: WALK_INDEX_WIDTH] = index_r;
    assign start_kind[p] = kind_r;
    assign start_root[40*p +: 40] = root_r;
  end

  // Lend the entries to the walker, which keeps no copy of its own
  always_comb begin
    for (int e = 0; e < WALKS; e++) begin
      entry_stale[e] = stale_q[e];
      entry_key[48*e +: 48] = key_q[e];
      entry_kind[e] = kind_q[e];
    end
  end

  // Register the walk end for one broadcast cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      bcast_valid_q <= 1'b0;
    else
      bcast_valid_q <= done_valid;
  end

  // Read the ending walk's entry ahead of the broadcast register
  // The entry is WALKING here, so its key holds and its flags take only this cycle's invalidation start
  // or page response. The broadcast then drives the IOTLB fill from flops, and the context cache
  // registers its own fill from the values sent a cycle ahead.
  always_comb begin
    done_key = '0;
    done_kind = 1'b0;
    done_stale = 1'b0;
    done_pre_response = 1'b0;
    for (int e = 0; e < WALKS; e++) begin
      if (done_index == WALK_INDEX_WIDTH'(e)) begin
        done_key = key_q[e];
        done_kind = kind_q[e];
        done_stale = stale_q[e] || inv_start;
        done_pre_response = pre_response_q[e] || prs_success;
      end
    end
    ctx_fill_next = done_valid && done_status == WALK_CTX_OK && !done_stale;
    ctx_fill_next_key = done_key[36:0];
  end

  logic bcast_clk;

  clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (done_valid),
    .test_enable (scan_en),
    .gclk        (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_index_q <= done_index;
    bcast_status_q <= done_status;
    bcast_level_q <= done_level;
    bcast_reason_q <= done_reason;
    bcast_pa_q <= done_pa;
    bcast_size_q <= done_size;
    bcast_domain_q <= done_domain;
    bcast_asid_q <= done_asid;
    bcast_root_q <= done_root;
    bcast_key_q <= done_key;
    bcast_kind_q <= done_kind;
    bcast_stale_q <= done_stale;
    bcast_pre_response_q <= done_pre_response;
  end

  always_comb begin
    wdone_valid = bcast_valid_q;
    wdone_index = bcast_index_q;
    wdone_status = bcast_status_q;
    wdone_level = bcast_level_q;
    wdone_reason = bcast_reason_q;
    wdone_va = bcast_key_q[35:0];
    wdone_pre_response = bcast_pre_response_q;
    wdone_pa = bcast_pa_q;
    wdone_size = bcast_size_q;
    wdone_domain = bcast_domain_q;
    wdone_asid = bcast_asid_q;
    wdone_root = bcast_root_q;
  end

  // Fill the IOTLB with the walk's own 4 KB page in the broadcast cycle
  always_comb begin
    fill_valid = bcast_valid_q && bcast_kind_q == WALK_KIND_PAGE && bcast_status_q == WALK_TRANSLATED
                 && !bcast_stale_q;
    fill_bank = bcast_key_q[1:0];
    fill_set = bcast_key_q[8:2];
    fill_tag = '0;
    fill_tag[TAG_VALID] = 1'b1;
    fill_tag[TAG_ASID_MSB:TAG_ASID_LSB] = bcast_key_q[47:36];
    fill_tag[TAG_VPN_MSB:TAG_VPN_LSB] = bcast_key_q[35:9];
    fill_tag[TAG_SIZE_MSB:TAG_SIZE_LSB] = bcast_size_q;
    fill_data = '0;
    fill_data[DATA_PA_MSB:DATA_PA_LSB] = page_pa(bcast_pa_q, bcast_size_q, bcast_key_q[17:0]);
    fill_data[DATA_WRITE] = 1'b1;
  end

endmodule
