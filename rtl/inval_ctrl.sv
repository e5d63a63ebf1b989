// Invalidation and tag clearing control
module inval_ctrl
  import tsumebite_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Command from the configuration side
  input  logic          inv_start,
  input  logic [1:0]    inv_type,
  input  logic [15:0]   inv_rid,
  input  logic          inv_pv,
  input  logic [19:0]   inv_pasid,
  input  logic [11:0]   inv_asid,
  input  logic [47:12]  inv_page,
  output logic          inv_done,

  // Context cache clear
  output logic          ctx_clear_valid,
  output logic          ctx_clear_all,
  output logic [36:0]   ctx_clear_key,

  // Walk table
  output logic          sweeping,
  output logic          sweep_next,

  // IOTLB sweep
  output logic          sweep_read,
  output logic          sweep_write,
  output logic [6:0]    sweep_set,
  output logic          sweep_all,
  output logic [11:0]   sweep_asid,
  output logic          sweep_by_page,
  output logic [35:0]   sweep_page,
  output logic          tags_cleared,

  // Walk cache sweep
  output logic          wc_inv_start,
  output logic [1:0]    wc_inv_type,
  output logic [11:0]   wc_inv_asid,
  output logic [47:12]  wc_inv_page,
  input  logic          wc_inv_done,

  // Drain of the writes in flight at the end of the sweep
  output logic          drain_snapshot,
  input  logic          drain_pending
);

  localparam logic [2:0] STATE_INIT = 3'd0;
  localparam logic [2:0] STATE_IDLE = 3'd1;
  localparam logic [2:0] STATE_SWEEP = 3'd2;
  localparam logic [2:0] STATE_SNAPSHOT = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;

  logic [2:0] state_q;
  logic [6:0] set_q;
  logic       phase_q;
  logic       iotlb_done_q;
  logic       wc_done_q;
  logic       wc_start_q;
  logic       start_pending_q;
  logic       last_set;
  logic       step_write;
  logic       read_first;

  // Decode the command type a cycle after it is loaded
  // The type register sits with the AHB crossing, far from the banks, and the sweep flags gate every
  // bank grant. The type is loaded with inv_start, a cycle before the sweep begins, and holds until
  // the command is done.
  logic type_all_q;

  always_ff @(posedge clk) begin
    type_all_q <= inv_type == INV_ALL;
  end

  // Read the tags before writing them, except when every entry goes
  assign read_first = state_q == STATE_SWEEP && !type_all_q;
  assign last_set = set_q == 7'd127;
  assign step_write = (state_q == STATE_INIT) || (state_q == STATE_SWEEP && !iotlb_done_q && (!read_first || phase_q));

  always_comb begin
    sweep_read = state_q == STATE_SWEEP && !iotlb_done_q && read_first && !phase_q;
    sweep_write = step_write;
    sweep_set = set_q;
    sweep_all = state_q == STATE_INIT || inv_type == INV_ALL;
    sweep_asid = inv_asid;
    sweep_by_page = inv_type == INV_PAGE;
    sweep_page = inv_page;
    tags_cleared = state_q != STATE_INIT;

    ctx_clear_valid = inv_start && (inv_type == INV_ALL || inv_type == INV_CONTEXT);
    ctx_clear_all = inv_type == INV_ALL;
    ctx_clear_key = {inv_rid, inv_pv, inv_pv ? inv_pasid : 20'd0};

    sweeping = inv_start || state_q == STATE_SWEEP || state_q == STATE_SNAPSHOT;
    sweep_next = inv_start || state_q == STATE_SWEEP;
    drain_snapshot = state_q == STATE_SNAPSHOT;

    wc_inv_start = wc_start_q;
    wc_inv_type = inv_type;
    wc_inv_asid = inv_asid;
    wc_inv_page = inv_page;
  end

  // Step through the sets, the sweeps and the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_INIT;
      set_q <= '0;
      phase_q <= 1'b0;
      iotlb_done_q <= 1'b0;
      wc_done_q <= 1'b0;
      wc_start_q <= 1'b0;
      start_pending_q <= 1'b0;
      inv_done <= 1'b0;
    end else begin
      wc_start_q <= 1'b0;
      inv_done <= 1'b0;
      case (state_q)
        STATE_INIT: begin
          // Keep a command that arrives while the tags are cleared after reset
          if (inv_start)
            start_pending_q <= 1'b1;
          set_q <= set_q + 7'd1;
          if (last_set)
            state_q <= STATE_IDLE;
        end
        STATE_IDLE: begin
          set_q <= '0;
          phase_q <= 1'b0;
          if (inv_start || start_pending_q) begin
            start_pending_q <= 1'b0;
            state_q <= STATE_SWEEP;
            iotlb_done_q <= inv_type == INV_CONTEXT;
            wc_done_q <= 1'b0;
            wc_start_q <= 1'b1;
          end
        end
        STATE_SWEEP: begin
          if (!iotlb_done_q) begin
            if (read_first)
              phase_q <= !phase_q;
            if (step_write) begin
              set_q <= set_q + 7'd1;
              if (last_set)
                iotlb_done_q <= 1'b1;
            end
          end
          if (wc_inv_done)
            wc_done_q <= 1'b1;
          if (iotlb_done_q && (wc_done_q || wc_inv_done))
            state_q <= STATE_SNAPSHOT;
        end
        STATE_SNAPSHOT: begin
          state_q <= STATE_DRAIN;
        end
        default: begin
          if (!drain_pending) begin
            state_q <= STATE_IDLE;
            inv_done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
