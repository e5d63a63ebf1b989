// Fault park and descriptor store
module fault_park
  import tsumebite_pkg::*;
#(
  localparam int SLOT_BITS  = $clog2(SLOTS),
  localparam int INDEX_BITS = $clog2(STORE_ENTRIES)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          slot_req_valid,
  input  logic                          slot_req_candidate,
  input  logic [37:0]                   slot_req_stream,
  input  logic [47:12]                  slot_req_page,
  input  logic [11:0]                   slot_req_asid,
  input  logic [15:0]                   slot_req_domain,
  input  logic [1:0]                    slot_req_reason,
  input  logic [1:0]                    slot_req_level,
  output logic                          slot_req_grant,
  output logic [SLOT_BITS-1:0]          slot_req_index,

  input  logic                          park_valid,
  input  logic [SLOT_BITS-1:0]          park_slot,
  input  logic [112:0]                  park_desc,
  input  logic [5:0]                    park_extra,
  output logic                          park_ready,
  input  logic [SLOTS-1:0]              slot_pb_pending,

  output logic [SLOTS-1:0]              slot_busy,
  output logic [SLOTS-1:0]              slot_replaying,
  output logic [SLOTS*38-1:0]           slot_stream,
  output logic [INDEX_BITS:0]           store_free,
  output logic                          prs_success,

  output logic [1:0]                    replay_valid,
  output logic [112:0]                  replay_desc,
  output logic [SLOT_BITS-1:0]          replay_slot,
  output logic [1:0]                    replay_force,
  output logic [5:0]                    replay_extra,
  input  logic [1:0]                    replay_ready,

  input  logic [1:0]                    rpl_valid,
  input  logic [2*SLOT_BITS-1:0]        rpl_slot,
  input  logic [3:0]                    rpl_kind,
  input  logic [2*WALK_INDEX_WIDTH-1:0] rpl_walk,
  input  logic [1:0]                    rpl_same_2m,
  input  logic [1:0]                    rpl_same_4k,

  input  logic                          narrowed_valid,
  input  logic [WALK_INDEX_WIDTH-1:0]   narrowed_index,
  input  logic [1:0]                    narrowed_width,

  input  logic                          wdone_valid,
  input  logic [WALK_INDEX_WIDTH-1:0]   wdone_index,
  input  logic [2:0]                    wdone_status,
  input  logic [1:0]                    wdone_level,
  input  logic [1:0]                    wdone_reason,
  input  logic [47:12]                  wdone_va,
  input  logic                          wdone_pre_response,

  output logic                          prq_valid,
  input  logic                          prq_ready,
  output logic [127:0]                  prq_data,

  input  logic                          prs_valid,
  output logic                          prs_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                   prs_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                          cnt_prq_inc,
  output logic                          cnt_prs_inc,
  output logic                          cnt_unmatched_inc
);

  localparam int STREAM_BITS = 38;
  localparam int PAGE_BITS   = 36;
  localparam int DESC_BITS   = DESC_PORT + 1;

  // Address-fault status and VA[51:48] above the next pointer
  localparam int EXTRA_LSB = DESC_NEXT_MSB + 1;
  localparam int EXTRA_MSB = EXTRA_LSB + 5;

  localparam logic [1:0] OUTCOME_LEFT = 2'd0;

  localparam logic [2:0] SLOT_FREE          = 3'd0;
  localparam logic [2:0] SLOT_SEND          = 3'd1;
  localparam logic [2:0] SLOT_SENDING       = 3'd2;
  localparam logic [2:0] SLOT_WAIT_RESPONSE = 3'd3;
  localparam logic [2:0] SLOT_REPLAY        = 3'd4;
  localparam logic [2:0] SLOT_REPLAY_BUSY   = 3'd5;
  localparam logic [2:0] SLOT_WAIT_WALK     = 3'd6;

  // Registered replay outcomes and walk ends
  logic [1:0]                  outcome_valid;
  logic [2*SLOT_BITS-1:0]      outcome_slot;
  logic [3:0]                  outcome_kind;
  logic [2*WALK_INDEX_WIDTH-1:0] outcome_walk;
  logic [1:0]                  outcome_same_2m;
  logic [1:0]                  outcome_same_4k;
  logic                        done_valid;
  logic [WALK_INDEX_WIDTH-1:0] done_index;
  logic [2:0]                  done_status;
  logic [1:0]                  done_level;
  logic [1:0]                  done_reason;
  logic [PAGE_BITS-1:0]        done_va;
  logic                        done_pre_response;

  // Slot registers
  logic [2:0]                  slot_state [SLOTS];
  logic                        slot_fail [SLOTS];
  logic [1:0]                  slot_force [SLOTS];
  logic [WALK_INDEX_WIDTH-1:0] slot_walk [SLOTS];
  logic [SLOTS-1:0]            slot_same_2m;
  logic [SLOTS-1:0]            slot_same_4k;
  logic [INDEX_BITS-1:0]       slot_head [SLOTS];
  logic [INDEX_BITS-1:0]       slot_tail [SLOTS];
  logic [STREAM_BITS-1:0]      slot_stream_id [SLOTS];
  logic [11:0]                 slot_asid [SLOTS];
  logic [15:0]                 slot_domain [SLOTS];
  logic [PAGE_BITS-1:0]        slot_page [SLOTS];
  logic [1:0]                  slot_reason [SLOTS];
  logic [1:0]                  slot_level [SLOTS];
  logic [PAGE_BITS-1:0]        head_page [SLOTS];
  logic [INDEX_BITS-1:0]       head_next [SLOTS];
  logic                        head_requested [SLOTS];

  // Slot events
  logic [SLOTS-1:0]            slot_empty;
  logic [SLOTS-1:0]            grant_slot;
  logic [SLOTS-1:0]            grant_early;
  logic [SLOTS-1:0]            prq_load_slot;
  logic [SLOTS-1:0]            prq_sent_slot;
  logic [SLOTS-1:0]            response_slot;
  logic [SLOTS-1:0]            response_slot_match;
  logic [SLOTS-1:0]            read_issue_slot;
  logic [SLOTS-1:0]            read_return_slot;
  logic [SLOTS-1:0]            append_slot;
  logic [SLOTS-1:0]            release_slot;
  logic [SLOTS-1:0]            rpl_left;
  logic [SLOTS-1:0]            rpl_wait;
  logic [WALK_INDEX_WIDTH-1:0] rpl_wait_walk [SLOTS];
  logic [SLOTS-1:0]            rpl_wait_2m;
  logic [SLOTS-1:0]            rpl_wait_4k;
  logic [SLOTS-1:0]            narrow_leave;
  logic [SLOTS-1:0]            walk_end;
  logic [SLOTS-1:0]            walk_request;
  logic [1:0]                  walk_force [SLOTS];
  logic [SLOTS-1:0]            request_load;

  // Store port
  logic                        store_ce;
  logic                        store_we;
  logic [INDEX_BITS-1:0]       store_addr;
  logic [127:0]                store_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]                store_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        park_fire;
  logic                        spare_valid;
  logic [INDEX_BITS-1:0]       spare_index;
  logic [1:0]                  release_valid;
  logic [2*INDEX_BITS-1:0]     release_index;

  // Replay read
  logic [SLOTS-1:0]            replay_request;
  logic                        read_pick_valid;
  logic [SLOT_BITS-1:0]        read_pick;
  logic                        read_go;
  logic                        read_pending;
  logic [SLOT_BITS-1:0]        read_slot;
  logic                        replay_full;
  logic                        replay_fire;
  logic                        replay_clk;

  // Page request
  logic [SLOTS-1:0]            send_request;
  logic                        prq_pick_valid;
  logic [SLOT_BITS-1:0]        prq_pick;
  logic                        prq_load;
  logic                        prq_fire;
  logic [PRQ_LEVEL_MSB:0]      prq_message;
  logic [PRQ_LEVEL_MSB:0]      prq_next;
  logic                        prq_clk;

  // Page response
  logic                        response_full;
  logic [PRS_PV:0]             response_message;
  logic                        response_clk;
  logic [SLOT_BITS-1:0]        response_group;
  logic [1:0]                  response_code;
  logic [36:0]                 response_stream;
  logic                        response_match;

  // Decode slot state
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_busy[k] = slot_state[k] != SLOT_FREE;
      slot_replaying[k] = slot_state[k] == SLOT_REPLAY || slot_state[k] == SLOT_REPLAY_BUSY
                          || slot_state[k] == SLOT_WAIT_WALK;
      slot_empty[k] = slot_head[k] == slot_tail[k];
      slot_stream[k*STREAM_BITS +: STREAM_BITS] = slot_stream_id[k];
      send_request[k] = slot_state[k] == SLOT_SEND;
      replay_request[k] = slot_state[k] == SLOT_REPLAY && !slot_empty[k];
    end
  end

  // Grant the lowest free slot
  always_comb begin
    slot_req_index = '0;
    for (int k = SLOTS - 1; k >= 0; k--)
      if (!slot_busy[k])
        slot_req_index = SLOT_BITS'(k);
  end

  assign slot_req_grant = slot_req_valid && !(&slot_busy);

  // Descriptor store
  sram_256x128 u_store (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  descriptor_free_map #(
    .ENTRIES  (STORE_ENTRIES),
    .RESERVED (SLOTS)
  ) u_free_map (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (park_fire),
    .release_valid (release_valid),
    .release_index (release_index),
    .spare_valid   (spare_valid),
    .spare_index   (spare_index),
    .free_count    (store_free)
  );

  // Share the store port, replay reads first
  // A replay read waits for an empty replay register, so reads take at most one cycle in three
  // and appends always keep the other two.
  fault_park_arbiter #(
    .REQUESTERS (SLOTS)
  ) u_read_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (replay_request),
    .advance    (read_go),
    .pick_valid (read_pick_valid),
    .pick       (read_pick)
  );

  assign read_go = read_pick_valid && !read_pending && !replay_full;
  assign park_ready = spare_valid && !read_go;
  assign park_fire = park_valid && park_ready;

  assign store_ce = read_go || park_fire;
  assign store_we = park_fire;
  assign store_addr = read_go ? slot_head[read_pick] : slot_tail[park_slot];
  assign store_wdata = {{(127 - EXTRA_MSB){1'b0}}, park_extra, spare_index, park_desc};

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_go;
  end

  always_ff @(posedge clk) begin
    if (read_go)
      read_slot <= read_pick;
  end

  // Hold the replay until its port takes it
  always_comb begin
    replay_valid[0] = replay_full && !replay_desc[DESC_PORT];
    replay_valid[1] = replay_full && replay_desc[DESC_PORT];
  end

  assign replay_fire = |(replay_valid & replay_ready);

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_full <= 1'b0;
    else
      replay_full <= read_pending || (replay_full && !replay_fire);
  end

  clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gclk        (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_desc <= store_rdata[DESC_BITS-1:0];
    replay_extra <= store_rdata[EXTRA_MSB:EXTRA_LSB];
    replay_slot <= read_slot;
    replay_force <= slot_fail[read_slot] ? FORCE_FAULTED : slot_force[read_slot];
  end

  // Register replay outcomes and walk ends at the inputs
  // Both are delayed alike, so a waiter reported no later than its walk's end is still matched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= '0;
      done_valid <= 1'b0;
    end else begin
      outcome_valid <= rpl_valid;
      done_valid <= wdone_valid;
    end
  end

  always_ff @(posedge clk) begin
    outcome_slot <= rpl_slot;
    outcome_kind <= rpl_kind;
    outcome_walk <= rpl_walk;
    outcome_same_2m <= rpl_same_2m;
    outcome_same_4k <= rpl_same_4k;
    done_index <= wdone_index;
    done_status <= wdone_status;
    done_level <= wdone_level;
    done_reason <= wdone_reason;
    done_va <= wdone_va;
    done_pre_response <= wdone_pre_response;
  end

  // Decode replay outcomes
  always_comb begin
    release_valid = '0;
    release_index = '0;
    for (int p = 0; p < 2; p++) begin
      if (outcome_valid[p] && outcome_kind[2*p +: 2] == OUTCOME_LEFT) begin
        release_valid[p] = 1'b1;
        release_index[p*INDEX_BITS +: INDEX_BITS] = slot_head[outcome_slot[p*SLOT_BITS +: SLOT_BITS]];
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      rpl_left[k] = 1'b0;
      rpl_wait[k] = 1'b0;
      rpl_wait_walk[k] = '0;
      rpl_wait_2m[k] = 1'b0;
      rpl_wait_4k[k] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (outcome_valid[p] && outcome_slot[p*SLOT_BITS +: SLOT_BITS] == SLOT_BITS'(k)) begin
          if (outcome_kind[2*p +: 2] == OUTCOME_LEFT) begin
            rpl_left[k] = 1'b1;
          end else begin
            rpl_wait[k] = 1'b1;
            rpl_wait_walk[k] = outcome_walk[p*WALK_INDEX_WIDTH +: WALK_INDEX_WIDTH];
            rpl_wait_2m[k] = outcome_same_2m[p];
            rpl_wait_4k[k] = outcome_same_4k[p];
          end
        end
      end
    end
  end

  // Decide a waiting replay's fate at the end of its walk
  // The walk may end in the cycle its waiter is reported, so a wait reported now is matched too.
  always_comb begin
    logic                        waiting;
    logic [WALK_INDEX_WIDTH-1:0] waiting_walk;
    logic [PAGE_BITS-1:0]        region_mask;
    logic                        region_match;
    case (done_level)
      2'd0:    region_mask = {PAGE_BITS{1'b1}};
      2'd1:    region_mask = {{(PAGE_BITS - 9){1'b1}}, 9'd0};
      2'd2:    region_mask = {{(PAGE_BITS - 18){1'b1}}, 18'd0};
      default: region_mask = {{(PAGE_BITS - 27){1'b1}}, 27'd0};
    endcase
    for (int k = 0; k < SLOTS; k++) begin
      waiting = slot_state[k] == SLOT_WAIT_WALK || rpl_wait[k];
      waiting_walk = slot_state[k] == SLOT_WAIT_WALK ? slot_walk[k] : rpl_wait_walk[k];
      walk_end[k] = waiting && done_valid && done_index == waiting_walk;
      region_match = ((head_page[k] ^ done_va) & region_mask) == '0;
      walk_request[k] = 1'b0;
      walk_force[k] = FORCE_NONE;
      case (done_status)
        WALK_FAULT: begin
          if (region_match && !done_pre_response) begin
            if (head_requested[k])
              walk_force[k] = FORCE_FAULTED;
            else
              walk_request[k] = 1'b1;
          end
        end
        WALK_BUS_ERROR: begin
          if (region_match)
            walk_force[k] = FORCE_BUS_ERROR;
        end
        WALK_CTX_FAULT: begin
          walk_force[k] = FORCE_FAULTED;
        end
        WALK_CTX_BUS_ERROR: begin
          walk_force[k] = FORCE_BUS_ERROR;
        end
        default: begin
        end
      endcase
    end
  end

  // Send a waiting replay back when its walk narrows past it
  // The narrowing comes a cycle after the walk table's, as the replay outcomes do, so a replay
  // reported in that cycle is checked against it as well.
  always_comb begin
    logic                        waiting;
    logic [WALK_INDEX_WIDTH-1:0] waiting_walk;
    logic                        same_2m;
    logic                        same_4k;
    for (int k = 0; k < SLOTS; k++) begin
      waiting = slot_state[k] == SLOT_WAIT_WALK || (slot_state[k] == SLOT_REPLAY_BUSY && rpl_wait[k]);
      waiting_walk = slot_state[k] == SLOT_WAIT_WALK ? slot_walk[k] : rpl_wait_walk[k];
      same_2m = slot_state[k] == SLOT_WAIT_WALK ? slot_same_2m[k] : rpl_wait_2m[k];
      same_4k = slot_state[k] == SLOT_WAIT_WALK ? slot_same_4k[k] : rpl_wait_4k[k];
      narrow_leave[k] = waiting && narrowed_valid && narrowed_index == waiting_walk
                        && !(same_2m && (narrowed_width == 2'd1 || same_4k));
    end
  end

  // Collect per-slot events
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      grant_slot[k] = slot_req_grant && slot_req_index == SLOT_BITS'(k);
      grant_early[k] = slot_req_candidate && !(&slot_busy) && slot_req_index == SLOT_BITS'(k);
      prq_load_slot[k] = prq_load && prq_pick == SLOT_BITS'(k);
      prq_sent_slot[k] = prq_fire && prq_message[PRQ_GROUP_MSB:PRQ_GROUP_LSB] == SLOT_BITS'(k);
      response_slot[k] = response_full && response_group == SLOT_BITS'(k) && response_slot_match[k];
      read_issue_slot[k] = read_go && read_pick == SLOT_BITS'(k);
      read_return_slot[k] = read_pending && read_slot == SLOT_BITS'(k);
      append_slot[k] = park_fire && park_slot == SLOT_BITS'(k);
      release_slot[k] = slot_empty[k] && !slot_pb_pending[k] && !append_slot[k];
      request_load[k] = grant_slot[k] || (walk_end[k] && walk_request[k]);
    end
  end

  // Step the slot state machines
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (!rst_n) begin
        slot_state[k] <= SLOT_FREE;
      end else begin
        case (slot_state[k])
          SLOT_FREE: begin
            if (grant_slot[k])
              slot_state[k] <= SLOT_SEND;
          end
          SLOT_SEND: begin
            if (prq_load_slot[k])
              slot_state[k] <= SLOT_SENDING;
          end
          SLOT_SENDING: begin
            if (prq_sent_slot[k])
              slot_state[k] <= SLOT_WAIT_RESPONSE;
          end
          SLOT_WAIT_RESPONSE: begin
            if (response_slot[k])
              slot_state[k] <= SLOT_REPLAY;
          end
          SLOT_REPLAY: begin
            if (read_issue_slot[k])
              slot_state[k] <= SLOT_REPLAY_BUSY;
            else if (release_slot[k])
              slot_state[k] <= SLOT_FREE;
          end
          SLOT_REPLAY_BUSY: begin
            if (rpl_left[k])
              slot_state[k] <= SLOT_REPLAY;
            else if (walk_end[k])
              slot_state[k] <= walk_request[k] ? SLOT_SEND : SLOT_REPLAY;
            else if (rpl_wait[k])
              slot_state[k] <= narrow_leave[k] ? SLOT_REPLAY : SLOT_WAIT_WALK;
          end
          SLOT_WAIT_WALK: begin
            if (walk_end[k])
              slot_state[k] <= walk_request[k] ? SLOT_SEND : SLOT_REPLAY;
            else if (narrow_leave[k])
              slot_state[k] <= SLOT_REPLAY;
          end
          default: begin
            slot_state[k] <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  // Track the replay status of each slot
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (grant_slot[k])
        slot_fail[k] <= 1'b0;
      else if (response_slot[k])
        slot_fail[k] <= response_code != PRS_SUCCESS;
      if (grant_slot[k] || rpl_left[k])
        slot_force[k] <= FORCE_NONE;
      else if (walk_end[k] && !walk_request[k])
        slot_force[k] <= walk_force[k];
      if (rpl_wait[k]) begin
        slot_walk[k] <= rpl_wait_walk[k];
        slot_same_2m[k] <= rpl_wait_2m[k];
        slot_same_4k[k] <= rpl_wait_4k[k];
      end
      if (read_return_slot[k])
        head_requested[k] <= store_rdata[DESC_VA_MSB:12] == slot_page[k];
    end
  end

  // Move list heads and tails
  // Every slot keeps one written-next entry at its tail, starting with entry k, so an empty list
  // has head equal to tail and an append is a single write.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (!rst_n) begin
        slot_head[k] <= INDEX_BITS'(k);
        slot_tail[k] <= INDEX_BITS'(k);
      end else begin
        if (rpl_left[k])
          slot_head[k] <= head_next[k];
        if (append_slot[k])
          slot_tail[k] <= spare_index;
      end
    end
  end

  // Load slot fields through gated clocks
  for (genvar k = 0; k < SLOTS; k++) begin : gen_slot
    logic                   identity_clk;
    logic                   request_clk;
    logic                   head_clk;
    logic [STREAM_BITS-1:0] stream_q;
    logic [11:0]            asid_q;
    logic [15:0]            domain_q;
    logic [PAGE_BITS-1:0]   page_q;
    logic [1:0]             reason_q;
    logic [1:0]             level_q;
    logic [PAGE_BITS-1:0]   head_page_q;
    logic [INDEX_BITS-1:0]  head_next_q;

    // Open the identity gate on the held candidate, before the pending buffer's exact check ends
    // The gate can open only for the lowest free slot, whose identity is not read until its grant.
    clock_gate u_identity_gate (
      .clk         (clk),
      .enable      (grant_early[k]),
      .test_enable (scan_en),
      .gclk        (identity_clk)
    );

    always_ff @(posedge identity_clk) begin
      stream_q <= slot_req_stream;
      asid_q <= slot_req_asid;
      domain_q <= slot_req_domain;
    end

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request_load[k]),
      .test_enable (scan_en),
      .gclk        (request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (grant_slot[k]) begin
        page_q <= slot_req_page;
        reason_q <= slot_req_reason;
        level_q <= slot_req_level;
      end else begin
        page_q <= head_page_q;
        reason_q <= done_reason;
        level_q <= done_level;
      end
    end

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (read_return_slot[k]),
      .test_enable (scan_en),
      .gclk        (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_page_q <= store_rdata[DESC_VA_MSB:12];
      head_next_q <= store_rdata[DESC_NEXT_MSB:DESC_NEXT_LSB];
    end

    assign slot_stream_id[k] = stream_q;
    assign slot_asid[k] = asid_q;
    assign slot_domain[k] = domain_q;
    assign slot_page[k] = page_q;
    assign slot_reason[k] = reason_q;
    assign slot_level[k] = level_q;
    assign head_page[k] = head_page_q;
    assign head_next[k] = head_next_q;
  end

  // Check that a slot's identity is written only while the slot is free and read while it is busy
  // The identity gate opens on the held candidate before the grant is known, so it may load a free
  // slot that stays free. The check waits for the first reset, because the state before it is
  // arbitrary.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen_q <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen_q && rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        assert (!(grant_early[k] && slot_busy[k]))
          else $error("fault_park: identity gate opened on busy slot %0d", k);
        assert (slot_busy[k] || !(prq_load_slot[k] || response_slot_match[k]))
          else $error("fault_park: identity of free slot %0d read", k);
      end
    end
  end

  // Pick the next page request
  fault_park_arbiter #(
    .REQUESTERS (SLOTS)
  ) u_prq_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (send_request),
    .advance    (prq_load),
    .pick_valid (prq_pick_valid),
    .pick       (prq_pick)
  );

  // Load the request only into an empty register, so prq_ready drives just the handshake.
  assign prq_load = prq_pick_valid && !prq_valid;
  assign prq_fire = prq_valid && prq_ready;

  always_comb begin
    prq_next[PRQ_PAGE_MSB:PRQ_PAGE_LSB] = slot_page[prq_pick];
    prq_next[PRQ_RID_MSB:PRQ_RID_LSB] = slot_stream_id[prq_pick][36:21];
    prq_next[PRQ_PASID_MSB:PRQ_PASID_LSB] = slot_stream_id[prq_pick][19:0];
    prq_next[PRQ_PV] = slot_stream_id[prq_pick][20];
    prq_next[PRQ_GROUP_MSB:PRQ_GROUP_LSB] = prq_pick;
    prq_next[PRQ_ASID_MSB:PRQ_ASID_LSB] = slot_asid[prq_pick];
    prq_next[PRQ_DOMAIN_MSB:PRQ_DOMAIN_LSB] = slot_domain[prq_pick];
    prq_next[PRQ_REASON_MSB:PRQ_REASON_LSB] = slot_reason[prq_pick];
    prq_next[PRQ_LEVEL_MSB:PRQ_LEVEL_LSB] = slot_level[prq_pick];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      prq_valid <= 1'b0;
    else
      prq_valid <= prq_load || (prq_valid && !prq_ready);
  end

  clock_gate u_prq_gate (
    .clk         (clk),
    .enable      (prq_load),
    .test_enable (scan_en),
    .gclk        (prq_clk)
  );

  always_ff @(posedge prq_clk) begin
    prq_message <= prq_next;
  end

  assign prq_data = {{(127 - PRQ_LEVEL_MSB){1'b0}}, prq_message};

  // Take a page response into the empty register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prs_ready <= 1'b0;
      response_full <= 1'b0;
    end else begin
      prs_ready <= !(prs_valid && prs_ready);
      response_full <= prs_valid && prs_ready;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (prs_ready),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_message <= prs_data[PRS_PV:0];
  end

  // Match the response to its slot
  assign response_group = response_message[PRS_GROUP_MSB:PRS_GROUP_LSB];
  assign response_code = response_message[PRS_CODE_MSB:PRS_CODE_LSB];
  assign response_stream = {response_message[PRS_RID_MSB:PRS_RID_LSB], response_message[PRS_PV], response_message[PRS_PASID_MSB:PRS_PASID_LSB]};
  // Compare the stream with every slot and then select by the group, so that the wide compare does
  // not wait for the group decode
  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      response_slot_match[k] = slot_state[k] == SLOT_WAIT_RESPONSE && slot_stream_id[k][36:0] == response_stream;
  end

  assign response_match = response_full && response_slot_match[response_group];

  // Pulse the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_prq_inc <= 1'b0;
      cnt_prs_inc <= 1'b0;
      cnt_unmatched_inc <= 1'b0;
      prs_success <= 1'b0;
    end else begin
      cnt_prq_inc <= prq_fire;
      cnt_prs_inc <= response_full;
      cnt_unmatched_inc <= response_full && !response_match;
      prs_success <= response_match && response_code == PRS_SUCCESS;
    end
  end

endmodule
