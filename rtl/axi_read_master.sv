// AXI4 read master
module axi_read_master (
  input  logic         clk,
  input  logic         rst_n,

  // read requests
  input  logic         req_valid,
  input  logic [4:0]   req_id,
  input  logic [51:3]  req_addr,
  input  logic         req_burst,
  output logic         req_credit,

  // read data
  input  logic         r_hold,
  output logic         r_valid,
  output logic [4:0]   r_id,
  output logic [63:0]  r_data,
  output logic         r_error,
  output logic         r_last,

  // AXI4 read address channel
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [51:0]  axi_araddr,
  output logic [7:0]   axi_arlen,

  // AXI4 read data channel
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [63:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  // two-entry ring ahead of the address register, {burst, id, addr[51:3]}
  localparam int WORD = 55;

  logic [WORD-1:0] queue_word [2];
  logic [1:0]      queue_count;
  logic            queue_read;
  logic            queue_write;
  logic [WORD-1:0] request_word;

  logic            address_valid_q;
  logic [WORD-1:0] address_word_q;
  logic            address_free;
  logic            queue_pop;
  logic            queue_bypass;
  logic            queue_push;

  assign request_word = {req_burst, req_id, req_addr};

  // Free the address register in the cycle of its handshake
  assign address_free = !address_valid_q || axi_arready;
  assign queue_pop    = address_free && queue_count != 2'd0;
  assign queue_bypass = address_free && queue_count == 2'd0 && req_valid;
  assign queue_push   = req_valid && !queue_bypass;

  // address register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      address_valid_q <= 1'b0;
    else if (address_free)
      address_valid_q <= queue_count != 2'd0 || req_valid;
  end

  always_ff @(posedge clk) begin
    if (address_free)
      address_word_q <= queue_count != 2'd0 ? queue_word[queue_read] : request_word;
  end

  // Write every request at the write pointer, so that only the pointers depend on axi_arready.
  // A request that bypasses the ring leaves its slot free to be written again.
  always_ff @(posedge clk) begin
    if (req_valid)
      queue_word[queue_write] <= request_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_pop)
        queue_read <= !queue_read;
      if (queue_push)
        queue_write <= !queue_write;
    end
  end

  // Return one credit per address handshake
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_credit <= 1'b0;
    else
      req_credit <= address_valid_q && axi_arready;
  end

  assign axi_arvalid = address_valid_q;
  assign axi_arid    = address_word_q[53:49];
  assign axi_araddr  = {address_word_q[48:0], 3'b000};
  assign axi_arlen   = {7'd0, address_word_q[54]};

  // read data register at the pins
  logic        ready_q;
  logic        beat_valid_q;
  logic [4:0]  beat_id_q;
  logic [63:0] beat_data_q;
  logic [1:0]  beat_resp_q;
  logic        beat_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      ready_q      <= !r_hold;
      beat_valid_q <= axi_rvalid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_id_q   <= axi_rid;
    beat_data_q <= axi_rdata;
    beat_resp_q <= axi_rresp;
    beat_last_q <= axi_rlast;
  end

  assign axi_rready = ready_q;
  assign r_valid    = beat_valid_q;
  assign r_id       = beat_id_q;
  assign r_data     = beat_data_q;
  assign r_error    = beat_resp_q != 2'b00;
  assign r_last     = beat_last_q;

endmodule
