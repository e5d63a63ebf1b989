// Pending buffer
module pending_buffer
  import tsumebite_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Stream order compare
  input  logic [73:0]                   r_stream,
  input  logic [1:0]                    t_advance,
  input  logic [73:0]                   t_stream,
  output logic [1:0]                    t_order_match,

  // Inserts from stage T
  input  logic [1:0]                    ins_valid,
  input  logic [1:0]                    ins_candidate,
  input  logic [5:0]                    ins_state,
  input  logic [1:0]                    ins_park,
  input  logic [5:0]                    ins_slot,
  input  logic [2*WALK_INDEX_WIDTH-1:0] ins_walk,
  input  logic [1:0]                    ins_same_2m,
  input  logic [1:0]                    ins_same_4k,
  input  logic [1:0]                    ins_addr_fault,
  input  logic [1:0]                    ins_drain,
  input  logic [95:0]                   ins_va,
  input  logic [31:0]                   ins_handle,
  input  logic [19:0]                   ins_length,
  input  logic [1:0]                    ins_nosnoop,
  input  logic [31:0]                   ins_domain,
  input  logic [23:0]                   ins_asid,
  input  logic [79:0]                   ins_pa,
  input  logic [3:0]                    ins_size,
  input  logic [3:0]                    ins_status,

  // Re-lookups
  output logic [1:0]                    rl_valid,
  output logic [2*WALK_INDEX_WIDTH-1:0] rl_index,
  output logic [23:0]                   rl_asid,
  output logic [71:0]                   rl_page,
  output logic [79:0]                   rl_root,
  input  logic [1:0]                    rl_taken,
  input  logic [1:0]                    rlo_valid,
  input  logic [1:0]                    rlo_candidate,
  input  logic [2*WALK_INDEX_WIDTH-1:0] rlo_index,
  input  logic [1:0]                    rlo_ready,
  input  logic [79:0]                   rlo_pa,
  input  logic [3:0]                    rlo_size,
  input  logic [2*WALK_INDEX_WIDTH-1:0] rlo_walk,
  input  logic [1:0]                    rlo_same_2m,
  input  logic [1:0]                    rlo_same_4k,
  input  logic [79:0]                   rlo_root,

  // Releases to egress
  input  logic [1:0]                    release_allowed,
  output logic [1:0]                    release_valid,
  output logic [255:0]                  release_header,
  output logic [1:0]                    release_drain,
  output logic [3:0]                    leave,

  // Walk end broadcast
  input  logic                          wdone_valid,
  input  logic [WALK_INDEX_WIDTH-1:0]   wdone_index,
  input  logic [2:0]                    wdone_status,
  input  logic [1:0]                    wdone_level,
  input  logic [1:0]                    wdone_reason,
  input  logic [51:12]                  wdone_pa,
  input  logic [1:0]                    wdone_size,
  input  logic [15:0]                   wdone_domain,
  input  logic [11:0]                   wdone_asid,
  input  logic [51:12]                  wdone_root,

  // Walk narrowing
  input  logic                          narrowed_valid,
  input  logic [WALK_INDEX_WIDTH-1:0]   narrowed_index,
  input  logic [1:0]                    narrowed_width,

  // Fault park
  input  logic [SLOTS-1:0]              slot_busy,
  input  logic [SLOTS*38-1:0]           slot_stream,
  output logic                          slot_req_valid,
  output logic                          slot_req_candidate,
  output logic [37:0]                   slot_req_stream,
  output logic [47:12]                  slot_req_page,
  output logic [11:0]                   slot_req_asid,
  output logic [15:0]                   slot_req_domain,
  output logic [1:0]                    slot_req_reason,
  output logic [1:0]                    slot_req_level,
  input  logic                          slot_req_grant,
  input  logic [2:0]                    slot_req_index,
  output logic                          park_valid,
  output logic [2:0]                    park_slot,
  output logic [112:0]                  park_desc,
  output logic [5:0]                    park_extra,
  input  logic                          park_ready,
  output logic [SLOTS-1:0]              slot_pending,

  // Invalidation drain
  input  logic                          drain_snapshot,
  output logic                          drain_pending
);

  // Half outputs
  logic [1:0]                  park_candidate;
  logic [1:0]                  park_turn;
  logic [1:0]                  park_take;
  logic                        park_valid_q;
  logic                        park_half_q;
  logic                        park_load;
  logic                        park_handshake;
  logic                        park_pick_one;
  logic [2:0]                  half_park_slot [2];
  logic [112:0]                half_park_desc [2];
  logic [5:0]                  half_park_extra [2];
  logic [1:0]                  fault_candidate;
  logic [1:0]                  fault_turn;
  logic [WALK_INDEX_WIDTH-1:0] fault_index [2];
  logic [36:0]                 fault_stream [2];
  logic [35:0]                 fault_page [2];
  logic [11:0]                 fault_asid [2];
  logic [15:0]                 fault_domain [2];
  logic [1:0]                  fault_reason [2];
  logic [1:0]                  fault_level [2];
  logic [1:0]                  check_ok;
  logic [1:0]                  mark_park_valid;
  logic [1:0]                  mark_wait_valid;
  logic [SLOTS-1:0]            half_slot_pending [2];
  logic [1:0]                  half_drain_pending;

  // Fault candidate register
  logic                        cand_valid_q;
  logic                        cand_half_q;
  logic [WALK_INDEX_WIDTH-1:0] cand_index_q;
  logic [36:0]                 cand_stream_q;
  logic [35:0]                 cand_page_q;
  logic [11:0]                 cand_asid_q;
  logic [15:0]                 cand_domain_q;
  logic [1:0]                  cand_reason_q;
  logic [1:0]                  cand_level_q;
  logic                        cand_live;
  logic                        req_valid_q;
  logic [SLOTS-1:0]            req_slot_hit_q;
  logic [SLOTS-1:0]            cand_slot_hit;
  logic                        cand_slot_any;
  logic [2:0]                  cand_slot;
  logic [2:0]                  mark_slot;
  logic                        cand_load;
  logic                        cand_load_half;
  logic                        park_priority_q;
  logic                        fault_priority_q;
  logic [1:0]                  half_release_allowed;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    pending_half #(
      .PORT (h[0])
    ) u_half (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .r_stream        (r_stream[37*h +: 37]),
      .t_advance       (t_advance[h]),
      .t_stream        (t_stream[37*h +: 37]),
      .t_order_match   (t_order_match[h]),
      .ins_valid       (ins_valid[h]),
      .ins_candidate   (ins_candidate[h]),
      .ins_state       (ins_state[3*h +: 3]),
      .ins_park        (ins_park[h]),
      .ins_slot        (ins_slot[3*h +: 3]),
      .ins_walk        (ins_walk[WALK_INDEX_WIDTH*h +: WALK_INDEX_WIDTH]),
      .ins_same_2m     (ins_same_2m[h]),
      .ins_same_4k     (ins_same_4k[h]),
      .ins_addr_fault  (ins_addr_fault[h]),
      .ins_drain       (ins_drain[h]),
      .ins_va          (ins_va[48*h +: 48]),
      .ins_handle      (ins_handle[16*h +: 16]),
      .ins_length      (ins_length[10*h +: 10]),
      .ins_nosnoop     (ins_nosnoop[h]),
      .ins_domain      (ins_domain[16*h +: 16]),
      .ins_asid        (ins_asid[12*h +: 12]),
      .ins_pa          (ins_pa[40*h +: 40]),
      .ins_size        (ins_size[2*h +: 2]),
      .ins_status      (ins_status[2*h +: 2]),
      .rl_valid        (rl_valid[h]),
      .rl_index        (rl_index[WALK_INDEX_WIDTH*h +: WALK_INDEX_WIDTH]),
      .rl_asid         (rl_asid[12*h +: 12]),
      .rl_page         (rl_page[36*h +: 36]),
      .rl_root         (rl_root[40*h +: 40]),
      .rl_taken        (rl_taken[h]),
      .rlo_valid       (rlo_valid[h]),
      .rlo_candidate   (rlo_candidate[h]),
      .rlo_index       (rlo_index[WALK_INDEX_WIDTH*h +: WALK_INDEX_WIDTH]),
      .rlo_ready       (rlo_ready[h]),
      .rlo_pa          (rlo_pa[40*h +: 40]),
      .rlo_size        (rlo_size[2*h +: 2]),
      .rlo_walk        (rlo_walk[WALK_INDEX_WIDTH*h +: WALK_INDEX_WIDTH]),
      .rlo_same_2m     (rlo_same_2m[h]),
      .rlo_same_4k     (rlo_same_4k[h]),
      .rlo_root        (rlo_root[40*h +: 40]),
      .release_allowed (half_release_allowed[h]),
      .release_valid   (release_valid[h]),
      .release_header  (release_header[128*h +: 128]),
      .release_drain   (release_drain[h]),
      .park_candidate  (park_candidate[h]),
      .park_turn       (park_turn[h]),
      .park_take       (park_take[h]),
      .park_slot       (half_park_slot[h]),
      .park_desc       (half_park_desc[h]),
      .park_extra      (half_park_extra[h]),
      .fault_candidate (fault_candidate[h]),
      .fault_turn      (fault_turn[h]),
      .fault_index     (fault_index[h]),
      .fault_stream    (fault_stream[h]),
      .fault_page      (fault_page[h]),
      .fault_asid      (fault_asid[h]),
      .fault_domain    (fault_domain[h]),
      .fault_reason    (fault_reason[h]),
      .fault_level     (fault_level[h]),
      .check_index     (cand_index_q),
      .check_ok        (check_ok[h]),
      .mark_park_valid (mark_park_valid[h]),
      .mark_park_index (cand_index_q),
      .mark_park_slot  (mark_slot),
      .mark_wait_valid (mark_wait_valid[h]),
      .mark_wait_index (cand_index_q),
      .wdone_valid     (wdone_valid),
      .wdone_index     (wdone_index),
      .wdone_status    (wdone_status),
      .wdone_level     (wdone_level),
      .wdone_reason    (wdone_reason),
      .wdone_pa        (wdone_pa),
      .wdone_size      (wdone_size),
      .wdone_domain    (wdone_domain),
      .wdone_asid      (wdone_asid),
      .wdone_root      (wdone_root),
      .narrowed_valid  (narrowed_valid),
      .narrowed_index  (narrowed_index),
      .narrowed_width  (narrowed_width),
      .slot_pending    (half_slot_pending[h]),
      .drain_snapshot  (drain_snapshot),
      .drain_pending   (half_drain_pending[h]),
      .leave           (leave[2*h +: 2])
    );
  end

  // Hold the next park move in a register, so the store sees its request from flops
  // The held entry stays in its half until the handshake and is kept out of the next choice.
  always_comb begin
    park_handshake = park_valid_q && park_ready;
    park_load = (!park_valid_q || park_handshake) && (|park_candidate);
    park_pick_one = park_candidate[1] && (!park_candidate[0] || park_priority_q);
    park_turn[0] = park_load && park_candidate[0] && !park_pick_one;
    park_turn[1] = park_load && park_pick_one;
    for (int h = 0; h < 2; h++) begin
      park_take[h] = park_handshake && park_half_q == h[0];
    end
    park_valid = park_valid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid_q <= 1'b0;
      park_priority_q <= 1'b0;
    end else begin
      park_valid_q <= park_load || (park_valid_q && !park_ready);
      if (park_load)
        park_priority_q <= !park_pick_one;
    end
  end

  logic park_clk;

  clock_gate u_park_gate (
    .clk         (clk),
    .enable      (park_load),
    .test_enable (scan_en),
    .gclk        (park_clk)
  );

  always_ff @(posedge park_clk) begin
    park_half_q <= park_pick_one;
    park_slot <= half_park_slot[park_pick_one];
    park_desc <= half_park_desc[park_pick_one];
    park_extra <= half_park_extra[park_pick_one];
  end

  // Read a fault candidate while none is in flight and a slot may be free
  always_comb begin
    cand_load = !cand_valid_q && !req_valid_q && !(&slot_busy) && (|fault_candidate);
    cand_load_half = fault_candidate[1] && (!fault_candidate[0] || fault_priority_q);
    fault_turn[0] = cand_load && !cand_load_half;
    fault_turn[1] = cand_load && cand_load_half;
  end

  // Load the candidate only if its half read it, because a park move takes the read port first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
      req_valid_q <= 1'b0;
      fault_priority_q <= 1'b0;
    end else begin
      cand_valid_q <= |(fault_turn & ~park_turn);
      req_valid_q <= cand_valid_q;
      if (cand_load)
        fault_priority_q <= !cand_load_half;
    end
  end

  logic cand_clk;

  clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (cand_load),
    .test_enable (scan_en),
    .gclk        (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_half_q <= cand_load_half;
    cand_index_q <= fault_index[cand_load_half];
    cand_stream_q <= fault_stream[cand_load_half];
    cand_page_q <= fault_page[cand_load_half];
    cand_asid_q <= fault_asid[cand_load_half];
    cand_domain_q <= fault_domain[cand_load_half];
    cand_reason_q <= fault_reason[cand_load_half];
    cand_level_q <= fault_level[cand_load_half];
  end

  // Hold the releases of the candidate's port while its slot is requested, so that an older write of
  // its stream cannot leave in the cycle the slot is granted
  always_comb begin
    for (int h = 0; h < 2; h++)
      half_release_allowed[h] = release_allowed[h] && !(req_valid_q && cand_half_q == h[0]);
  end

  // Compare the candidate with the parked streams a cycle ahead of the request
  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      cand_slot_hit[k] = slot_busy[k] && slot_stream[38*k +: 38] == {cand_half_q, cand_stream_q};
  end

  always_ff @(posedge clk) begin
    if (cand_valid_q)
      req_slot_hit_q <= cand_slot_hit;
  end

  // Join a slot that already holds the stream, else ask for one
  always_comb begin
    cand_live = req_valid_q && check_ok[cand_half_q];
    cand_slot = '0;
    for (int k = 0; k < SLOTS; k++)
      if (req_slot_hit_q[k])
        cand_slot = cand_slot | 3'(k);
    cand_slot_any = |req_slot_hit_q;

    slot_req_valid = cand_live && !cand_slot_any;
    slot_req_candidate = req_valid_q;
    slot_req_stream = {cand_half_q, cand_stream_q};
    slot_req_page = cand_page_q;
    slot_req_asid = cand_asid_q;
    slot_req_domain = cand_domain_q;
    slot_req_reason = cand_reason_q;
    slot_req_level = cand_level_q;

    mark_slot = cand_slot_any ? cand_slot : slot_req_index;
    for (int h = 0; h < 2; h++) begin
      mark_park_valid[h] = cand_live && cand_half_q == h[0] && (cand_slot_any || slot_req_grant);
      mark_wait_valid[h] = cand_live && cand_half_q == h[0] && !cand_slot_any && !slot_req_grant;
    end
  end

  // Report slot use and drain
  always_comb begin
    slot_pending = half_slot_pending[0] | half_slot_pending[1];
    if (cand_valid_q)
      slot_pending = slot_pending | cand_slot_hit;
    if (req_valid_q)
      slot_pending = slot_pending | req_slot_hit_q;
    drain_pending = |half_drain_pending;
  end

endmodule
