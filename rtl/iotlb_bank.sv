// IOTLB bank of two ways
module iotlb_bank
  import tsumebite_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Lookup from stage B
  input  logic         lookup_valid,
  input  logic [6:0]   lookup_set,
  input  logic [38:0]  lookup_key,

  // Fill
  input  logic         fill_valid,
  input  logic [6:0]   fill_set,
  input  logic [63:0]  fill_tag,
  input  logic [63:0]  fill_data,

  // Invalidation sweep
  input  logic         sweep_read,
  input  logic         sweep_write,
  input  logic [6:0]   sweep_set,
  input  logic         sweep_all,
  input  logic [11:0]  sweep_asid,
  input  logic         sweep_by_page,
  input  logic [35:0]  sweep_page,

  // Result in stage R
  output logic         hit,
  output logic [39:0]  hit_pa,
  output logic [1:0]   hit_size
);

  // Macro ports
  logic [1:0]  tag_ce;
  logic [1:0]  tag_we;
  logic [1:0]  data_ce;
  logic [1:0]  data_we;
  logic [6:0]  address;
  logic [63:0] tag_wdata;
  logic [63:0] tag_rdata [2];
  logic [63:0] data_rdata [2];

  // Replacement and lookup state
  logic [IOTLB_SETS-1:0] nru_q;
  logic                  fill_way;
  logic                  lookup_valid_q;
  logic [6:0]            lookup_set_q;
  logic [38:0]           lookup_key_q;
  logic [1:0]            way_hit;
  logic [1:0]            sweep_match;
  logic                  sweep_read_q;

  // Choose the way to fill from the set's not-recently-used bit
  assign fill_way = nru_q[fill_set];

  // Match the swept tags against the invalidation
  always_comb begin
    logic [35:0] entry_vpn;
    logic [1:0]  size;
    logic        covers;
    for (int w = 0; w < 2; w++) begin
      entry_vpn = {tag_rdata[w][TAG_VPN_MSB:TAG_VPN_LSB], sweep_set, BANK};
      size = tag_rdata[w][TAG_SIZE_MSB:TAG_SIZE_LSB];
      if (size == SIZE_1G)
        covers = entry_vpn[35:18] == sweep_page[35:18];
      else if (size == SIZE_2M)
        covers = entry_vpn[35:9] == sweep_page[35:9];
      else
        covers = entry_vpn == sweep_page;
      sweep_match[w] = sweep_all
                       || (sweep_read_q && tag_rdata[w][TAG_VALID]
                           && tag_rdata[w][TAG_ASID_MSB:TAG_ASID_LSB] == sweep_asid
                           && (!sweep_by_page || covers));
    end
  end

  // Drive the macros
  always_comb begin
    if (sweep_read || sweep_write)
      address = sweep_set;
    else if (fill_valid)
      address = fill_set;
    else
      address = lookup_set;
    tag_wdata = sweep_write ? 64'd0 : fill_tag;
    for (int w = 0; w < 2; w++) begin
      tag_we[w] = (sweep_write && sweep_match[w]) || (!sweep_write && !sweep_read && fill_valid && fill_way == w[0]);
      tag_ce[w] = tag_we[w] || sweep_read || (!sweep_write && lookup_valid);
      data_we[w] = !sweep_write && !sweep_read && fill_valid && fill_way == w[0];
      data_ce[w] = data_we[w] || (!sweep_write && !sweep_read && !fill_valid && lookup_valid);
    end
  end

  for (genvar w = 0; w < 2; w++) begin : gen_way
    sram_128x64 u_tag (
      .clk   (clk),
      .ce    (tag_ce[w]),
      .we    (tag_we[w]),
      .addr  (address),
      .wdata (tag_wdata),
      .rdata (tag_rdata[w])
    );

    sram_128x64 u_data (
      .clk   (clk),
      .ce    (data_ce[w]),
      .we    (data_we[w]),
      .addr  (address),
      .wdata (fill_data),
      .rdata (data_rdata[w])
    );
  end

  // Keep the lookup key for the compare in stage R
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      sweep_read_q <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_valid && !fill_valid && !sweep_read && !sweep_write;
      sweep_read_q <= sweep_read;
    end
  end

  logic key_clk;

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gclk        (key_clk)
  );

  always_ff @(posedge key_clk) begin
    lookup_set_q <= lookup_set;
    lookup_key_q <= lookup_key;
  end

  // Compare both ways
  // A duplicate of one page in both ways can only come from two walks of that page, so way 0 is
  // taken first and never merged with way 1.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_hit[w] = tag_rdata[w][TAG_VALID]
                   && tag_rdata[w][TAG_ASID_MSB:TAG_ASID_LSB] == lookup_key_q[38:27]
                   && tag_rdata[w][TAG_VPN_MSB:TAG_VPN_LSB] == lookup_key_q[26:0];
    end
    if (way_hit[0]) begin
      hit = lookup_valid_q && data_rdata[0][DATA_WRITE];
      hit_pa = data_rdata[0][DATA_PA_MSB:DATA_PA_LSB];
      hit_size = tag_rdata[0][TAG_SIZE_MSB:TAG_SIZE_LSB];
    end else begin
      hit = lookup_valid_q && way_hit[1] && data_rdata[1][DATA_WRITE];
      hit_pa = data_rdata[1][DATA_PA_MSB:DATA_PA_LSB];
      hit_size = tag_rdata[1][TAG_SIZE_MSB:TAG_SIZE_LSB];
    end
  end

  // Track the way to replace in each set
  // A hit and a fill of another set can meet in one cycle, so both are recorded. On one set the
  // fill is recorded, since its way was chosen before the hit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nru_q <= '0;
    end else begin
      if (lookup_valid_q && (way_hit[0] || way_hit[1]))
        nru_q[lookup_set_q] <= way_hit[0];
      if (fill_valid && !sweep_read && !sweep_write)
        nru_q[fill_set] <= !fill_way;
    end
  end

endmodule
