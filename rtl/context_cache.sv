// Context cache
module context_cache
  import tsumebite_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Lookup ports in stage I
  input  logic [73:0]  lookup_key,
  output logic [1:0]   lookup_hit,
  output logic [31:0]  lookup_domain,
  output logic [23:0]  lookup_asid,
  output logic [79:0]  lookup_root,
  output logic [1:0]   lookup_blocked,

  // Fill from a context fetch, valid and key a cycle ahead of the data
  input  logic         fill_next_valid,
  input  logic [36:0]  fill_next_key,
  input  logic [15:0]  fill_domain,
  input  logic [11:0]  fill_asid,
  input  logic [39:0]  fill_root,

  // Invalidation
  input  logic         clear_valid,
  input  logic         clear_all,
  input  logic [36:0]  clear_key
);

  localparam int N = CTX_ENTRIES;

  logic        valid_q [N];
  logic [36:0] key_q [N];
  logic [15:0] domain_q [N];
  logic [11:0] asid_q [N];
  logic [39:0] root_q [N];
  logic [4:0]  victim_q;

  logic [N-1:0] port_hit [2];
  logic         fill_found;
  logic [N-1:0] write_vec;
  logic         fill_enable;
  logic         fill_pending_match;
  logic [N-1:0] fill_hit;
  logic         write_valid_q;
  logic [N-1:0] write_vec_q;
  logic [36:0]  write_key_q;
  logic [15:0]  write_domain_q;
  logic [11:0]  write_asid_q;
  logic [39:0]  write_root_q;
  logic         write_drop;
  logic         clear_valid_q;
  logic         clear_all_q;
  logic [36:0]  clear_key_q;
  logic         fill_valid;
  logic [36:0]  fill_key;

  // Hold the fill's valid and key here
  // Both select port 1's compare, so they start at flops beside the comparators rather than at the
  // walk table's broadcast register.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= fill_next_valid;
  end

  always_ff @(posedge clk) begin
    if (fill_next_valid)
      fill_key <= fill_next_key;
  end

  // Hold the invalidation's clear for one cycle
  // The clear arrives late in its cycle from the command register, so it takes port 0 in the next
  // cycle, where its compare select starts at a flop.
  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_valid_q <= 1'b0;
    else
      clear_valid_q <= clear_valid;
  end

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      clear_all_q <= clear_all;
      clear_key_q <= clear_key;
    end
  end

  // Look up both ports
  // An invalidation borrows port 0's compare, and the pipe of that port holds its stage I write for
  // the cycle. A fill has comparators of its own, which keep its select out of port 1's key, and port
  // 1 still holds its stage I write in the fill cycle. The PASID takes part only for an entry with PV
  // set, so a lookup key may carry its PASID unmasked. Stored keys, fill keys and clear keys have it
  // forced to zero without PV.
  always_comb begin
    logic [36:0] key;
    logic        hit;
    logic [15:0] domain;
    logic [11:0] asid;
    logic [39:0] root;
    for (int p = 0; p < 2; p++) begin
      if (p == 0)
        key = clear_valid_q ? clear_key_q : lookup_key[36:0];
      else
        key = lookup_key[73:37];
      hit = 1'b0;
      domain = '0;
      asid = '0;
      root = '0;
      for (int e = 0; e < N; e++) begin
        port_hit[p][e] = valid_q[e] && key_q[e][36:20] == key[36:20]
                         && (!key_q[e][20] || key_q[e][19:0] == key[19:0]);
        if (port_hit[p][e]) begin
          hit = 1'b1;
          domain = domain | domain_q[e];
          asid = asid | asid_q[e];
          root = root | root_q[e];
        end
      end
      lookup_hit[p] = hit;
      lookup_domain[16*p +: 16] = domain;
      lookup_asid[12*p +: 12] = asid;
      lookup_root[40*p +: 40] = root;
    end
    lookup_blocked[0] = clear_valid_q;
    lookup_blocked[1] = fill_valid;
  end

  // Compare the fill key
  always_comb begin
    for (int e = 0; e < N; e++)
      fill_hit[e] = valid_q[e] && key_q[e][36:20] == fill_key[36:20]
                    && (!key_q[e][20] || key_q[e][19:0] == fill_key[19:0]);
  end

  // Fill the matching entry, else the next victim
  // A fill whose key is already cached, or is being written, overwrites that entry, so a context
  // fetched twice never holds two entries. An invalidation that starts in the same cycle or clears in
  // it wins and drops the fill.
  always_comb begin
    fill_enable = fill_valid && !clear_valid && !clear_valid_q;
    fill_pending_match = write_valid_q && write_key_q == fill_key;
    fill_found = (|fill_hit) || fill_pending_match;
    for (int e = 0; e < N; e++) begin
      if (fill_pending_match)
        write_vec[e] = fill_enable && write_vec_q[e];
      else if (fill_found)
        write_vec[e] = fill_enable && fill_hit[e];
      else
        write_vec[e] = fill_enable && victim_q == 5'(e);
    end
  end

  // Write the chosen entry in the next cycle
  // Its clock gate enable then comes straight from a flop. An invalidation in the write cycle still
  // drops the fill, and clears the entry if it was a victim.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_vec_q <= '0;
    end else begin
      write_valid_q <= fill_enable;
      write_vec_q <= write_vec;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      write_key_q <= fill_key;
      write_domain_q <= fill_domain;
      write_asid_q <= fill_asid;
      write_root_q <= fill_root;
    end
  end

  assign write_drop = clear_valid || clear_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_q <= '0;
      for (int e = 0; e < N; e++)
        valid_q[e] <= 1'b0;
    end else begin
      if (fill_enable && !fill_found)
        victim_q <= victim_q + 5'd1;
      for (int e = 0; e < N; e++) begin
        if (clear_valid_q && (clear_all_q || port_hit[0][e]))
          valid_q[e] <= 1'b0;
        else if (write_vec_q[e])
          valid_q[e] <= !write_drop;
      end
    end
  end

  // Load entries through gated clocks
  for (genvar e = 0; e < N; e++) begin : gen_entry
    logic        entry_clk;
    logic [36:0] key_r;
    logic [15:0] domain_r;
    logic [11:0] asid_r;
    logic [39:0] root_r;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_vec_q[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_r <= write_key_q;
      domain_r <= write_domain_q;
      asid_r <= write_asid_q;
      root_r <= write_root_q;
    end

    assign key_q[e] = key_r;
    assign domain_q[e] = domain_r;
    assign asid_q[e] = asid_r;
    assign root_q[e] = root_r;
  end

endmodule
