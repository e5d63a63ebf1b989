// Translation pipeline of one root port
module translate_pipe
  import tsumebite_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Ingress head
  input  logic                        in_valid,
  input  logic [127:0]                in_header,
  input  logic                        in_addr_fault,
  output logic                        in_pop,

  // Replays from the descriptor store
  input  logic                        replay_valid,
  input  logic [112:0]                replay_desc,
  input  logic [2:0]                  replay_slot,
  input  logic [1:0]                  replay_force,
  input  logic [5:0]                  replay_extra,
  output logic                        replay_ready,

  // Context cache port
  output logic [36:0]                 ctx_key,
  input  logic                        ctx_hit,
  input  logic [15:0]                 ctx_domain,
  input  logic [11:0]                 ctx_asid,
  input  logic [39:0]                 ctx_root,
  input  logic                        ctx_blocked,

  // Re-lookups from the pending buffer
  input  logic                        rl_valid,
  input  logic [WALK_INDEX_WIDTH-1:0] rl_index,
  input  logic [11:0]                 rl_asid,
  input  logic [35:0]                 rl_page,
  input  logic [39:0]                 rl_root,
  output logic                        rl_taken,

  // Bank access in stage B and result in stage R
  output logic                        b_request,
  output logic [1:0]                  b_bank,
  output logic [6:0]                  b_set,
  output logic [38:0]                 b_key,
  input  logic                        b_grant,
  output logic [1:0]                  r_bank,
  input  logic                        r_hit,
  input  logic [39:0]                 r_pa,
  input  logic [1:0]                  r_size,

  // Walk table
  output logic                        wt_r_valid,
  output logic                        wt_r_kind,
  output logic [47:0]                 wt_r_key,
  output logic                        wt_t_request,
  output logic                        wt_t_kind,
  output logic [47:0]                 wt_t_key,
  output logic [39:0]                 wt_t_root,
  input  logic                        wt_t_stall,
  input  logic                        wt_t_take,
  input  logic [WALK_INDEX_WIDTH-1:0] wt_t_index,
  input  logic                        wt_t_same_2m,
  input  logic                        wt_t_same_4k,
  input  logic [39:0]                 wt_t_take_pa,
  input  logic [1:0]                  wt_t_take_size,

  // Pending buffer
  output logic [36:0]                 pb_r_stream,
  output logic                        pb_t_advance,
  output logic [36:0]                 pb_t_stream,
  input  logic                        pb_t_order_match,
  output logic                        ins_valid,
  output logic                        ins_candidate,
  output logic [2:0]                  ins_state,
  output logic                        ins_park,
  output logic [2:0]                  ins_slot,
  output logic [WALK_INDEX_WIDTH-1:0] ins_walk,
  output logic                        ins_same_2m,
  output logic                        ins_same_4k,
  output logic                        ins_addr_fault,
  output logic                        ins_drain,
  output logic [47:0]                 ins_va,
  output logic [15:0]                 ins_handle,
  output logic [9:0]                  ins_length,
  output logic                        ins_nosnoop,
  output logic [15:0]                 ins_domain,
  output logic [11:0]                 ins_asid,
  output logic [39:0]                 ins_pa,
  output logic [1:0]                  ins_size,
  output logic [1:0]                  ins_status,
  output logic                        rlo_valid,
  output logic                        rlo_candidate,
  output logic [WALK_INDEX_WIDTH-1:0] rlo_index,
  output logic                        rlo_ready,
  output logic [39:0]                 rlo_pa,
  output logic [1:0]                  rlo_size,
  output logic [WALK_INDEX_WIDTH-1:0] rlo_walk,
  output logic                        rlo_same_2m,
  output logic                        rlo_same_4k,
  output logic [39:0]                 rlo_root,
  input  logic                        pb_release,
  input  logic [1:0]                  pb_leave,
  output logic                        release_allowed,

  // Reservations
  input  logic [8:0]                  store_free,
  input  logic [5:0]                  peer_reserved,
  output logic [5:0]                  reserved,

  // Parked streams and replay outcome
  input  logic [SLOTS-1:0]            slot_busy,
  input  logic [SLOTS-1:0]            slot_replaying,
  input  logic [SLOTS*38-1:0]         slot_stream,
  input  logic                        slot_req_grant,
  input  logic [2:0]                  slot_req_index,
  input  logic [37:0]                 slot_req_stream,
  output logic [SLOTS-1:0]            t_slot_pending,
  output logic                        rpl_valid,
  output logic [2:0]                  rpl_slot,
  output logic [1:0]                  rpl_kind,
  output logic [WALK_INDEX_WIDTH-1:0] rpl_walk,
  output logic                        rpl_same_2m,
  output logic                        rpl_same_4k,

  // Egress
  output logic                        eg_push,
  output logic                        eg_candidate,
  output logic [127:0]                eg_header,
  output logic                        eg_drain,
  input  logic                        eg_credit_return,

  // Invalidation drain
  input  logic                        drain_snapshot,
  output logic                        drain_pending
);

  localparam logic [1:0] KIND_NEW = 2'd0;
  localparam logic [1:0] KIND_REPLAY = 2'd1;
  localparam logic [1:0] KIND_RELOOKUP = 2'd2;

  localparam logic [2:0] PB_READY = 3'd0;
  localparam logic [2:0] PB_WAIT_WALK = 3'd1;
  localparam logic [2:0] PB_WAIT_CTX = 3'd2;

  // Egress queue entries plus the output register
  // The fabric handshake comes back registered, so a credit is held one cycle past the handshake
  // and the queue has five entries rather than four to keep one write per cycle.
  localparam int CREDITS = 6;

  // Stage contents, shared layout for B, R and T
  typedef struct packed {
    logic [1:0]                  kind;
    logic                        lookup;
    logic [1:0]                  force_status;
    logic                        addr_fault;
    logic [WALK_INDEX_WIDTH-1:0] pb_index;
    logic [2:0]                  slot;
    logic [51:0]                 va;
    logic [15:0]                 rid;
    logic                        pv;
    logic [19:0]                 pasid;
    logic [15:0]                 handle;
    logic [9:0]                  length;
    logic                        nosnoop;
    logic                        ctx_hit;
    logic [15:0]                 domain;
    logic [11:0]                 asid;
    logic [39:0]                 root;
  } stage_t;

  typedef struct packed {
    logic        hit;
    logic [39:0] pa;
    logic [1:0]  size;
  } result_t;

  // Stage registers
  logic    b_valid_q;
  logic    b_drain_q;
  stage_t  b_q;
  logic    r_valid_q;
  logic    r_drain_q;
  stage_t  r_q;
  logic [1:0] r_bank_q;
  logic    hold_valid_q;
  result_t hold_q;
  logic    t_valid_q;
  logic    t_drain_q;
  stage_t  t_q;
  result_t t_result_q;

  // Flow control
  logic    b_accept;
  logic    b_advance;
  logic    r_accept;
  logic    t_stall;
  logic    credit_ok;
  logic    admit_new;
  logic    admit_replay;
  logic    in_slot_hold;
  logic    b_load;
  stage_t  i_base;
  stage_t  i_stage;
  stage_t  b_next;
  result_t r_result;

  // Reservation and credit counters
  logic [5:0] reserved_q;
  logic [5:0] reserved_next;
  logic       pb_room_q;
  logic       desc_room_q;
  logic [2:0] credit_used_q;
  logic [2:0] credit_used_next;

  // T outcome
  logic       t_forced;
  logic       t_ctx_miss;
  logic       t_iotlb_hit;
  logic       t_ready;
  logic       t_resolved;
  logic [1:0] t_status;
  logic [39:0] t_pa;
  logic [1:0] t_size;
  logic [SLOTS-1:0] t_slot_hit;
  logic       t_slot_any;
  logic [2:0] t_slot_index;
  logic       t_new_to_pb;
  logic       t_credit_back;
  logic       t_reserve_back;

  // Take a replay into the port's own register ahead of stage I
  // The store's replay register sits far from the pipe, and its valid would select the context key
  // late in the cycle, so the replay waits here one cycle and stage I selects it from a local flop.
  logic         replay_held_q;
  logic [111:0] replay_desc_q;
  logic [2:0]   replay_slot_q;
  logic [1:0]   replay_force_q;
  logic [5:0]   replay_extra_q;
  logic         replay_take;
  logic         replay_clk;

  assign replay_take = replay_valid && !replay_held_q;
  assign replay_ready = !replay_held_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_held_q <= 1'b0;
    else
      replay_held_q <= replay_take || (replay_held_q && !admit_replay);
  end

  clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_take),
    .test_enable (scan_en),
    .gclk        (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_desc_q <= replay_desc[111:0];
    replay_slot_q <= replay_slot;
    replay_force_q <= replay_force;
    replay_extra_q <= replay_extra;
  end

  // Take a re-lookup into the port's own register ahead of stage B
  // The pending buffer picks it at the end of its read port, so B loads it from a local flop a cycle
  // later. A new one is taken while the held one moves into B.
  logic                        rl_held_q;
  logic [WALK_INDEX_WIDTH-1:0] rl_index_q;
  logic [11:0]                 rl_asid_q;
  logic [35:0]                 rl_page_q;
  logic [39:0]                 rl_root_q;
  logic                        rl_enter;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rl_held_q <= 1'b0;
    else
      rl_held_q <= rl_taken || (rl_held_q && !rl_enter);
  end

  always_ff @(posedge clk) begin
    if (rl_taken) begin
      rl_index_q <= rl_index;
      rl_asid_q <= rl_asid;
      rl_page_q <= rl_page;
      rl_root_q <= rl_root;
    end
  end

  // Build stage I from a held replay or the ingress head
  // The context cache ignores the PASID of a key without PV, so its key skips the PASID mask.
  always_comb begin
    logic [1:0]  stored_force;
    logic [19:0] key_pasid;
    i_base = '0;
    stored_force = replay_extra_q[5:4];
    if (replay_held_q) begin
      i_base.kind = KIND_REPLAY;
      i_base.force_status = replay_force_q != FORCE_NONE ? replay_force_q : stored_force;
      i_base.addr_fault = stored_force != FORCE_NONE;
      i_base.slot = replay_slot_q;
      i_base.va = {replay_extra_q[3:0], replay_desc_q[DESC_VA_MSB:DESC_VA_LSB]};
      i_base.rid = replay_desc_q[DESC_RID_MSB:DESC_RID_LSB];
      i_base.pv = replay_desc_q[DESC_PV];
      i_base.pasid = replay_desc_q[DESC_PV] ? replay_desc_q[DESC_PASID_MSB:DESC_PASID_LSB] : 20'd0;
      key_pasid = replay_desc_q[DESC_PASID_MSB:DESC_PASID_LSB];
      i_base.handle = replay_desc_q[DESC_HANDLE_MSB:DESC_HANDLE_LSB];
      i_base.length = replay_desc_q[DESC_LENGTH_MSB:DESC_LENGTH_LSB];
      i_base.nosnoop = replay_desc_q[DESC_NOSNOOP];
    end else begin
      i_base.kind = KIND_NEW;
      i_base.force_status = in_addr_fault ? FORCE_FAULTED : FORCE_NONE;
      i_base.addr_fault = in_addr_fault;
      i_base.va = in_header[51:0];
      i_base.rid = in_header[REQ_RID_MSB:REQ_RID_LSB];
      i_base.pv = in_header[REQ_PV];
      i_base.pasid = in_header[REQ_PV] ? in_header[REQ_PASID_MSB:REQ_PASID_LSB] : 20'd0;
      key_pasid = in_header[REQ_PASID_MSB:REQ_PASID_LSB];
      i_base.handle = in_header[REQ_HANDLE_MSB:REQ_HANDLE_LSB];
      i_base.length = in_header[REQ_LENGTH_MSB:REQ_LENGTH_LSB];
      i_base.nosnoop = in_header[REQ_NOSNOOP];
    end
    ctx_key = {i_base.rid, i_base.pv, key_pasid};
  end

  // Add the context found in stage I, which reads as zero on a miss
  always_comb begin
    i_stage = i_base;
    i_stage.ctx_hit = ctx_hit;
    i_stage.domain = ctx_domain;
    i_stage.asid = ctx_asid;
    i_stage.root = ctx_root;
    i_stage.lookup = ctx_hit && i_base.force_status == FORCE_NONE;
  end

  // Hold the ingress head while the slot of its stream replays
  // A replaying slot takes no new write, so its list only shrinks and the slot frees. Writes already
  // past I still park. The compare runs from flops, ahead of the late stall.
  always_comb begin
    logic [37:0] in_stream;
    in_stream = {PORT, in_header[REQ_RID_MSB:REQ_RID_LSB], in_header[REQ_PV],
                 in_header[REQ_PV] ? in_header[REQ_PASID_MSB:REQ_PASID_LSB] : 20'd0};
    in_slot_hold = 1'b0;
    for (int k = 0; k < SLOTS; k++)
      if (slot_replaying[k] && slot_stream[38*k +: 38] == in_stream)
        in_slot_hold = 1'b1;
  end

  // Move stages B, R and T
  // T holds only for a miss without a free walk entry, and that hold reaches back to stage I in
  // the same cycle. R keeps its lookup result in the hold register meanwhile.
  always_comb begin
    t_stall = wt_t_stall;
    r_accept = !r_valid_q || !t_stall;
    b_advance = b_valid_q && (b_grant || !b_q.lookup) && r_accept;
    b_accept = !b_valid_q || b_advance;
    credit_ok = 3'(credit_used_q + 3'(pb_release) - 3'(eg_credit_return)) < 3'(CREDITS);
    rl_enter = rl_held_q && b_accept;
    rl_taken = rl_valid && (!rl_held_q || b_accept);
    admit_replay = replay_held_q && b_accept && !rl_held_q && credit_ok && !ctx_blocked;
    admit_new = !replay_held_q && in_valid && b_accept && !rl_held_q && credit_ok && pb_room_q && desc_room_q
                && !ctx_blocked && !in_slot_hold;
    in_pop = admit_new;
    b_load = rl_enter || admit_replay || admit_new;
    release_allowed = 3'(credit_used_q - 3'(eg_credit_return)) < 3'(CREDITS);
  end

  always_comb begin
    b_next = i_stage;
    if (rl_held_q) begin
      b_next = '0;
      b_next.kind = KIND_RELOOKUP;
      b_next.lookup = 1'b1;
      b_next.pb_index = rl_index_q;
      b_next.va = {4'd0, rl_page_q, 12'd0};
      b_next.ctx_hit = 1'b1;
      b_next.asid = rl_asid_q;
      b_next.root = rl_root_q;
    end
  end

  // Drive the bank from the B register
  always_comb begin
    b_request = b_valid_q && b_q.lookup;
    b_bank = b_q.va[13:12];
    b_set = b_q.va[20:14];
    b_key = {b_q.asid, b_q.va[47:21]};
    r_bank = r_bank_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
      t_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      b_valid_q <= b_load || (b_valid_q && !b_advance);
      r_valid_q <= b_advance || (r_valid_q && t_stall);
      if (!t_stall)
        t_valid_q <= r_valid_q;
      hold_valid_q <= r_valid_q && t_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load)
      b_drain_q <= drain_snapshot;
    else
      b_drain_q <= b_drain_q || drain_snapshot;
    if (b_advance)
      r_drain_q <= b_drain_q || drain_snapshot;
    else
      r_drain_q <= r_drain_q || drain_snapshot;
    if (!t_stall)
      t_drain_q <= r_drain_q || drain_snapshot;
    else
      t_drain_q <= t_drain_q || drain_snapshot;
  end

  // Load the wide stage registers through gated clocks
  logic b_enable;
  logic b_clk;
  logic r_clk;
  logic t_clk;
  logic hold_clk;
  logic r_advance;
  logic hold_load;

  assign r_advance = !t_stall;
  assign hold_load = r_valid_q && t_stall && !hold_valid_q;

  // Clock B whenever a source holds a write, and keep the register on the late b_load
  // b_load passes the walk table's stall and would reach the gate's enable too late. It selects
  // at the register's own D pin instead, which sees the clock after the gate's insertion delay.
  assign b_enable = rl_held_q || replay_held_q || in_valid;

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_enable),
    .test_enable (scan_en),
    .gclk        (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_q <= b_load ? b_next : b_q;
  end

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (b_advance),
    .test_enable (scan_en),
    .gclk        (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_q <= b_q;
    r_bank_q <= b_q.va[13:12];
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q.hit <= r_hit;
    hold_q.pa <= r_pa;
    hold_q.size <= r_size;
  end

  always_comb begin
    if (hold_valid_q) begin
      r_result = hold_q;
    end else begin
      r_result.hit = r_hit;
      r_result.pa = r_pa;
      r_result.size = r_size;
    end
  end

  clock_gate u_t_gate (
    .clk         (clk),
    .enable      (r_advance),
    .test_enable (scan_en),
    .gclk        (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_q <= r_q;
    t_result_q <= r_result;
  end

  // Present stage R to the early compares
  always_comb begin
    wt_r_valid = r_valid_q && r_q.force_status == FORCE_NONE;
    wt_r_kind = r_q.ctx_hit ? WALK_KIND_PAGE : WALK_KIND_CONTEXT;
    if (r_q.ctx_hit)
      wt_r_key = {r_q.asid, r_q.va[47:12]};
    else
      wt_r_key = {11'd0, r_q.rid, r_q.pv, r_q.pasid};
    pb_r_stream = {r_q.rid, r_q.pv, r_q.pasid};
  end

  // Classify the write in stage T
  always_comb begin
    t_forced = t_q.force_status != FORCE_NONE;
    t_ctx_miss = !t_forced && !t_q.ctx_hit;
    t_iotlb_hit = !t_forced && t_q.lookup && t_result_q.hit;
    wt_t_request = t_valid_q && !t_forced && !t_iotlb_hit;
    wt_t_kind = t_ctx_miss ? WALK_KIND_CONTEXT : WALK_KIND_PAGE;
    if (t_ctx_miss)
      wt_t_key = {11'd0, t_q.rid, t_q.pv, t_q.pasid};
    else
      wt_t_key = {t_q.asid, t_q.va[47:12]};
    wt_t_root = t_q.root;
    pb_t_stream = {t_q.rid, t_q.pv, t_q.pasid};
  end

  // Take the merge outcome
  always_comb begin
    pb_t_advance = !t_stall;
    t_ready = t_forced || t_iotlb_hit || wt_t_take;
    t_resolved = t_valid_q && !t_stall;
    if (t_forced) begin
      t_status = t_q.force_status;
      t_pa = t_q.va[51:12];
      t_size = SIZE_4K;
    end else if (t_iotlb_hit) begin
      t_status = STATUS_TRANSLATED;
      t_pa = t_result_q.pa;
      t_size = t_result_q.size;
    end else begin
      t_status = STATUS_TRANSLATED;
      t_pa = wt_t_take_pa;
      t_size = wt_t_take_size;
    end
  end

  // Compare the stream with the parked streams a cycle ahead
  // A slot takes a new stream only when it is granted, and then the requested one. A write held in T
  // keeps its result except for a granted slot, and a write moving in takes R's compare, so the
  // late T hold only selects between finished compares.
  logic [37:0]      slot_r_stream;
  logic [37:0]      slot_t_stream;
  logic [SLOTS-1:0] slot_eq_q;

  assign slot_r_stream = {PORT, r_q.rid, r_q.pv, r_q.pasid};
  assign slot_t_stream = {PORT, t_q.rid, t_q.pv, t_q.pasid};

  // Write the held write's compare as a reduction, so that synthesis does not share one comparator
  // behind a multiplexer on the late stall
  logic slot_req_eq_t;
  logic slot_req_eq_r;

  assign slot_req_eq_t = !(|(slot_req_stream ^ slot_t_stream));
  assign slot_req_eq_r = slot_req_stream == slot_r_stream;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_req_grant && slot_req_index == 3'(k))
        slot_eq_q[k] <= t_stall ? slot_req_eq_t : slot_req_eq_r;
      else if (!t_stall)
        slot_eq_q[k] <= slot_stream[38*k +: 38] == slot_r_stream;
    end
  end

  always_comb begin
    t_slot_index = '0;
    for (int k = 0; k < SLOTS; k++) begin
      t_slot_hit[k] = slot_busy[k] && slot_eq_q[k];
      if (t_slot_hit[k])
        t_slot_index = t_slot_index | 3'(k);
    end
    t_slot_any = |t_slot_hit;
    t_slot_pending = (t_valid_q && t_q.kind == KIND_NEW) ? t_slot_hit : '0;
  end

  // Send the write to egress, the pending buffer or back to its slot
  always_comb begin
    t_new_to_pb = pb_t_order_match || t_slot_any || !t_ready;

    eg_push = t_resolved && t_ready && ((t_q.kind == KIND_NEW && !t_new_to_pb) || t_q.kind == KIND_REPLAY);
    eg_candidate = t_valid_q && t_q.kind != KIND_RELOOKUP;
    eg_drain = t_drain_q || drain_snapshot;
    eg_header = '0;
    eg_header[FAB_ADDR_MSB:FAB_ADDR_LSB] = {t_pa, t_q.va[11:0]};
    eg_header[FAB_RID_MSB:FAB_RID_LSB] = t_q.rid;
    eg_header[FAB_DOMAIN_MSB:FAB_DOMAIN_LSB] = t_q.domain;
    eg_header[FAB_HANDLE_MSB:FAB_HANDLE_LSB] = t_q.handle;
    eg_header[FAB_LENGTH_MSB:FAB_LENGTH_LSB] = t_q.length;
    eg_header[FAB_NOSNOOP] = t_q.nosnoop;
    eg_header[FAB_STATUS_MSB:FAB_STATUS_LSB] = t_status;
    eg_header[FAB_ASID_MSB:FAB_ASID_LSB] = t_q.asid;
    eg_header[FAB_PV] = t_q.pv;
    eg_header[FAB_SIZE_MSB:FAB_SIZE_LSB] = t_size;

    ins_valid = t_resolved && t_q.kind == KIND_NEW && t_new_to_pb;
    // Offer the entry gates every new write except those the walk table's late take cannot send
    // to the buffer, which are hits and forced writes with no older write of their stream held
    ins_candidate = t_valid_q && t_q.kind == KIND_NEW
                    && (pb_t_order_match || t_slot_any || !(t_forced || t_iotlb_hit));
    if (t_ready)
      ins_state = PB_READY;
    else if (t_ctx_miss)
      ins_state = PB_WAIT_CTX;
    else
      ins_state = PB_WAIT_WALK;
    ins_park = t_slot_any;
    ins_slot = t_slot_index;
    ins_walk = wt_t_index;
    ins_same_2m = wt_t_same_2m;
    ins_same_4k = wt_t_same_4k;
    ins_addr_fault = t_q.addr_fault;
    ins_drain = t_drain_q || drain_snapshot;
    ins_va = t_q.va[47:0];
    ins_handle = t_q.handle;
    ins_length = t_q.length;
    ins_nosnoop = t_q.nosnoop;
    ins_domain = t_q.domain;
    ins_asid = t_q.asid;
    ins_pa = t_ready ? t_pa : t_q.root;
    ins_size = t_size;
    ins_status = t_status;

    rlo_valid = t_resolved && t_q.kind == KIND_RELOOKUP;
    rlo_candidate = t_valid_q && t_q.kind == KIND_RELOOKUP;
    rlo_index = t_q.pb_index;
    rlo_ready = t_ready;
    rlo_pa = t_pa;
    rlo_size = t_size;
    rlo_walk = wt_t_index;
    rlo_same_2m = wt_t_same_2m;
    rlo_same_4k = wt_t_same_4k;
    rlo_root = t_q.root;

    rpl_valid = t_resolved && t_q.kind == KIND_REPLAY;
    rpl_slot = t_q.slot;
    rpl_kind = t_ready ? 2'd0 : 2'd1;
    rpl_walk = wt_t_index;
    rpl_same_2m = wt_t_same_2m;
    rpl_same_4k = wt_t_same_4k;

    t_credit_back = t_resolved && t_q.kind != KIND_RELOOKUP && !eg_push;
    t_reserve_back = t_resolved && t_q.kind == KIND_NEW && !t_new_to_pb;
  end

  // Count pending-buffer and descriptor reservations
  // A write enters B only with an entry of its port and a descriptor entry held for it. The
  // descriptor check runs a cycle late against the other port, so it keeps a margin of three.
  // The count moves by +1 to -3 on late signals, so every outcome is checked from flops. The
  // buffer's departures select first, and the stage T return and the admission, which come last,
  // pass only two multiplexers.
  logic [5:0] reserved_step [5];
  logic [4:0] pb_room_step;
  logic [4:0] desc_room_step;
  logic [5:0] reserved_leave [3];
  logic [2:0] pb_room_leave;
  logic [2:0] desc_room_leave;
  logic [1:0] step;
  logic       pb_room_next;
  logic       desc_room_next;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      reserved_step[k] = reserved_q + 6'(k) - 6'd3;
      pb_room_step[k] = reserved_step[k] < 6'(PB_PER_PORT);
      desc_room_step[k] = 10'(reserved_step[k]) + 10'(peer_reserved) + 10'd3 <= 10'(store_free);
    end
    for (int d = 0; d < 3; d++) begin
      reserved_leave[d] = reserved_step[3'(d) + 3'd2 - 3'(pb_leave)];
      pb_room_leave[d] = pb_room_step[3'(d) + 3'd2 - 3'(pb_leave)];
      desc_room_leave[d] = desc_room_step[3'(d) + 3'd2 - 3'(pb_leave)];
    end
    if (admit_new)
      step = t_reserve_back ? 2'd1 : 2'd2;
    else
      step = t_reserve_back ? 2'd0 : 2'd1;
    reserved_next = reserved_leave[step];
    pb_room_next = pb_room_leave[step];
    desc_room_next = desc_room_leave[step];
    reserved = reserved_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
      pb_room_q <= 1'b0;
      desc_room_q <= 1'b0;
      credit_used_q <= '0;
    end else begin
      reserved_q <= reserved_next;
      pb_room_q <= pb_room_next;
      desc_room_q <= desc_room_next;
      credit_used_q <= credit_used_next;
    end
  end

  // Count egress credits
  // The returned credit is known early, and the late release, stage T and admission bits pick one
  // of the counts from -1 to +2, the admission last.
  logic [2:0] credit_option [4];
  logic [2:0] credit_release [3];
  logic [1:0] credit_step;

  always_comb begin
    for (int k = 0; k < 4; k++)
      credit_option[k] = credit_used_q - 3'(eg_credit_return) + 3'(k) - 3'd1;
    for (int d = 0; d < 3; d++)
      credit_release[d] = credit_option[2'(d) + 2'(pb_release)];
    if (admit_new || admit_replay)
      credit_step = t_credit_back ? 2'd1 : 2'd2;
    else
      credit_step = t_credit_back ? 2'd0 : 2'd1;
    credit_used_next = credit_release[credit_step];
  end

  // Report writes that an invalidation waits for
  assign drain_pending = (b_valid_q && b_drain_q) || (r_valid_q && r_drain_q) || (t_valid_q && t_drain_q);

endmodule
