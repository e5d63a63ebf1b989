// Pending buffer entries of one root port
module pending_half
  import tsumebite_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Stream order compare
  input  logic [36:0]                 r_stream,
  input  logic                        t_advance,
  input  logic [36:0]                 t_stream,
  output logic                        t_order_match,

  // Insert from stage T
  input  logic                        ins_valid,
  input  logic                        ins_candidate,
  input  logic [2:0]                  ins_state,
  input  logic                        ins_park,
  input  logic [2:0]                  ins_slot,
  input  logic [WALK_INDEX_WIDTH-1:0] ins_walk,
  input  logic                        ins_same_2m,
  input  logic                        ins_same_4k,
  input  logic                        ins_addr_fault,
  input  logic                        ins_drain,
  input  logic [47:0]                 ins_va,
  input  logic [15:0]                 ins_handle,
  input  logic [9:0]                  ins_length,
  input  logic                        ins_nosnoop,
  input  logic [15:0]                 ins_domain,
  input  logic [11:0]                 ins_asid,
  input  logic [39:0]                 ins_pa,
  input  logic [1:0]                  ins_size,
  input  logic [1:0]                  ins_status,

  // Re-lookup issue and outcome
  output logic                        rl_valid,
  output logic [WALK_INDEX_WIDTH-1:0] rl_index,
  output logic [11:0]                 rl_asid,
  output logic [35:0]                 rl_page,
  output logic [39:0]                 rl_root,
  input  logic                        rl_taken,
  input  logic                        rlo_valid,
  input  logic                        rlo_candidate,
  input  logic [WALK_INDEX_WIDTH-1:0] rlo_index,
  input  logic                        rlo_ready,
  input  logic [39:0]                 rlo_pa,
  input  logic [1:0]                  rlo_size,
  input  logic [WALK_INDEX_WIDTH-1:0] rlo_walk,
  input  logic                        rlo_same_2m,
  input  logic                        rlo_same_4k,
  input  logic [39:0]                 rlo_root,

  // Release to egress
  input  logic                        release_allowed,
  output logic                        release_valid,
  output logic [127:0]                release_header,
  output logic                        release_drain,

  // Park move
  output logic                        park_candidate,
  input  logic                        park_turn,
  input  logic                        park_take,
  output logic [2:0]                  park_slot,
  output logic [112:0]                park_desc,
  output logic [5:0]                  park_extra,

  // Fault candidate and slot outcome
  output logic                        fault_candidate,
  input  logic                        fault_turn,
  output logic [WALK_INDEX_WIDTH-1:0] fault_index,
  output logic [36:0]                 fault_stream,
  output logic [35:0]                 fault_page,
  output logic [11:0]                 fault_asid,
  output logic [15:0]                 fault_domain,
  output logic [1:0]                  fault_reason,
  output logic [1:0]                  fault_level,
  input  logic [WALK_INDEX_WIDTH-1:0] check_index,
  output logic                        check_ok,
  input  logic                        mark_park_valid,
  input  logic [WALK_INDEX_WIDTH-1:0] mark_park_index,
  input  logic [2:0]                  mark_park_slot,
  input  logic                        mark_wait_valid,
  input  logic [WALK_INDEX_WIDTH-1:0] mark_wait_index,

  // Walk end broadcast
  input  logic                        wdone_valid,
  input  logic [WALK_INDEX_WIDTH-1:0] wdone_index,
  input  logic [2:0]                  wdone_status,
  input  logic [1:0]                  wdone_level,
  input  logic [1:0]                  wdone_reason,
  input  logic [51:12]                wdone_pa,
  input  logic [1:0]                  wdone_size,
  input  logic [15:0]                 wdone_domain,
  input  logic [11:0]                 wdone_asid,
  input  logic [51:12]                wdone_root,

  // Walk narrowing
  input  logic                        narrowed_valid,
  input  logic [WALK_INDEX_WIDTH-1:0] narrowed_index,
  input  logic [1:0]                  narrowed_width,

  output logic [SLOTS-1:0]            slot_pending,
  input  logic                        drain_snapshot,
  output logic                        drain_pending,
  output logic [1:0]                  leave
);

  localparam int N = PB_PER_PORT;

  localparam logic [2:0] PB_READY = 3'd0;
  localparam logic [2:0] PB_WAIT_WALK = 3'd1;
  localparam logic [2:0] PB_WAIT_CTX = 3'd2;
  localparam logic [2:0] PB_RELOOKUP = 3'd3;
  localparam logic [2:0] PB_RELOOKUP_BUSY = 3'd4;
  localparam logic [2:0] PB_FAULT = 3'd5;

  localparam logic [1:0] MARK_NONE = 2'd0;
  localparam logic [1:0] MARK_SLOT_WAIT = 2'd1;
  localparam logic [1:0] MARK_PARK = 2'd2;

  // Entry control
  logic                        valid_q [N];
  logic [2:0]                  state_q [N];
  logic [1:0]                  mark_q [N];
  logic [2:0]                  slot_q [N];
  logic [WALK_INDEX_WIDTH-1:0] walk_q [N];
  logic                        same_2m_q [N];
  logic                        same_4k_q [N];
  logic                        pred_valid_q [N];
  logic [WALK_INDEX_WIDTH-1:0] pred_q [N];
  logic                        tail_q [N];
  logic                        drain_q [N];
  logic                        order_q [N];

  // Entry data
  logic [36:0]                 stream_q [N];
  logic [47:0]                 va_q [N];
  logic [15:0]                 handle_q [N];
  logic [9:0]                  length_q [N];
  logic                        nosnoop_q [N];
  logic                        addr_fault_q [N];
  logic [15:0]                 domain_q [N];
  logic [11:0]                 asid_q [N];
  logic [39:0]                 pa_q [N];
  logic [1:0]                  size_q [N];
  logic [1:0]                  status_q [N];
  logic [1:0]                  reason_q [N];
  logic [1:0]                  level_q [N];

  // Per-entry events
  logic [N-1:0]                free_vec;
  logic [N-1:0]                insert_vec;
  logic [N-1:0]                insert_early;
  logic [N-1:0]                rlo_early;
  logic [N-1:0]                tail_hit;
  logic [N-1:0]                leaving;
  logic [N-1:0]                release_cand;
  logic [N-1:0]                park_cand;
  logic [N-1:0]                fault_cand;
  logic [N-1:0]                relookup_cand;
  logic [N-1:0]                read_sel;
  logic [N-1:0]                bcast_hit;
  logic [N-1:0]                narrowed_hit;
  logic [N-1:0]                fault_check;
  logic [N-1:0]                fault_seen_q;
  logic [N-1:0]                park_held_q;
  logic [N-1:0]                park_check;
  logic [N-1:0]                park_seen_q;
  logic [N-1:0]                bcast_pa_write;
  logic [N-1:0]                bcast_status_write;
  logic [N-1:0]                bcast_context;
  logic [N-1:0]                rlo_hit;
  logic [N-1:0]                rl_taken_vec;
  logic [2:0]                  next_state [N];
  logic [1:0]                  bcast_status [N];
  logic [39:0]                 bcast_pa_bus;
  logic [39:0]                 t_pa_bus;
  logic [1:0]                  t_size_bus;
  logic [1:0]                  t_status_bus;
  logic [39:0]                 read_page_pa;
  logic [N-1:0]                entering_fault;
  logic                        sel_park;
  logic                        sel_fault;
  logic                        sel_relookup;
  logic                        sel_release;
  logic                        pred_leaving [N];
  logic                        pred_fault [N];
  logic [WALK_INDEX_WIDTH-1:0] settle_q;
  logic [1:0]                  pred_mark [N];
  logic [2:0]                  pred_slot [N];
  logic                        rt_same;
  logic [1:0]                  inherit_mark;
  logic [2:0]                  inherit_slot;
  logic                        insert_pred_valid;
  logic [WALK_INDEX_WIDTH-1:0] tail_index;

  // Older entries of a stream that was just given its slot, marked from the newest back
  logic                        back_valid_q;
  logic [WALK_INDEX_WIDTH-1:0] back_index_q;
  logic [2:0]                  back_slot_q;
  logic [WALK_INDEX_WIDTH-1:0] back_from;
  logic                        back_pred_valid;
  logic [WALK_INDEX_WIDTH-1:0] back_pred;

  // Read port
  logic [36:0]                 read_stream;
  logic [47:0]                 read_va;
  logic [15:0]                 read_handle;
  logic [9:0]                  read_length;
  logic                        read_nosnoop;
  logic                        read_addr_fault;
  logic [15:0]                 read_domain;
  logic [11:0]                 read_asid;
  logic [39:0]                 read_pa;
  logic [1:0]                  read_size;
  logic [1:0]                  read_status;
  logic [1:0]                  read_reason;
  logic [1:0]                  read_level;
  logic [2:0]                  read_slot;
  logic                        read_drain;
  logic [WALK_INDEX_WIDTH-1:0] read_index;

  // Keep the lowest set bit, by a prefix tree
  function automatic logic [N-1:0] lowest_one(input logic [N-1:0] v);
    logic [N-1:0] below;
    below = v << 1;
    for (int s = 1; s < N; s = s * 2)
      below = below | (below << s);
    return v & ~below;
  endfunction

  // Encode a one-hot vector
  function automatic logic [WALK_INDEX_WIDTH-1:0] encode(input logic [N-1:0] onehot);
    logic [WALK_INDEX_WIDTH-1:0] index;
    index = '0;
    for (int e = 0; e < N; e++)
      if (onehot[e])
        index = index | WALK_INDEX_WIDTH'(e);
    return index;
  endfunction

  // Build the PA of a 4 KB page from a leaf
  function automatic logic [39:0] page_pa(input logic [39:0] leaf_pa, input logic [1:0] size,
                                          input logic [17:0] va);
    logic [39:0] pa;
    pa = leaf_pa;
    if (size == SIZE_1G)
      pa[17:0] = va;
    if (size == SIZE_2M)
      pa[8:0] = va[8:0];
    return pa;
  endfunction

  // Classify the entries
  // Only the oldest faulting write of a stream asks for a slot, so the page request names its page.
  // The marks of a new fault take up to one cycle per entry to reach the younger entries, so the
  // candidates wait that long after a fault arrives.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      free_vec[e] = !valid_q[e];
      release_cand[e] = valid_q[e] && state_q[e] == PB_READY && !pred_valid_q[e] && mark_q[e] == MARK_NONE
                        && !back_valid_q;
      park_check[e] = valid_q[e] && mark_q[e] == MARK_PARK && !pred_valid_q[e]
                      && state_q[e] != PB_RELOOKUP_BUSY
                      && !park_held_q[e];
      park_cand[e] = park_seen_q[e] && valid_q[e] && !park_held_q[e];
      fault_check[e] = valid_q[e] && state_q[e] == PB_FAULT && mark_q[e] != MARK_PARK
                       && !(pred_valid_q[e] && (pred_fault[e] || pred_mark[e] != MARK_NONE));
      fault_cand[e] = fault_seen_q[e] && valid_q[e] && state_q[e] == PB_FAULT && mark_q[e] != MARK_PARK;
      relookup_cand[e] = valid_q[e] && state_q[e] == PB_RELOOKUP && mark_q[e] == MARK_NONE;
    end
    park_candidate = |park_cand;
    fault_candidate = (|fault_cand) && settle_q == '0 && !back_valid_q;
  end

  // Mark the entry that waits in the park register, one flop per entry
  always_ff @(posedge clk) begin
    if (!rst_n)
      park_held_q <= '0;
    else if (sel_park)
      park_held_q <= read_sel;
    else if (park_take)
      park_held_q <= '0;
  end

  // Offer a park move from the previous cycle's check
  // The mark is never taken back and a predecessor only leaves, so an entry that could move then
  // can still move unless it has left or waits in the park register.
  always_ff @(posedge clk) begin
    if (!rst_n)
      park_seen_q <= '0;
    else
      park_seen_q <= park_check;
  end

  // Offer a fault candidate from the previous cycle's check
  // The check reads the predecessor's state and mark through a wide select, which would otherwise
  // start the read port choice late. A candidate whose predecessor changed meanwhile fails the exact
  // check at the slot request.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fault_seen_q <= '0;
    else
      fault_seen_q <= fault_check;
  end

  // Share one read port: park moves, then fault candidates, re-lookups and releases
  always_comb begin
    sel_park = park_turn && park_candidate;
    sel_fault = !sel_park && fault_turn && fault_candidate;
    sel_relookup = !sel_park && !sel_fault && (|relookup_cand);
    sel_release = !sel_park && !sel_fault && !sel_relookup && (|release_cand) && release_allowed;
    if (sel_park)
      read_sel = lowest_one(park_cand);
    else if (sel_fault)
      read_sel = lowest_one(fault_cand);
    else if (sel_relookup)
      read_sel = lowest_one(relookup_cand);
    else
      read_sel = lowest_one(release_cand);
    read_index = encode(read_sel);
  end

  always_comb begin
    read_stream = '0;
    read_va = '0;
    read_handle = '0;
    read_length = '0;
    read_nosnoop = 1'b0;
    read_addr_fault = 1'b0;
    read_domain = '0;
    read_asid = '0;
    read_pa = '0;
    read_size = '0;
    read_status = '0;
    read_reason = '0;
    read_level = '0;
    read_slot = '0;
    read_drain = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (read_sel[e]) begin
        read_stream = read_stream | stream_q[e];
        read_va = read_va | va_q[e];
        read_handle = read_handle | handle_q[e];
        read_length = read_length | length_q[e];
        read_nosnoop = read_nosnoop | nosnoop_q[e];
        read_addr_fault = read_addr_fault | addr_fault_q[e];
        read_domain = read_domain | domain_q[e];
        read_asid = read_asid | asid_q[e];
        read_pa = read_pa | pa_q[e];
        read_size = read_size | size_q[e];
        read_status = read_status | status_q[e];
        read_reason = read_reason | reason_q[e];
        read_level = read_level | level_q[e];
        read_slot = read_slot | slot_q[e];
        read_drain = read_drain | drain_q[e];
      end
    end
  end

  // Format the read port for its users
  always_comb begin
    rl_valid = sel_relookup;
    rl_index = read_index;
    rl_asid = read_asid;
    rl_page = read_va[47:12];
    rl_root = read_pa;

    release_valid = sel_release;
    release_drain = read_drain;
    release_header = '0;
    read_page_pa = page_pa(read_pa, read_size, read_va[29:12]);
    if (read_status == STATUS_TRANSLATED)
      release_header[FAB_ADDR_MSB:FAB_ADDR_LSB] = {read_page_pa, read_va[11:0]};
    else if (read_addr_fault)
      release_header[FAB_ADDR_MSB:FAB_ADDR_LSB] = {read_pa[39:36], read_va};
    else
      release_header[FAB_ADDR_MSB:FAB_ADDR_LSB] = {4'd0, read_va};
    release_header[FAB_RID_MSB:FAB_RID_LSB] = read_stream[36:21];
    release_header[FAB_DOMAIN_MSB:FAB_DOMAIN_LSB] = read_domain;
    release_header[FAB_HANDLE_MSB:FAB_HANDLE_LSB] = read_handle;
    release_header[FAB_LENGTH_MSB:FAB_LENGTH_LSB] = read_length;
    release_header[FAB_NOSNOOP] = read_nosnoop;
    release_header[FAB_STATUS_MSB:FAB_STATUS_LSB] = read_status;
    release_header[FAB_ASID_MSB:FAB_ASID_LSB] = read_asid;
    release_header[FAB_PV] = read_stream[20];
    release_header[FAB_SIZE_MSB:FAB_SIZE_LSB] = read_status == STATUS_TRANSLATED ? read_size : SIZE_4K;

    park_slot = read_slot;
    park_desc = '0;
    park_desc[DESC_VA_MSB:DESC_VA_LSB] = read_va;
    park_desc[DESC_RID_MSB:DESC_RID_LSB] = read_stream[36:21];
    park_desc[DESC_PASID_MSB:DESC_PASID_LSB] = read_stream[19:0];
    park_desc[DESC_PV] = read_stream[20];
    park_desc[DESC_HANDLE_MSB:DESC_HANDLE_LSB] = read_handle;
    park_desc[DESC_LENGTH_MSB:DESC_LENGTH_LSB] = read_length;
    park_desc[DESC_NOSNOOP] = read_nosnoop;
    park_desc[DESC_PORT] = PORT;
    park_extra = read_addr_fault ? {FORCE_FAULTED, read_pa[39:36]} : 6'd0;

    fault_index = read_index;
    fault_stream = read_stream;
    fault_page = read_va[47:12];
    fault_asid = read_asid;
    fault_domain = read_domain;
    fault_reason = read_reason;
    fault_level = read_level;
  end

  // Check a registered fault candidate
  always_comb begin
    check_ok = 1'b0;
    for (int e = 0; e < N; e++)
      if (check_index == WALK_INDEX_WIDTH'(e))
        check_ok = fault_check[e];
  end

  // Find the stream's youngest entry
  // The compare with every entry ran in stage R. Entries written since then are the T write's own
  // insert, corrected through rt_same, and entries that left are masked by their valid bit.
  always_comb begin
    for (int e = 0; e < N; e++)
      tail_hit[e] = order_q[e] && valid_q[e] && tail_q[e];
    t_order_match = |tail_hit;
    tail_index = encode(tail_hit);
    inherit_mark = MARK_NONE;
    inherit_slot = '0;
    for (int e = 0; e < N; e++) begin
      if (tail_hit[e]) begin
        inherit_mark = inherit_mark | mark_q[e];
        inherit_slot = inherit_slot | slot_q[e];
      end
    end
    insert_pred_valid = |(tail_hit & ~leaving);
    insert_vec = ins_valid ? lowest_one(free_vec) : '0;
    insert_early = ins_candidate ? lowest_one(free_vec) : '0;
    rt_same = r_stream == t_stream;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (t_advance) begin
        if (insert_vec[e])
          order_q[e] <= rt_same;
        else
          order_q[e] <= stream_q[e] == r_stream;
      end
    end
  end

  // Decode the broadcast, re-lookup outcomes and departures
  always_comb begin
    logic covered;
    logic applies;
    for (int e = 0; e < N; e++) begin
      leaving[e] = (read_sel[e] && sel_release) || (park_take && park_held_q[e]);
      rl_taken_vec[e] = read_sel[e] && sel_relookup && rl_taken;
      rlo_hit[e] = rlo_valid && rlo_index == WALK_INDEX_WIDTH'(e) && valid_q[e] && state_q[e] == PB_RELOOKUP_BUSY;
      rlo_early[e] = rlo_candidate && rlo_index == WALK_INDEX_WIDTH'(e) && valid_q[e] && state_q[e] == PB_RELOOKUP_BUSY;
      bcast_hit[e] = wdone_valid && valid_q[e] && walk_q[e] == wdone_index
                     && (state_q[e] == PB_WAIT_WALK || state_q[e] == PB_WAIT_CTX);
      narrowed_hit[e] = narrowed_valid && valid_q[e] && walk_q[e] == narrowed_index && state_q[e] == PB_WAIT_WALK
                        && !(same_2m_q[e] && (narrowed_width == 2'd1 || same_4k_q[e]));
      covered = wdone_size == SIZE_1G || (same_2m_q[e] && (wdone_size == SIZE_2M || same_4k_q[e]));
      applies = wdone_level[1] || (same_2m_q[e] && (wdone_level == 2'd1 || same_4k_q[e]));
      bcast_status[e] = STATUS_TRANSLATED;
      bcast_pa_write[e] = 1'b0;
      bcast_status_write[e] = 1'b0;
      bcast_context[e] = 1'b0;
      entering_fault[e] = 1'b0;
      next_state[e] = PB_RELOOKUP;
      case (wdone_status)
        WALK_TRANSLATED: begin
          if (covered) begin
            next_state[e] = PB_READY;
            bcast_pa_write[e] = 1'b1;
            bcast_status_write[e] = 1'b1;
          end
        end
        WALK_FAULT: begin
          if (applies) begin
            next_state[e] = PB_FAULT;
            bcast_status_write[e] = 1'b1;
            bcast_status[e] = STATUS_FAULTED;
            entering_fault[e] = bcast_hit[e];
          end
        end
        WALK_BUS_ERROR: begin
          if (applies) begin
            next_state[e] = PB_READY;
            bcast_status_write[e] = 1'b1;
            bcast_status[e] = STATUS_BUS_ERROR;
          end
        end
        WALK_CTX_OK: begin
          bcast_context[e] = 1'b1;
          bcast_pa_write[e] = 1'b1;
        end
        WALK_CTX_FAULT: begin
          next_state[e] = PB_READY;
          bcast_status_write[e] = 1'b1;
          bcast_status[e] = STATUS_FAULTED;
        end
        default: begin
          next_state[e] = PB_READY;
          bcast_status_write[e] = 1'b1;
          bcast_status[e] = STATUS_BUS_ERROR;
        end
      endcase
    end
  end

  // Share one write bus from stage T and one from the broadcast
  // A leaf PA is stored as it comes and joined with the write's own VA bits at the read port. A
  // re-lookup that ends without a translation writes back its own root, which is what its entry
  // holds, so the entry's clock can open before the outcome is known.
  always_comb begin
    bcast_pa_bus = wdone_status == WALK_CTX_OK ? wdone_root : wdone_pa;
    if (ins_valid) begin
      t_pa_bus = ins_pa;
      t_size_bus = ins_size;
      t_status_bus = ins_status;
    end else begin
      t_pa_bus = rlo_valid && rlo_ready ? rlo_pa : rlo_root;
      t_size_bus = rlo_size;
      t_status_bus = STATUS_TRANSLATED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle_q <= '0;
    else if (|entering_fault)
      settle_q <= WALK_INDEX_WIDTH'(N - 1);
    else if (settle_q != '0)
      settle_q <= settle_q - 1'b1;
  end

  // Look up the predecessor of every entry
  always_comb begin
    for (int e = 0; e < N; e++) begin
      pred_leaving[e] = 1'b0;
      pred_fault[e] = 1'b0;
      pred_mark[e] = MARK_NONE;
      pred_slot[e] = '0;
      for (int f = 0; f < N; f++) begin
        if (pred_q[e] == WALK_INDEX_WIDTH'(f)) begin
          pred_leaving[e] = leaving[f];
          pred_fault[e] = state_q[f] == PB_FAULT;
          pred_mark[e] = mark_q[f];
          pred_slot[e] = slot_q[f];
        end
      end
    end
  end

  // Follow the links of a newly parked stream back to its oldest entry, one entry per cycle
  // Releases of the port wait meanwhile, so that no older write of the stream leaves translated.
  always_comb begin
    back_from = mark_park_valid ? mark_park_index : back_index_q;
    back_pred_valid = 1'b0;
    back_pred = '0;
    for (int e = 0; e < N; e++) begin
      if (back_from == WALK_INDEX_WIDTH'(e)) begin
        back_pred_valid = pred_valid_q[e] && !pred_leaving[e];
        back_pred = pred_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      back_valid_q <= 1'b0;
    else if (mark_park_valid || back_valid_q)
      back_valid_q <= back_pred_valid;
  end

  always_ff @(posedge clk) begin
    if (mark_park_valid) begin
      back_index_q <= back_pred;
      back_slot_q <= mark_park_slot;
    end else if (back_valid_q) begin
      back_index_q <= back_pred;
    end
  end

  // Step the entry control
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (!rst_n) begin
        valid_q[e] <= 1'b0;
      end else if (insert_vec[e]) begin
        valid_q[e] <= 1'b1;
      end else if (leaving[e]) begin
        valid_q[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (insert_vec[e]) begin
        state_q[e] <= ins_state;
        walk_q[e] <= ins_walk;
        same_2m_q[e] <= ins_same_2m;
        same_4k_q[e] <= ins_same_4k;
        pred_valid_q[e] <= insert_pred_valid;
        pred_q[e] <= tail_index;
        tail_q[e] <= 1'b1;
        drain_q[e] <= ins_drain;
        if (ins_park) begin
          mark_q[e] <= MARK_PARK;
          slot_q[e] <= ins_slot;
        end else begin
          mark_q[e] <= inherit_mark;
          slot_q[e] <= inherit_slot;
        end
      end else begin
        // Follow the walk end, the re-lookup outcome and re-lookup issue
        if (bcast_hit[e]) begin
          state_q[e] <= next_state[e];
        end else if (rlo_hit[e]) begin
          if (mark_q[e] != MARK_NONE)
            state_q[e] <= PB_RELOOKUP;
          else if (rlo_ready)
            state_q[e] <= PB_READY;
          else
            state_q[e] <= PB_WAIT_WALK;
        end else if (rl_taken_vec[e]) begin
          state_q[e] <= PB_RELOOKUP_BUSY;
        end else if (narrowed_hit[e]) begin
          state_q[e] <= PB_RELOOKUP;
        end
        if (rlo_hit[e]) begin
          walk_q[e] <= rlo_walk;
          same_2m_q[e] <= rlo_same_2m;
          same_4k_q[e] <= rlo_same_4k;
        end

        if (pred_valid_q[e] && pred_leaving[e])
          pred_valid_q[e] <= 1'b0;
        if (tail_hit[e] && ins_valid)
          tail_q[e] <= 1'b0;

        // Spread the stream's mark to younger entries
        if (mark_park_valid && mark_park_index == WALK_INDEX_WIDTH'(e)) begin
          mark_q[e] <= MARK_PARK;
          slot_q[e] <= mark_park_slot;
        end else if (back_valid_q && back_index_q == WALK_INDEX_WIDTH'(e)) begin
          mark_q[e] <= MARK_PARK;
          slot_q[e] <= back_slot_q;
        end else if (mark_q[e] == MARK_PARK) begin
          mark_q[e] <= MARK_PARK;
        end else if (pred_valid_q[e] && pred_mark[e] == MARK_PARK) begin
          mark_q[e] <= MARK_PARK;
          slot_q[e] <= pred_slot[e];
        end else if (pred_valid_q[e] && pred_mark[e] == MARK_SLOT_WAIT) begin
          mark_q[e] <= MARK_SLOT_WAIT;
        end else if (entering_fault[e]) begin
          mark_q[e] <= MARK_SLOT_WAIT;
        end else if (mark_wait_valid && mark_wait_index == WALK_INDEX_WIDTH'(e)) begin
          mark_q[e] <= MARK_SLOT_WAIT;
        end

        drain_q[e] <= (drain_q[e] || drain_snapshot) && valid_q[e] && mark_q[e] == MARK_NONE
                      && state_q[e] != PB_FAULT;
      end
    end
  end

  // Load entry data through gated clocks
  // An insert from stage T is known only late in the cycle, so the gates open on the T write alone
  // for the entry it would take. A free entry's data is never read, and a gate that opens without
  // the insert leaves only that entry changed.
  for (genvar e = 0; e < N; e++) begin : gen_entry
    logic        header_clk;
    logic        context_enable;
    logic        context_clk;
    logic        result_load;
    logic        result_enable;
    logic        result_clk;
    logic [36:0] stream_r;
    logic [47:0] va_r;
    logic [15:0] handle_r;
    logic [9:0]  length_r;
    logic        nosnoop_r;
    logic        addr_fault_r;
    logic [15:0] domain_r;
    logic [11:0] asid_r;
    logic [39:0] pa_r;
    logic [1:0]  size_r;
    logic [1:0]  status_r;
    logic [1:0]  reason_r;
    logic [1:0]  level_r;

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (insert_early[e]),
      .test_enable (scan_en),
      .gclk        (header_clk)
    );

    always_ff @(posedge header_clk) begin
      stream_r <= t_stream;
      va_r <= ins_va;
      handle_r <= ins_handle;
      length_r <= ins_length;
      nosnoop_r <= ins_nosnoop;
      addr_fault_r <= ins_addr_fault;
    end

    assign context_enable = insert_early[e] || (bcast_hit[e] && bcast_context[e]);

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_enable),
      .test_enable (scan_en),
      .gclk        (context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (!valid_q[e]) begin
        domain_r <= ins_domain;
        asid_r <= ins_asid;
      end else begin
        domain_r <= wdone_domain;
        asid_r <= wdone_asid;
      end
    end

    assign result_load = insert_vec[e] || (bcast_hit[e] && bcast_pa_write[e]) || (rlo_hit[e] && rlo_ready);
    assign result_enable = insert_early[e] || (bcast_hit[e] && bcast_pa_write[e]) || rlo_early[e];

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_enable),
      .test_enable (scan_en),
      .gclk        (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (bcast_hit[e])
        pa_r <= bcast_pa_bus;
      else
        pa_r <= t_pa_bus;
    end

    // Keep the size on the free-running clock, since a re-lookup carries none to write back
    always_ff @(posedge clk) begin
      if (result_load)
        size_r <= bcast_hit[e] ? wdone_size : t_size_bus;
    end

    always_ff @(posedge clk) begin
      if (bcast_hit[e] && bcast_status_write[e])
        status_r <= bcast_status[e];
      else if (insert_vec[e] || (rlo_hit[e] && rlo_ready))
        status_r <= t_status_bus;
      if (bcast_hit[e] && bcast_status_write[e]) begin
        reason_r <= wdone_reason;
        level_r <= wdone_level;
      end
    end

    assign stream_q[e] = stream_r;
    assign va_q[e] = va_r;
    assign handle_q[e] = handle_r;
    assign length_q[e] = length_r;
    assign nosnoop_q[e] = nosnoop_r;
    assign addr_fault_q[e] = addr_fault_r;
    assign domain_q[e] = domain_r;
    assign asid_q[e] = asid_r;
    assign pa_q[e] = pa_r;
    assign size_q[e] = size_r;
    assign status_q[e] = status_r;
    assign reason_q[e] = reason_r;
    assign level_q[e] = level_r;
  end

  // Report slot use, drain and departures
  always_comb begin
    slot_pending = '0;
    drain_pending = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (valid_q[e] && mark_q[e] == MARK_PARK)
        slot_pending[slot_q[e]] = 1'b1;
      if (valid_q[e] && drain_q[e])
        drain_pending = 1'b1;
    end

    // Count a release and a store move that leave in one cycle as two
    leave = 2'(sel_release) + 2'(park_take);
  end

endmodule
