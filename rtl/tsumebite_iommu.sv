// Tsumebite-IOMMU top level
module tsumebite_iommu
  import tsumebite_pkg::*;
(
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Root-port request links
  input  logic         rp0_req_valid,
  output logic         rp0_req_ready,
  input  logic [127:0] rp0_req_header,
  input  logic         rp1_req_valid,
  output logic         rp1_req_ready,
  input  logic [127:0] rp1_req_header,

  // Translated links
  output logic         fab0_valid,
  input  logic         fab0_ready,
  output logic [127:0] fab0_header,
  output logic         fab1_valid,
  input  logic         fab1_ready,
  output logic [127:0] fab1_header,

  // AXI4 read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [51:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [63:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Page request and response
  output logic         prq_valid,
  input  logic         prq_ready,
  output logic [127:0] prq_data,
  input  logic         prs_valid,
  output logic         prs_ready,
  input  logic [63:0]  prs_data,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after synthesis and drive scan_out then
  assign scan_out = 16'd0;

  // Core reset
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  // Configuration crossing
  logic         core_cfg_req;
  logic [40:0]  core_cfg_data;
  logic         core_cfg_ack;
  logic         core_inv_req;
  logic [86:0]  core_inv_data;
  logic         core_inv_ack;
  logic         core_snap_req;
  logic         core_snap_ack;
  logic [159:0] core_snap_data;
  logic         core_ahb_alive;
  logic         core_alive;
  logic         core_ready;

  ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .core_cfg_req   (core_cfg_req),
    .core_cfg_data  (core_cfg_data),
    .core_cfg_ack   (core_cfg_ack),
    .core_inv_req   (core_inv_req),
    .core_inv_data  (core_inv_data),
    .core_inv_ack   (core_inv_ack),
    .core_snap_req  (core_snap_req),
    .core_snap_ack  (core_snap_ack),
    .core_snap_data (core_snap_data),
    .core_ahb_alive (core_ahb_alive),
    .core_alive     (core_alive),
    .core_ready     (core_ready)
  );

  // Core configuration and counters
  logic         cfg_enable;
  logic [51:12] cfg_ctx_base;
  logic         inv_start;
  logic [1:0]   inv_type;
  logic [15:0]  inv_rid;
  logic         inv_pv;
  logic [19:0]  inv_pasid;
  logic [11:0]  inv_asid;
  logic [47:12] inv_page;
  logic         inv_done;
  logic         init_done;
  logic [1:0]   cnt_fault_add;
  logic [1:0]   cnt_buserr_add;
  logic         cnt_prq_inc;
  logic         cnt_prs_inc;
  logic         cnt_unmatched_inc;

  core_config u_core_config (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .core_cfg_req      (core_cfg_req),
    .core_cfg_data     (core_cfg_data),
    .core_cfg_ack      (core_cfg_ack),
    .core_inv_req      (core_inv_req),
    .core_inv_data     (core_inv_data),
    .core_inv_ack      (core_inv_ack),
    .core_snap_req     (core_snap_req),
    .core_snap_ack     (core_snap_ack),
    .core_snap_data    (core_snap_data),
    .core_ahb_alive    (core_ahb_alive),
    .core_alive        (core_alive),
    .core_ready        (core_ready),
    .cfg_enable        (cfg_enable),
    .cfg_ctx_base      (cfg_ctx_base),
    .inv_start         (inv_start),
    .inv_type          (inv_type),
    .inv_rid           (inv_rid),
    .inv_pv            (inv_pv),
    .inv_pasid         (inv_pasid),
    .inv_asid          (inv_asid),
    .inv_page          (inv_page),
    .inv_done          (inv_done),
    .init_done         (init_done),
    .cnt_fault_add     (cnt_fault_add),
    .cnt_buserr_add    (cnt_buserr_add),
    .cnt_prq_inc       (cnt_prq_inc),
    .cnt_prs_inc       (cnt_prs_inc),
    .cnt_unmatched_inc (cnt_unmatched_inc)
  );

  // Invalidation control
  logic         ctx_clear_valid;
  logic         ctx_clear_all;
  logic [36:0]  ctx_clear_key;
  logic         sweeping;
  logic         sweep_next;
  logic         sweep_read;
  logic         sweep_write;
  logic [6:0]   sweep_set;
  logic         sweep_all;
  logic [11:0]  sweep_asid;
  logic         sweep_by_page;
  logic [35:0]  sweep_page;
  logic         tags_cleared;
  logic         wc_inv_start;
  logic [1:0]   wc_inv_type;
  logic [11:0]  wc_inv_asid;
  logic [47:12] wc_inv_page;
  logic         wc_inv_done;
  logic         wc_init_done;
  logic         drain_snapshot;
  logic         drain_pending;

  inval_ctrl u_inval_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .inv_start       (inv_start),
    .inv_type        (inv_type),
    .inv_rid         (inv_rid),
    .inv_pv          (inv_pv),
    .inv_pasid       (inv_pasid),
    .inv_asid        (inv_asid),
    .inv_page        (inv_page),
    .inv_done        (inv_done),
    .ctx_clear_valid (ctx_clear_valid),
    .ctx_clear_all   (ctx_clear_all),
    .ctx_clear_key   (ctx_clear_key),
    .sweeping        (sweeping),
    .sweep_next      (sweep_next),
    .sweep_read      (sweep_read),
    .sweep_write     (sweep_write),
    .sweep_set       (sweep_set),
    .sweep_all       (sweep_all),
    .sweep_asid      (sweep_asid),
    .sweep_by_page   (sweep_by_page),
    .sweep_page      (sweep_page),
    .tags_cleared    (tags_cleared),
    .wc_inv_start    (wc_inv_start),
    .wc_inv_type     (wc_inv_type),
    .wc_inv_asid     (wc_inv_asid),
    .wc_inv_page     (wc_inv_page),
    .wc_inv_done     (wc_inv_done),
    .drain_snapshot  (drain_snapshot),
    .drain_pending   (drain_pending)
  );

  // Root ports stay not ready until both tag clears are done and the unit is enabled
  assign init_done = tags_cleared && wc_init_done;

  // Ingress
  logic [1:0]   in_valid;
  logic [255:0] in_header;
  logic [1:0]   in_addr_fault;
  logic [1:0]   in_pop;

  ingress u_ingress0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rp_valid        (rp0_req_valid),
    .rp_ready        (rp0_req_ready),
    .rp_header       (rp0_req_header),
    .accept_enable   (init_done && cfg_enable),
    .head_valid      (in_valid[0]),
    .head_header     (in_header[127:0]),
    .head_addr_fault (in_addr_fault[0]),
    .pop             (in_pop[0])
  );

  ingress u_ingress1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rp_valid        (rp1_req_valid),
    .rp_ready        (rp1_req_ready),
    .rp_header       (rp1_req_header),
    .accept_enable   (init_done && cfg_enable),
    .head_valid      (in_valid[1]),
    .head_header     (in_header[255:128]),
    .head_addr_fault (in_addr_fault[1]),
    .pop             (in_pop[1])
  );

  // Walk end broadcast
  logic                        wdone_valid;
  logic [WALK_INDEX_WIDTH-1:0] wdone_index;
  logic [2:0]                  wdone_status;
  logic [1:0]                  wdone_level;
  logic [1:0]                  wdone_reason;
  logic [47:12]                wdone_va;
  logic                        wdone_pre_response;
  logic [51:12]                wdone_pa;
  logic [1:0]                  wdone_size;
  logic [15:0]                 wdone_domain;
  logic [11:0]                 wdone_asid;
  logic [51:12]                wdone_root;
  logic                        ctx_fill_next;
  logic [36:0]                 ctx_fill_next_key;

  // Context cache
  logic [73:0] ctx_key;
  logic [1:0]  ctx_hit;
  logic [31:0] ctx_domain;
  logic [23:0] ctx_asid;
  logic [79:0] ctx_root;
  logic [1:0]  ctx_blocked;

  context_cache u_context_cache (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lookup_key    (ctx_key),
    .lookup_hit    (ctx_hit),
    .lookup_domain (ctx_domain),
    .lookup_asid   (ctx_asid),
    .lookup_root   (ctx_root),
    .lookup_blocked (ctx_blocked),
    .fill_next_valid (ctx_fill_next),
    .fill_next_key   (ctx_fill_next_key),
    .fill_domain   (wdone_domain),
    .fill_asid     (wdone_asid),
    .fill_root     (wdone_root),
    .clear_valid   (ctx_clear_valid),
    .clear_all     (ctx_clear_all),
    .clear_key     (ctx_clear_key)
  );

  // Fault park signals
  logic [SLOTS-1:0]      slot_busy;
  logic [SLOTS-1:0]      slot_replaying;
  logic [SLOTS*38-1:0]   slot_stream;
  logic [8:0]            store_free;
  logic                  prs_success;
  logic                  slot_req_valid;
  logic                  slot_req_candidate;
  logic [37:0]           slot_req_stream;
  logic [47:12]          slot_req_page;
  logic [11:0]           slot_req_asid;
  logic [15:0]           slot_req_domain;
  logic [1:0]            slot_req_reason;
  logic [1:0]            slot_req_level;
  logic                  slot_req_grant;
  logic [2:0]            slot_req_index;
  logic                  park_valid;
  logic [2:0]            park_slot;
  logic [112:0]          park_desc;
  logic [5:0]            park_extra;
  logic                  park_ready;
  logic [SLOTS-1:0]      slot_pb_pending;
  logic [SLOTS-1:0]      pb_slot_pending;
  logic [1:0]            replay_valid;
  logic [112:0]          replay_desc;
  logic [2:0]            replay_slot;
  logic [1:0]            replay_force;
  logic [5:0]            replay_extra;
  logic [1:0]            replay_ready;
  logic [1:0]            rpl_valid;
  logic [5:0]            rpl_slot;
  logic [3:0]            rpl_kind;
  logic [2*WALK_INDEX_WIDTH-1:0] rpl_walk;
  logic [1:0]            rpl_same_2m;
  logic [1:0]            rpl_same_4k;

  // Bank access
  logic [1:0]   b_request;
  logic [3:0]   b_bank;
  logic [13:0]  b_set;
  logic [77:0]  b_key;
  logic [1:0]   b_grant;
  logic [3:0]   r_bank;
  logic [1:0]   r_hit;
  logic [79:0]  r_pa;
  logic [3:0]   r_size;

  // Walk table ports of the pipes
  logic [1:0]   wt_r_valid;
  logic [1:0]   wt_r_kind;
  logic [95:0]  wt_r_key;
  logic [1:0]   wt_t_request;
  logic [1:0]   wt_t_kind;
  logic [95:0]  wt_t_key;
  logic [79:0]  wt_t_root;
  logic [1:0]   wt_t_stall;
  logic [1:0]   wt_t_take;
  logic [2*WALK_INDEX_WIDTH-1:0] wt_t_index;
  logic [1:0]   wt_t_same_2m;
  logic [1:0]   wt_t_same_4k;
  logic [79:0]  wt_t_take_pa;
  logic [3:0]   wt_t_take_size;

  // Pending buffer ports of the pipes
  logic [73:0]  pb_r_stream;
  logic [1:0]   pb_t_advance;
  logic [73:0]  pb_t_stream;
  logic [1:0]   pb_t_order_match;
  logic [1:0]   ins_valid;
  logic [1:0]   ins_candidate;
  logic [5:0]   ins_state;
  logic [1:0]   ins_park;
  logic [5:0]   ins_slot;
  logic [2*WALK_INDEX_WIDTH-1:0] ins_walk;
  logic [1:0]   ins_same_2m;
  logic [1:0]   ins_same_4k;
  logic [1:0]   ins_addr_fault;
  logic [1:0]   ins_drain;
  logic [95:0]  ins_va;
  logic [31:0]  ins_handle;
  logic [19:0]  ins_length;
  logic [1:0]   ins_nosnoop;
  logic [31:0]  ins_domain;
  logic [23:0]  ins_asid;
  logic [79:0]  ins_pa;
  logic [3:0]   ins_size;
  logic [3:0]   ins_status;
  logic [1:0]   rl_valid;
  logic [2*WALK_INDEX_WIDTH-1:0] rl_index;
  logic [23:0]  rl_asid;
  logic [71:0]  rl_page;
  logic [79:0]  rl_root;
  logic [1:0]   rl_taken;
  logic [1:0]   rlo_valid;
  logic [1:0]   rlo_candidate;
  logic [2*WALK_INDEX_WIDTH-1:0] rlo_index;
  logic [1:0]   rlo_ready;
  logic [79:0]  rlo_pa;
  logic [3:0]   rlo_size;
  logic [2*WALK_INDEX_WIDTH-1:0] rlo_walk;
  logic [1:0]   rlo_same_2m;
  logic [1:0]   rlo_same_4k;
  logic [79:0]  rlo_root;
  logic [1:0]   release_allowed;
  logic [1:0]   release_valid;
  logic [255:0] release_header;
  logic [1:0]   release_drain;
  logic [3:0]   pb_leave;
  logic         pb_drain_pending;

  // Egress ports of the pipes
  logic [1:0]   eg_push;
  logic [1:0]   eg_candidate;
  logic [255:0] eg_header;
  logic [1:0]   eg_drain;
  logic [1:0]   eg_credit_return;
  logic [1:0]   eg_fault_inc;
  logic [1:0]   eg_bus_error_inc;
  logic [1:0]   eg_drain_pending;

  logic [11:0]  reserved;
  logic [15:0]  t_slot_pending;
  logic [1:0]   pipe_drain_pending;

  // Translation pipes
  for (genvar p = 0; p < 2; p++) begin : gen_pipe
    translate_pipe #(
      .PORT (p[0])
    ) u_pipe (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .in_valid         (in_valid[p]),
      .in_header        (in_header[128*p +: 128]),
      .in_addr_fault    (in_addr_fault[p]),
      .in_pop           (in_pop[p]),
      .replay_valid     (replay_valid[p]),
      .replay_desc      (replay_desc),
      .replay_slot      (replay_slot),
      .replay_force     (replay_force),
      .replay_extra     (replay_extra),
      .replay_ready     (replay_ready[p]),
      .ctx_key          (ctx_key[37*p +: 37]),
      .ctx_hit          (ctx_hit[p]),
      .ctx_domain       (ctx_domain[16*p +: 16]),
      .ctx_asid         (ctx_asid[12*p +: 12]),
      .ctx_root         (ctx_root[40*p +: 40]),
      .ctx_blocked      (ctx_blocked[p]),
      .rl_valid         (rl_valid[p]),
      .rl_index         (rl_index[WALK_INDEX_WIDTH*p +: WALK_INDEX_WIDTH]),
      .rl_asid          (rl_asid[12*p +: 12]),
      .rl_page          (rl_page[36*p +: 36]),
      .rl_root          (rl_root[40*p +: 40]),
      .rl_taken         (rl_taken[p]),
      .b_request        (b_request[p]),
      .b_bank           (b_bank[2*p +: 2]),
      .b_set            (b_set[7*p +: 7]),
      .b_key            (b_key[39*p +: 39]),
      .b_grant          (b_grant[p]),
      .r_bank           (r_bank[2*p +: 2]),
      .r_hit            (r_hit[p]),
      .r_pa             (r_pa[40*p +: 40]),
      .r_size           (r_size[2*p +: 2]),
      .wt_r_valid       (wt_r_valid[p]),
      .wt_r_kind        (wt_r_kind[p]),
      .wt_r_key         (wt_r_key[48*p +: 48]),
      .wt_t_request     (wt_t_request[p]),
      .wt_t_kind        (wt_t_kind[p]),
      .wt_t_key         (wt_t_key[48*p +: 48]),
      .wt_t_root        (wt_t_root[40*p +: 40]),
      .wt_t_stall       (wt_t_stall[p]),
      .wt_t_take        (wt_t_take[p]),
      .wt_t_index       (wt_t_index[WALK_INDEX_WIDTH*p +: WALK_INDEX_WIDTH]),
      .wt_t_same_2m     (wt_t_same_2m[p]),
      .wt_t_same_4k     (wt_t_same_4k[p]),
      .wt_t_take_pa     (wt_t_take_pa[40*p +: 40]),
      .wt_t_take_size   (wt_t_take_size[2*p +: 2]),
      .pb_r_stream      (pb_r_stream[37*p +: 37]),
      .pb_t_advance     (pb_t_advance[p]),
      .pb_t_stream      (pb_t_stream[37*p +: 37]),
      .pb_t_order_match (pb_t_order_match[p]),
      .ins_valid        (ins_valid[p]),
      .ins_candidate    (ins_candidate[p]),
      .ins_state        (ins_state[3*p +: 3]),
      .ins_park         (ins_park[p]),
      .ins_slot         (ins_slot[3*p +: 3]),
      .ins_walk         (ins_walk[WALK_INDEX_WIDTH*p +: WALK_INDEX_WIDTH]),
      .ins_same_2m      (ins_same_2m[p]),
      .ins_same_4k      (ins_same_4k[p]),
      .ins_addr_fault   (ins_addr_fault[p]),
      .ins_drain        (ins_drain[p]),
      .ins_va           (ins_va[48*p +: 48]),
      .ins_handle       (ins_handle[16*p +: 16]),
      .ins_length       (ins_length[10*p +: 10]),
      .ins_nosnoop      (ins_nosnoop[p]),
      .ins_domain       (ins_domain[16*p +: 16]),
      .ins_asid         (ins_asid[12*p +: 12]),
      .ins_pa           (ins_pa[40*p +: 40]),
      .ins_size         (ins_size[2*p +: 2]),
      .ins_status       (ins_status[2*p +: 2]),
      .rlo_valid        (rlo_valid[p]),
      .rlo_candidate    (rlo_candidate[p]),
      .rlo_index        (rlo_index[WALK_INDEX_WIDTH*p +: WALK_INDEX_WIDTH]),
      .rlo_ready        (rlo_ready[p]),
      .rlo_pa           (rlo_pa[40*p +: 40]),
      .rlo_size         (rlo_size[2*p +: 2]),
      .rlo_walk         (rlo_walk[WALK_INDEX_WIDTH*p +: WALK_INDEX_WIDTH]),
      .rlo_same_2m      (rlo_same_2m[p]),
      .rlo_same_4k      (rlo_same_4k[p]),
      .rlo_root         (rlo_root[40*p +: 40]),
      .pb_release       (release_valid[p]),
      .pb_leave         (pb_leave[2*p +: 2]),
      .release_allowed  (release_allowed[p]),
      .store_free       (store_free),
      .peer_reserved    (reserved[6*(1-p) +: 6]),
      .reserved         (reserved[6*p +: 6]),
      .slot_busy        (slot_busy),
      .slot_replaying   (slot_replaying),
      .slot_stream      (slot_stream),
      .slot_req_grant   (slot_req_grant),
      .slot_req_index   (slot_req_index),
      .slot_req_stream  (slot_req_stream),
      .t_slot_pending   (t_slot_pending[SLOTS*p +: SLOTS]),
      .rpl_valid        (rpl_valid[p]),
      .rpl_slot         (rpl_slot[3*p +: 3]),
      .rpl_kind         (rpl_kind[2*p +: 2]),
      .rpl_walk         (rpl_walk[WALK_INDEX_WIDTH*p +: WALK_INDEX_WIDTH]),
      .rpl_same_2m      (rpl_same_2m[p]),
      .rpl_same_4k      (rpl_same_4k[p]),
      .eg_push          (eg_push[p]),
      .eg_candidate     (eg_candidate[p]),
      .eg_header        (eg_header[128*p +: 128]),
      .eg_drain         (eg_drain[p]),
      .eg_credit_return (eg_credit_return[p]),
      .drain_snapshot   (drain_snapshot),
      .drain_pending    (pipe_drain_pending[p])
    );
  end

  // Crossbar and IOTLB banks
  logic         fill_valid;
  logic [1:0]   fill_bank;
  logic [6:0]   fill_set;
  logic [63:0]  fill_tag;
  logic [63:0]  fill_data;
  logic [3:0]   bank_lookup_valid;
  logic [27:0]  bank_lookup_set;
  logic [155:0] bank_lookup_key;
  logic [3:0]   bank_fill_valid;
  logic [3:0]   bank_hit;
  logic [159:0] bank_pa;
  logic [7:0]   bank_size;

  bank_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .b_request         (b_request),
    .b_bank            (b_bank),
    .b_set             (b_set),
    .b_key             (b_key),
    .b_grant           (b_grant),
    .fill_valid        (fill_valid),
    .fill_bank         (fill_bank),
    .sweep_read        (sweep_read),
    .sweep_write       (sweep_write),
    .bank_lookup_valid (bank_lookup_valid),
    .bank_lookup_set   (bank_lookup_set),
    .bank_lookup_key   (bank_lookup_key),
    .bank_fill_valid   (bank_fill_valid),
    .r_bank            (r_bank),
    .bank_hit          (bank_hit),
    .bank_pa           (bank_pa),
    .bank_size         (bank_size),
    .r_hit             (r_hit),
    .r_pa              (r_pa),
    .r_size            (r_size)
  );

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    iotlb_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .lookup_valid  (bank_lookup_valid[b]),
      .lookup_set    (bank_lookup_set[7*b +: 7]),
      .lookup_key    (bank_lookup_key[39*b +: 39]),
      .fill_valid    (bank_fill_valid[b]),
      .fill_set      (fill_set),
      .fill_tag      (fill_tag),
      .fill_data     (fill_data),
      .sweep_read    (sweep_read),
      .sweep_write   (sweep_write),
      .sweep_set     (sweep_set),
      .sweep_all     (sweep_all),
      .sweep_asid    (sweep_asid),
      .sweep_by_page (sweep_by_page),
      .sweep_page    (sweep_page),
      .hit           (bank_hit[b]),
      .hit_pa        (bank_pa[40*b +: 40]),
      .hit_size      (bank_size[2*b +: 2])
    );
  end

  // Walk table
  logic [1:0]                    start_valid;
  logic [2*WALK_INDEX_WIDTH-1:0] start_index;
  logic [1:0]                    start_kind;
  logic [79:0]                   start_root;
  logic [WALKS-1:0]              entry_stale;
  logic [WALKS*48-1:0]           entry_key;
  logic [WALKS-1:0]              entry_kind;
  logic                          narrow_valid;
  logic [WALK_INDEX_WIDTH-1:0]   narrow_index;
  logic [1:0]                    narrow_width;
  logic                          narrowed_valid;
  logic [WALK_INDEX_WIDTH-1:0]   narrowed_index;
  logic [1:0]                    narrowed_width;
  logic                          done_valid;
  logic [WALK_INDEX_WIDTH-1:0]   done_index;
  logic [2:0]                    done_status;
  logic [1:0]                    done_level;
  logic [1:0]                    done_reason;
  logic [51:12]                  done_pa;
  logic [1:0]                    done_size;
  logic [15:0]                   done_domain;
  logic [11:0]                   done_asid;
  logic [51:12]                  done_root;

  walk_table u_walk_table (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .r_valid            (wt_r_valid),
    .r_kind             (wt_r_kind),
    .r_key              (wt_r_key),
    .t_request          (wt_t_request),
    .t_kind             (wt_t_kind),
    .t_key              (wt_t_key),
    .t_root             (wt_t_root),
    .t_stall            (wt_t_stall),
    .t_take             (wt_t_take),
    .t_index            (wt_t_index),
    .t_same_2m          (wt_t_same_2m),
    .t_same_4k          (wt_t_same_4k),
    .t_take_pa          (wt_t_take_pa),
    .t_take_size        (wt_t_take_size),
    .start_valid        (start_valid),
    .start_index        (start_index),
    .start_kind         (start_kind),
    .start_root         (start_root),
    .entry_stale        (entry_stale),
    .entry_key          (entry_key),
    .entry_kind         (entry_kind),
    .narrow_valid       (narrow_valid),
    .narrow_index       (narrow_index),
    .narrow_width       (narrow_width),
    .done_valid         (done_valid),
    .done_index         (done_index),
    .done_status        (done_status),
    .done_level         (done_level),
    .done_reason        (done_reason),
    .done_pa            (done_pa),
    .done_size          (done_size),
    .done_domain        (done_domain),
    .done_asid          (done_asid),
    .done_root          (done_root),
    .inv_start          (inv_start),
    .sweeping           (sweeping),
    .sweep_next         (sweep_next),
    .prs_success        (prs_success),
    .narrowed_valid     (narrowed_valid),
    .narrowed_index     (narrowed_index),
    .narrowed_width     (narrowed_width),
    .wdone_valid        (wdone_valid),
    .wdone_index        (wdone_index),
    .wdone_status       (wdone_status),
    .wdone_level        (wdone_level),
    .wdone_reason       (wdone_reason),
    .wdone_va           (wdone_va),
    .wdone_pre_response (wdone_pre_response),
    .wdone_pa           (wdone_pa),
    .wdone_size         (wdone_size),
    .wdone_domain       (wdone_domain),
    .wdone_asid         (wdone_asid),
    .wdone_root         (wdone_root),
    .ctx_fill_next      (ctx_fill_next),
    .ctx_fill_next_key  (ctx_fill_next_key),
    .fill_valid         (fill_valid),
    .fill_bank          (fill_bank),
    .fill_set           (fill_set),
    .fill_tag           (fill_tag),
    .fill_data          (fill_data)
  );

  // Walker with walk cache and AXI4 read master
  walker u_walker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start_valid   (start_valid),
    .start_index   (start_index),
    .start_kind    (start_kind),
    .start_root    (start_root),
    .entry_stale   (entry_stale),
    .table_key     (entry_key),
    .table_kind    (entry_kind),
    .narrow_valid  (narrow_valid),
    .narrow_index  (narrow_index),
    .narrow_width  (narrow_width),
    .done_valid    (done_valid),
    .done_index    (done_index),
    .done_status   (done_status),
    .done_level    (done_level),
    .done_reason   (done_reason),
    .done_pa       (done_pa),
    .done_size     (done_size),
    .done_domain   (done_domain),
    .done_asid     (done_asid),
    .done_root     (done_root),
    .wc_inv_start  (wc_inv_start),
    .wc_inv_type   (wc_inv_type),
    .wc_inv_asid   (wc_inv_asid),
    .wc_inv_page   (wc_inv_page),
    .wc_inv_done   (wc_inv_done),
    .wc_init_done  (wc_init_done),
    .cfg_ctx_base  (cfg_ctx_base),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast)
  );

  // Pending buffer
  pending_buffer u_pending_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .r_stream        (pb_r_stream),
    .t_advance       (pb_t_advance),
    .t_stream        (pb_t_stream),
    .t_order_match   (pb_t_order_match),
    .ins_valid       (ins_valid),
    .ins_candidate   (ins_candidate),
    .ins_state       (ins_state),
    .ins_park        (ins_park),
    .ins_slot        (ins_slot),
    .ins_walk        (ins_walk),
    .ins_same_2m     (ins_same_2m),
    .ins_same_4k     (ins_same_4k),
    .ins_addr_fault  (ins_addr_fault),
    .ins_drain       (ins_drain),
    .ins_va          (ins_va),
    .ins_handle      (ins_handle),
    .ins_length      (ins_length),
    .ins_nosnoop     (ins_nosnoop),
    .ins_domain      (ins_domain),
    .ins_asid        (ins_asid),
    .ins_pa          (ins_pa),
    .ins_size        (ins_size),
    .ins_status      (ins_status),
    .rl_valid        (rl_valid),
    .rl_index        (rl_index),
    .rl_asid         (rl_asid),
    .rl_page         (rl_page),
    .rl_root         (rl_root),
    .rl_taken        (rl_taken),
    .rlo_valid       (rlo_valid),
    .rlo_candidate   (rlo_candidate),
    .rlo_index       (rlo_index),
    .rlo_ready       (rlo_ready),
    .rlo_pa          (rlo_pa),
    .rlo_size        (rlo_size),
    .rlo_walk        (rlo_walk),
    .rlo_same_2m     (rlo_same_2m),
    .rlo_same_4k     (rlo_same_4k),
    .rlo_root        (rlo_root),
    .release_allowed (release_allowed),
    .release_valid   (release_valid),
    .release_header  (release_header),
    .release_drain   (release_drain),
    .leave           (pb_leave),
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
    .slot_busy       (slot_busy),
    .slot_stream     (slot_stream),
    .slot_req_valid  (slot_req_valid),
    .slot_req_candidate (slot_req_candidate),
    .slot_req_stream (slot_req_stream),
    .slot_req_page   (slot_req_page),
    .slot_req_asid   (slot_req_asid),
    .slot_req_domain (slot_req_domain),
    .slot_req_reason (slot_req_reason),
    .slot_req_level  (slot_req_level),
    .slot_req_grant  (slot_req_grant),
    .slot_req_index  (slot_req_index),
    .park_valid      (park_valid),
    .park_slot       (park_slot),
    .park_desc       (park_desc),
    .park_extra      (park_extra),
    .park_ready      (park_ready),
    .slot_pending    (pb_slot_pending),
    .drain_snapshot  (drain_snapshot),
    .drain_pending   (pb_drain_pending)
  );

  // A slot stays busy while the pending buffer or a T write of its stream still holds a write
  assign slot_pb_pending = pb_slot_pending | t_slot_pending[SLOTS-1:0] | t_slot_pending[2*SLOTS-1:SLOTS];

  // Fault park and descriptor store
  fault_park u_fault_park (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .slot_req_valid     (slot_req_valid),
    .slot_req_candidate (slot_req_candidate),
    .slot_req_stream    (slot_req_stream),
    .slot_req_page      (slot_req_page),
    .slot_req_asid      (slot_req_asid),
    .slot_req_domain    (slot_req_domain),
    .slot_req_reason    (slot_req_reason),
    .slot_req_level     (slot_req_level),
    .slot_req_grant     (slot_req_grant),
    .slot_req_index     (slot_req_index),
    .park_valid         (park_valid),
    .park_slot          (park_slot),
    .park_desc          (park_desc),
    .park_extra         (park_extra),
    .park_ready         (park_ready),
    .slot_pb_pending    (slot_pb_pending),
    .slot_busy          (slot_busy),
    .slot_replaying     (slot_replaying),
    .slot_stream        (slot_stream),
    .store_free         (store_free),
    .prs_success        (prs_success),
    .replay_valid       (replay_valid),
    .replay_desc        (replay_desc),
    .replay_slot        (replay_slot),
    .replay_force       (replay_force),
    .replay_extra       (replay_extra),
    .replay_ready       (replay_ready),
    .rpl_valid          (rpl_valid),
    .rpl_slot           (rpl_slot),
    .rpl_kind           (rpl_kind),
    .rpl_walk           (rpl_walk),
    .rpl_same_2m        (rpl_same_2m),
    .rpl_same_4k        (rpl_same_4k),
    .narrowed_valid     (narrowed_valid),
    .narrowed_index     (narrowed_index),
    .narrowed_width     (narrowed_width),
    .wdone_valid        (wdone_valid),
    .wdone_index        (wdone_index),
    .wdone_status       (wdone_status),
    .wdone_level        (wdone_level),
    .wdone_reason       (wdone_reason),
    .wdone_va           (wdone_va),
    .wdone_pre_response (wdone_pre_response),
    .prq_valid          (prq_valid),
    .prq_ready          (prq_ready),
    .prq_data           (prq_data),
    .prs_valid          (prs_valid),
    .prs_ready          (prs_ready),
    .prs_data           (prs_data),
    .cnt_prq_inc        (cnt_prq_inc),
    .cnt_prs_inc        (cnt_prs_inc),
    .cnt_unmatched_inc  (cnt_unmatched_inc)
  );

  // Egress
  egress u_egress0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .t_push         (eg_push[0]),
    .t_candidate    (eg_candidate[0]),
    .t_header       (eg_header[127:0]),
    .t_drain        (eg_drain[0]),
    .pb_push        (release_valid[0]),
    .pb_header      (release_header[127:0]),
    .pb_drain       (release_drain[0]),
    .fab_valid      (fab0_valid),
    .fab_ready      (fab0_ready),
    .fab_header     (fab0_header),
    .credit_return  (eg_credit_return[0]),
    .fault_inc      (eg_fault_inc[0]),
    .bus_error_inc  (eg_bus_error_inc[0]),
    .drain_snapshot (drain_snapshot),
    .drain_pending  (eg_drain_pending[0])
  );

  egress u_egress1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .t_push         (eg_push[1]),
    .t_candidate    (eg_candidate[1]),
    .t_header       (eg_header[255:128]),
    .t_drain        (eg_drain[1]),
    .pb_push        (release_valid[1]),
    .pb_header      (release_header[255:128]),
    .pb_drain       (release_drain[1]),
    .fab_valid      (fab1_valid),
    .fab_ready      (fab1_ready),
    .fab_header     (fab1_header),
    .credit_return  (eg_credit_return[1]),
    .fault_inc      (eg_fault_inc[1]),
    .bus_error_inc  (eg_bus_error_inc[1]),
    .drain_snapshot (drain_snapshot),
    .drain_pending  (eg_drain_pending[1])
  );

  // Count faulted and bus-error writes of both links
  assign cnt_fault_add = 2'(eg_fault_inc[0]) + 2'(eg_fault_inc[1]);
  assign cnt_buserr_add = 2'(eg_bus_error_inc[0]) + 2'(eg_bus_error_inc[1]);

  // Collect the writes an invalidation waits for
  assign drain_pending = (|pipe_drain_pending) || pb_drain_pending || (|eg_drain_pending);

endmodule
