// Tsumebite-IOMMU testbench
module tsumebite_iommu_tb;
  import tsumebite_ref_pkg::*;

  // Register map
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] CTX_BASE_LO = 12'h008;
  localparam bit [11:0] CTX_BASE_HI = 12'h00C;
  localparam bit [11:0] INV_CMD = 12'h010;
  localparam bit [11:0] INV_RID = 12'h014;
  localparam bit [11:0] INV_PASID = 12'h018;
  localparam bit [11:0] INV_ASID = 12'h01C;
  localparam bit [11:0] INV_PAGE_LO = 12'h020;
  localparam bit [11:0] INV_PAGE_HI = 12'h024;
  localparam bit [11:0] FAULT_COUNT = 12'h030;
  localparam bit [11:0] BUS_ERROR_COUNT = 12'h034;
  localparam bit [11:0] PAGE_REQUEST_COUNT = 12'h038;
  localparam bit [11:0] PAGE_RESPONSE_COUNT = 12'h03C;
  localparam bit [11:0] UNMATCHED_COUNT = 12'h040;

  localparam int INV_ALL = 0;
  localparam int INV_CONTEXT = 1;
  localparam int INV_ASID_ONLY = 2;
  localparam int INV_PAGE = 3;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  localparam int ACT_MAP = 0;
  localparam int ACT_FAIL = 1;
  localparam int ACT_INVALID = 2;
  localparam int ACT_SUCCESS_ONLY = 3;
  localparam int ACT_IGNORE = 4;

  // Clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic ahb_hresetn;
  real  period_ns;
  real  hclk_phase_ns;

  // Root ports
  logic         rp0_req_valid;
  logic         rp0_req_ready;
  logic [127:0] rp0_req_header;
  logic         rp1_req_valid;
  logic         rp1_req_ready;
  logic [127:0] rp1_req_header;

  // Fabric
  logic         fab0_valid;
  logic         fab0_ready;
  logic [127:0] fab0_header;
  logic         fab1_valid;
  logic         fab1_ready;
  logic [127:0] fab1_header;

  // AXI4 read master
  logic         axi_arvalid;
  logic         axi_arready;
  logic [4:0]   axi_arid;
  logic [51:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [4:0]   axi_rid;
  logic [63:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // Page requests and responses
  logic         prq_valid;
  logic         prq_ready;
  logic [127:0] prq_data;
  logic         prs_valid;
  logic         prs_ready;
  logic [63:0]  prs_data;

  // AHB-Lite
  logic         ahb_hsel;
  logic         ahb_hwrite;
  logic         ahb_hready;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // Test
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tsumebite_iommu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rp0_req_valid  (rp0_req_valid),
    .rp0_req_ready  (rp0_req_ready),
    .rp0_req_header (rp0_req_header),
    .rp1_req_valid  (rp1_req_valid),
    .rp1_req_ready  (rp1_req_ready),
    .rp1_req_header (rp1_req_header),
    .fab0_valid     (fab0_valid),
    .fab0_ready     (fab0_ready),
    .fab0_header    (fab0_header),
    .fab1_valid     (fab1_valid),
    .fab1_ready     (fab1_ready),
    .fab1_header    (fab1_header),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .prq_valid      (prq_valid),
    .prq_ready      (prq_ready),
    .prq_data       (prq_data),
    .prs_valid      (prs_valid),
    .prs_ready      (prs_ready),
    .prs_data       (prs_data),
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench state
  iommu_model  model;
  rng          random;
  string       test_name;
  int          seed;
  longint      cycle;
  longint      watchdog_cycles;
  bit          finished;

  // Link partners, driven on the clk edge
  logic         rp_valid [2];
  logic [127:0] rp_header [2];
  bit [127:0]   rp_queue [2][$];
  int           rp_gap_percent [2];
  bit [15:0]    next_handle [2];
  longint       accepted_count [2];
  logic         fab_ready_q [2];
  int           fab_ready_percent [2];
  longint       fab_stall_until [2];
  longint       fab_count [2];
  longint       fab_count_status [2][4];

  assign rp0_req_valid = rp_valid[0];
  assign rp0_req_header = rp_header[0];
  assign rp1_req_valid = rp_valid[1];
  assign rp1_req_header = rp_header[1];
  assign fab0_ready = fab_ready_q[0];
  assign fab1_ready = fab_ready_q[1];

  // AXI4 memory
  class axi_read;
    int        id;
    bit [51:0] address;
    int        beats;
    int        sent;
    bit [63:0] data [2];
    bit [1:0]  resp [2];
    longint    due;
  endclass

  axi_read      axi_pending [32][$];
  int           axi_outstanding;
  logic         arready_q;
  int           arready_percent;
  int           axi_latency_min;
  int           axi_latency_max;
  bit           axi_hold [bit [51:0]];
  logic         rvalid_q;
  logic [4:0]   rid_q;
  logic [63:0]  rdata_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;
  axi_read      r_current;
  int           interleave_percent;

  assign axi_arready = arready_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rid = rid_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = rresp_q;
  assign axi_rlast = rlast_q;

  // Page request partner and the software behind it
  logic         prq_ready_q;
  int           prq_ready_percent;
  logic         prs_valid_q;
  logic [63:0]  prs_data_q;
  bit [63:0]    prs_queue [$];
  int           prs_wait;
  bit [127:0]   request_queue [$];
  longint       request_due [$];
  bit [127:0]   request_log [$];
  longint       request_time [$];
  bit [63:0]    response_log [$];
  longint       context_data_count;
  int           page_action [bit [47:0]];
  int           default_action;
  int           response_delay_min;
  int           response_delay_max;
  bit           software_hold;
  bit           duplicate_responses;
  int           software_busy;

  assign prq_ready = prq_ready_q;
  assign prs_valid = prs_valid_q;
  assign prs_data = prs_data_q;

  // AHB master
  logic         other_slave_wait;
  bit           ahb_lock;
  bit           change_lock;
  bit           ahb_enable;
  bit           enable_since_release;
  int           ahb_reset_cycles;
  logic         ahb_hreadyout_last;
  logic         ahb_hresp_last;

  assign ahb_hready = other_slave_wait ? 1'b0 : ahb_hreadyout;

  // Link rule state
  logic         last_valid [4];
  logic         last_fire [4];
  logic [127:0] last_data [4];
  int           reset_low_cycles;
  longint       since_release;

  // Figures
  longint       latency_max;
  longint       latency_count;
  bit           measure_latency;
  bit           trace;
  longint       measure_from;

  // Clocks
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 0;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase_ns))
      hclk_phase_ns = 1.37;
    #(hclk_phase_ns);
    forever #(2.0) hclk = ~hclk;
  end

  // Messages

  function void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function void fail(string text);
    model.fail($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  // Root port traffic

  function bit [127:0] make_header(int port, bit [15:0] rid, bit pv, bit [19:0] pasid, bit [63:0] va);
    bit [127:0] header;
    header[63:0] = va;
    header[79:64] = rid;
    header[99:80] = pasid;
    header[100] = pv;
    header[116:101] = next_handle[port];
    header[126:117] = 10'(random.next());
    header[127] = random.chance(50);
    next_handle[port] = next_handle[port] + 16'd1;
    return header;
  endfunction

  function bit [15:0] send(int port, bit [15:0] rid, bit pv, bit [19:0] pasid, bit [63:0] va);
    bit [127:0] header;
    header = make_header(port, rid, pv, pasid, va);
    rp_queue[port].push_back(header);
    return header[116:101];
  endfunction

  function bit [15:0] send_stream(stream_def s, bit [63:0] va);
    return send(s.port, s.rid, s.pv, s.pv ? s.pasid : 20'(random.next()), va);
  endfunction

  function int queued(int port);
    return rp_queue[port].size() + (rp_valid[port] ? 1 : 0);
  endfunction

  // Engine on the core clock

  task automatic partners_reset();
    for (int p = 0; p < 2; p++) begin
      rp_valid[p] <= 1'b0;
      rp_queue[p].delete();
      fab_ready_q[p] <= 1'b0;
    end
    for (int id = 0; id < 32; id++)
      axi_pending[id].delete();
    axi_outstanding = 0;
    r_current = null;
    arready_q <= 1'b0;
    rvalid_q <= 1'b0;
    rlast_q <= 1'b0;
    prq_ready_q <= 1'b0;
    prs_valid_q <= 1'b0;
    prs_queue.delete();
    request_queue.delete();
    request_due.delete();
    prs_wait = 0;
  endtask

  function void watch_link(int index, string name, logic valid, logic fire, logic [127:0] data);
    if (since_release > 4 && last_valid[index] && !last_fire[index]) begin
      if (!valid)
        fail($sformatf("%s valid fell without a transfer", name));
      else if (data !== last_data[index])
        fail($sformatf("%s changed while waiting for ready: %h to %h", name, last_data[index], data));
    end
    if (since_release > 4 && $isunknown({valid, data}))
      fail($sformatf("%s is unknown", name));
    last_valid[index] = valid;
    last_fire[index] = fire;
    last_data[index] = data;
  endfunction

  task automatic take_requests();
    write_record w;
    for (int p = 0; p < 2; p++)
      if (rp_valid[p] && (p == 0 ? rp0_req_ready : rp1_req_ready)) begin
        w = model.accept(p, rp_header[p], cycle);
        accepted_count[p]++;
      end
  endtask

  task automatic take_headers();
    write_record w;
    logic         valid;
    logic [127:0] header;
    for (int p = 0; p < 2; p++) begin
      valid = p == 0 ? fab0_valid : fab1_valid;
      header = p == 0 ? fab0_header : fab1_header;
      if (valid)
        model.mark_first_valid(p, header, cycle);
      if (valid && fab_ready_q[p]) begin
        w = model.leave(p, header, cycle);
        fab_count[p]++;
        fab_count_status[p][header[112:111]]++;
        if (w != null && measure_latency && w.arrival >= measure_from && w.first_valid >= 0) begin
          latency_count++;
          if (w.first_valid - w.arrival > latency_max)
            latency_max = w.first_valid - w.arrival;
        end
      end
    end
  endtask

  task automatic take_axi();
    axi_read read;
    if (axi_arvalid && arready_q) begin
      if (trace)
        note($sformatf("AR id %0d addr %h len %0d", axi_arid, axi_araddr, axi_arlen));
      model.axi_address(axi_arid, axi_araddr, axi_arlen, cycle);
      read = new;
      read.id = axi_arid;
      read.address = axi_araddr;
      read.beats = axi_arlen == 8'd1 ? 2 : 1;
      read.sent = 0;
      for (int b = 0; b < 2; b++) begin
        read.data[b] = model.read_now(axi_araddr + 52'(8 * b));
        read.resp[b] = model.error_now(axi_araddr + 52'(8 * b)) ? (random.chance(50) ? 2'b10 : 2'b11) : 2'b00;
      end
      read.due = cycle + random.range(axi_latency_min, axi_latency_max);
      axi_pending[read.id].push_back(read);
      axi_outstanding++;
    end
    if (rvalid_q && axi_rready) begin
      r_current.sent++;
      if (r_current.sent == r_current.beats) begin
        if (r_current.beats == 2)
          context_data_count++;
        model.axi_done(r_current.id, r_current.data[0], r_current.resp[0] != 0 || (r_current.beats == 2 && r_current.resp[1] != 0));
        void'(axi_pending[r_current.id].pop_front());
        axi_outstanding--;
      end
      r_current = null;
    end
  endtask

  task automatic take_page_messages();
    int port;
    if (prq_valid && prq_ready_q) begin
      if (trace)
        note($sformatf("page request %h", prq_data));
      model.page_request(prq_data, cycle, port);
      request_log.push_back(prq_data);
      request_time.push_back(cycle);
      request_queue.push_back(prq_data);
      request_due.push_back(cycle + random.range(response_delay_min, response_delay_max));
    end
    if (prs_valid_q && prs_ready) begin
      if (trace)
        note($sformatf("page response %h", prs_data_q));
      void'(model.page_response(prs_data_q, cycle));
      response_log.push_back(prs_data_q);
      void'(prs_queue.pop_front());
      prs_wait = 0;
    end else if (prs_valid_q && since_release > 8) begin
      prs_wait++;
      if (prs_wait == 3)
        fail("prs_ready stayed low for three cycles with a response waiting");
    end
  endtask

  function bit axi_ready_to_send(axi_read read);
    return read.due <= cycle && !axi_hold.exists(read.address);
  endfunction

  task automatic drive_partners();
    axi_read choices[$];
    axi_read pick;
    logic    held;
    bit      continuing;
    // Root ports
    for (int p = 0; p < 2; p++) begin
      held = rp_valid[p] && !(p == 0 ? rp0_req_ready : rp1_req_ready);
      if (!held) begin
        if (rp_queue[p].size() > 0 && !random.chance(rp_gap_percent[p])) begin
          rp_valid[p] <= 1'b1;
          rp_header[p] <= rp_queue[p].pop_front();
        end else
          rp_valid[p] <= 1'b0;
      end
    end

    // Fabric
    for (int p = 0; p < 2; p++)
      fab_ready_q[p] <= cycle >= fab_stall_until[p] && random.chance(fab_ready_percent[p]);

    // AXI read address and data
    arready_q <= random.chance(arready_percent);
    if (!(rvalid_q && !axi_rready)) begin
      pick = null;
      continuing = !random.chance(interleave_percent);
      for (int id = 0; id < 32; id++)
        if (axi_pending[id].size() > 0 && axi_ready_to_send(axi_pending[id][0])) begin
          choices.push_back(axi_pending[id][0]);
          if (continuing && axi_pending[id][0].sent > 0)
            pick = axi_pending[id][0];
        end
      if (pick == null && choices.size() > 0)
        pick = choices[random.below(choices.size())];
      r_current = pick;
      if (pick != null) begin
        rvalid_q <= 1'b1;
        rid_q <= 5'(pick.id);
        rdata_q <= pick.data[pick.sent];
        rresp_q <= pick.resp[pick.sent];
        rlast_q <= pick.sent == pick.beats - 1;
      end else begin
        rvalid_q <= 1'b0;
        rlast_q <= 1'b0;
      end
    end

    // Page messages
    prq_ready_q <= random.chance(prq_ready_percent);
    if (prs_queue.size() > 0) begin
      prs_valid_q <= 1'b1;
      prs_data_q <= prs_queue[0];
    end else
      prs_valid_q <= 1'b0;
  endtask

  task automatic check_reset_outputs();
    // The reset reaches the core registers 3 clk after the pin and clears them in one more.
    if (reset_low_cycles >= 5) begin
      if (rp0_req_ready || rp1_req_ready || prs_ready || axi_rready)
        fail($sformatf("a ready output is high %0d cycles into rst_n (rp %b%b, prs %b, axi_r %b)", reset_low_cycles,
                       rp0_req_ready, rp1_req_ready, prs_ready, axi_rready));
      if (fab0_valid || fab1_valid || axi_arvalid || prq_valid)
        fail($sformatf("a valid output is high %0d cycles into rst_n (fab %b%b, axi_ar %b, prq %b)", reset_low_cycles,
                       fab0_valid, fab1_valid, axi_arvalid, prq_valid));
    end
    if (rst_n && since_release > 0 && since_release < 256 && (rp0_req_ready || rp1_req_ready))
      fail($sformatf("a root-port ready rose %0d cycles after rst_n, before the tag sweep ended", since_release));
    if (rst_n && (rp0_req_ready || rp1_req_ready) && !enable_since_release)
      fail("a root-port ready is high though the enable was never sent after rst_n");
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      if (reset_low_cycles == 0) begin
        partners_reset();
        model.reset_core(cycle);
      end
      reset_low_cycles++;
      since_release = 0;
      enable_since_release = ahb_enable;
      for (int i = 0; i < 4; i++)
        last_valid[i] = 0;
    end else begin
      reset_low_cycles = 0;
      since_release++;
      if (ahb_enable)
        enable_since_release = 1;
      watch_link(0, "fab0", fab0_valid, fab0_valid && fab_ready_q[0], fab0_header);
      watch_link(1, "fab1", fab1_valid, fab1_valid && fab_ready_q[1], fab1_header);
      watch_link(2, "axi_ar", axi_arvalid, axi_arvalid && arready_q, {63'd0, axi_arlen, axi_arid, axi_araddr});
      watch_link(3, "prq", prq_valid, prq_valid && prq_ready_q, prq_data);
      if (since_release > 4 && $isunknown({rp0_req_ready, rp1_req_ready, axi_rready, prs_ready}))
        fail("a ready output is unknown");
      take_requests();
      take_headers();
      take_axi();
      take_page_messages();
      drive_partners();
    end
    check_reset_outputs();
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (model.errors >= 5 && !finished) begin
      $display("[%0d] stopping after %0d failures", cycle, model.errors);
      finish_run();
    end
  end

  // AHB protocol checks on the hclk edge
  always @(posedge hclk) begin
    if (!ahb_hresetn)
      ahb_reset_cycles++;
    else
      ahb_reset_cycles = 0;
    if (ahb_reset_cycles >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("AHB slave is not ready with OKAY during ahb_hresetn");
    if (ahb_hresetn && ahb_reset_cycles == 0) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("AHB response is unknown");
      if (ahb_hresp && ahb_hreadyout && !(ahb_hresp_last && !ahb_hreadyout_last))
        fail("AHB ERROR response lacks its first cycle");
      if (ahb_hresp_last && !ahb_hreadyout_last && !ahb_hresp)
        fail("AHB ERROR response lacks its second cycle");
    end
    ahb_hreadyout_last = ahb_hreadyout;
    ahb_hresp_last = ahb_hresp;
  end

  // Partner rates

  function void set_traffic(int gap, int fab, int arready, int latency_min, int latency_max, int prq);
    for (int p = 0; p < 2; p++) begin
      rp_gap_percent[p] = gap;
      fab_ready_percent[p] = fab;
    end
    arready_percent = arready;
    axi_latency_min = latency_min;
    axi_latency_max = latency_max;
    prq_ready_percent = prq;
  endfunction

  // Verdict

  task automatic finish_run();
    finished = 1;
    $display("[%0d] %0d writes left: %0d translated, %0d faulted, %0d bus error; %0d page requests, %0d table reads",
             cycle, model.left_count, model.left_by_status[0], model.left_by_status[1], model.left_by_status[2],
             model.count_request, model.reads_total);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  // Procedures of the runs

  // The procedures of the runs are methods of this class, so that Verilator compiles each as a function of
  // its own. Module tasks are inlined into their caller, which put every run into one process that took
  // most of the build time.
  class bench_cases;

    // AHB master

    // Every AHB input is driven 0.1 ns after the hclk edge. Verilator lets an assignment made by a
    // process at the edge reach the design in that same edge, which would shift each phase by one cycle.

    task automatic ahb_acquire();
      while (ahb_lock)
        @(posedge hclk);
      ahb_lock = 1;
    endtask

    task automatic ahb_idle();
      ahb_hsel <= #0.1 1'b0;
      ahb_htrans <= #0.1 2'b00;
      ahb_hwrite <= #0.1 1'b0;
    endtask

    // One transfer from the next hclk edge; status AHB_OKAY, AHB_ERROR or AHB_ABORTED.
    task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [2:0] size,
                                output bit [31:0] rdata, output int status);
      int waits;
      ahb_acquire();
      @(posedge hclk);
      ahb_drive_transfer(write, address, data, size, rdata, status);
      ahb_lock = 0;
    endtask

    // Drives an address phase now, just after an hclk edge, and completes the transfer.
    task automatic ahb_drive_transfer(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [2:0] size,
                                      output bit [31:0] rdata, output int status);
      int waits;
      rdata = 0;
      ahb_hsel <= #0.1 1'b1;
      ahb_htrans <= #0.1 2'b10;
      ahb_haddr <= #0.1 address;
      ahb_hwrite <= #0.1 write;
      ahb_hsize <= #0.1 size;
      do
        @(posedge hclk);
      while (!ahb_hready && ahb_hresetn);
      if (write && address == CTRL && size == 3'd2 && data[0])
        ahb_enable = 1;
      ahb_idle();
      ahb_hwdata <= #0.1 data;
      waits = 0;
      do begin
        @(posedge hclk);
        waits++;
      end while (!ahb_hreadyout && ahb_hresetn && waits < 4000);
      if (!ahb_hresetn) begin
        status = AHB_ABORTED;
        return;
      end
      if (waits >= 4000)
        fail($sformatf("AHB %s of %h never completed", write ? "write" : "read", address));
      rdata = ahb_hrdata;
      status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
      if (write && status == AHB_OKAY && address == CTRL && size == 3'd2)
        ahb_enable = data[0];
    endtask

    task automatic ahb_write(input bit [11:0] address, input bit [31:0] data, output int status);
      bit [31:0] unused;
      ahb_transfer(1'b1, address, data, 3'd2, unused, status);
    endtask

    task automatic ahb_read(input bit [11:0] address, output bit [31:0] data, output int status);
      ahb_transfer(1'b0, address, 32'd0, 3'd2, data, status);
    endtask

    // Register access that must succeed
    task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
      int status;
      ahb_write(address, data, status);
      if (status != AHB_OKAY)
        fail($sformatf("AHB write of %h to %h got status %0d", data, address, status));
    endtask

    task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
      int status;
      ahb_read(address, data, status);
      if (status != AHB_OKAY)
        fail($sformatf("AHB read of %h got status %0d", address, status));
    endtask

    task automatic wait_clk(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_hclk(int count);
      repeat (count) @(posedge hclk);
    endtask

    // Configuration and invalidation

    task automatic wait_status(int bit_index, bit value, int limit, string what);
      bit [31:0] data;
      int tries;
      tries = 0;
      do begin
        reg_read(STATUS, data);
        tries++;
      end while (data[bit_index] != value && tries < limit);
      if (data[bit_index] != value)
        fail($sformatf("STATUS bit %0d stayed %0d (%s)", bit_index, data[bit_index], what));
    endtask

    task automatic configure(bit [51:0] base, bit enable);
      model.ctx_base = base;
      reg_write(CTX_BASE_HI, {12'd0, base[51:32]});
      reg_write(CTX_BASE_LO, {base[31:12], 12'd0});
      reg_write(CTRL, {31'd0, enable});
      wait_status(1, 1'b0, 200, "configuration copy");
    endtask

    task automatic wait_ready(int limit);
      int waited;
      bit [31:0] status;
      waited = 0;
      while (!(rp0_req_ready && rp1_req_ready) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (!(rp0_req_ready && rp1_req_ready)) begin
        reg_read(STATUS, status);
        fail($sformatf("root ports not ready %0d cycles after configuration, STATUS %h", limit, status));
      end
      else
        note($sformatf("root ports ready, STATUS core ready expected"));
    endtask

    task automatic change_acquire();
      while (change_lock)
        @(posedge clk);
      change_lock = 1;
    endtask

    // Starts an invalidation and waits for it; returns 0 when the command got an ERROR.
    task automatic invalidate(int kind, bit [15:0] rid, bit pv, bit [19:0] pasid, bit [11:0] asid, bit [35:0] page, output bit started);
      int status;
      bit [31:0] data;
      reg_write(INV_RID, {15'd0, pv, rid});
      reg_write(INV_PASID, {12'd0, pasid});
      reg_write(INV_ASID, {20'd0, asid});
      reg_write(INV_PAGE_LO, page[31:0]);
      reg_write(INV_PAGE_HI, {28'd0, page[35:32]});
      model.inval_start();
      ahb_write(INV_CMD, kind, status);
      started = status == AHB_OKAY;
      if (!started) begin
        model.inval_done(cycle);
        return;
      end
      reg_read(STATUS, data);
      if (!data[2])
        fail("STATUS bit 2 clear right after an INV_CMD write");
      wait_status(2, 1'b0, 3000, "invalidation");
      model.inval_done(cycle);
      model.close_open(cycle);
    endtask

    task automatic invalidate_all();
      bit started;
      invalidate(INV_ALL, 0, 0, 0, 0, 0, started);
      if (!started)
        fail("invalidate-all was refused");
    endtask

    task automatic invalidate_page(bit [11:0] asid, bit [35:0] page);
      bit started;
      invalidate(INV_PAGE, 0, 0, 0, asid, page, started);
      if (!started)
        fail("page invalidation was refused");
    endtask

    task automatic invalidate_asid(bit [11:0] asid);
      bit started;
      invalidate(INV_ASID_ONLY, 0, 0, 0, asid, 0, started);
      if (!started)
        fail("ASID invalidation was refused");
    endtask

    task automatic invalidate_context(stream_def s);
      bit started;
      invalidate(INV_CONTEXT, s.rid, s.pv, s.pv ? s.pasid : 20'd0, 0, 0, started);
      if (!started)
        fail("context invalidation was refused");
    endtask

    // Counters

    task automatic read_counters(output bit [31:0] values [5], output int status);
      int one;
      status = AHB_OKAY;
      for (int i = 0; i < 5; i++) begin
        ahb_read(FAULT_COUNT + 12'(4 * i), values[i], one);
        if (one != AHB_OKAY)
          status = one;
      end
    endtask

    task automatic check_counters(string when);
      bit [31:0] values [5];
      longint expected [5];
      string names [5];
      int status;
      names = '{"FAULT_COUNT", "BUS_ERROR_COUNT", "PAGE_REQUEST_COUNT", "PAGE_RESPONSE_COUNT", "UNMATCHED_COUNT"};
      expected = '{model.count_fault, model.count_bus_error, model.count_request, model.count_response, model.count_unmatched};
      read_counters(values, status);
      if (status != AHB_OKAY)
        fail($sformatf("counter read got status %0d (%s)", status, when));
      for (int i = 0; i < 5; i++)
        if (values[i] != 32'(expected[i]))
          fail($sformatf("%s reads %0d, expected %0d (%s)", names[i], values[i], expected[i], when));
      note($sformatf("counters %s: faults %0d, bus errors %0d, requests %0d, responses %0d, unmatched %0d",
                     when, values[0], values[1], values[2], values[3], values[4]));
    endtask

    // Software behind the page request link

    function bit [39:0] page_frame(bit [11:0] asid, bit [35:0] vpn);
      bit [63:0] mix;
      mix = {28'd0, vpn} * 64'h9e37_79b9_7f4a_7c15 ^ {52'd0, asid} * 64'hc2b2_ae3d_27d4_eb4f;
      return {4'hB, mix[47:12]};
    endfunction

    function void respond(bit [127:0] request, int code);
      bit [63:0] response;
      response = '0;
      response[2:0] = request[75:73];
      response[4:3] = code[1:0];
      response[20:5] = request[51:36];
      response[40:21] = request[71:52];
      response[41] = request[72];
      prs_queue.push_back(response);
    endfunction

    // Repairs the entry that a page request names; returns 1 when the old entry may be cached.
    function bit repair(bit [127:0] request);
      bit [11:0] asid;
      bit [63:0] va;
      int        reason;
      int        level;
      bit [39:0] root;
      bit [51:0] address;
      bit [63:0] entry;
      asid = request[87:76];
      va = {16'd0, request[35:0], 12'd0};
      reason = request[105:104];
      level = request[107:106] + 1;
      if (!model.asid_root.exists(asid)) begin
        fail($sformatf("page request names ASID %h, which has no table", asid));
        return 0;
      end
      root = model.asid_root[asid];
      address = model.word_of(root, va, level);
      entry = address == 0 ? 64'd0 : model.read_now(address);
      case (reason)
        1: begin
          void'(model.set_entry(root, va, level, entry | 64'd2, cycle));
          return 1;
        end
        2: begin
          entry[6:2] = 0;
          entry[11:8] = 0;
          entry[63:52] = 0;
          if (level == 4 || level == 1)
            entry[7] = 0;
          if (level == 3 && entry[7])
            entry[29:12] = 0;
          if (level == 2 && entry[7])
            entry[20:12] = 0;
          void'(model.set_entry(root, va, level, entry, cycle));
          return 0;
        end
        default: begin
          void'(model.map_page(root, va, 0, page_frame(asid, va[47:12]), 1'b1, cycle));
          return 0;
        end
      endcase
    endfunction

    task automatic serve(bit [127:0] request);
      int action;
      bit cached;
      bit [47:0] key;
      key = {request[87:76], request[35:0]};
      action = page_action.exists(key) ? page_action[key] : default_action;
      case (action)
        ACT_MAP: begin
          change_acquire();
          cached = repair(request);
          if (cached)
            invalidate_page(request[87:76], request[35:0]);
          change_lock = 0;
          respond(request, 0);
        end
        ACT_FAIL: respond(request, 2 + random.below(2));
        ACT_INVALID: respond(request, 1);
        ACT_SUCCESS_ONLY: respond(request, 0);
        default: return;
      endcase
      if (duplicate_responses)
        respond(request, 0);
    endtask

    task automatic software();
      bit [127:0] request;
      forever begin
        @(posedge clk);
        if (software_hold || request_queue.size() == 0 || !rst_n || request_due[0] > cycle)
          continue;
        request = request_queue.pop_front();
        void'(request_due.pop_front());
        software_busy++;
        serve(request);
        software_busy--;
      end
    endtask

    // Waiting for traffic to finish

    function bit idle();
      return queued(0) == 0 && queued(1) == 0 && model.inside_count == 0 && request_queue.size() == 0 &&
             prs_queue.size() == 0 && software_busy == 0 && axi_outstanding == 0;
    endfunction

    task automatic drain(int limit, string what);
      int waited;
      waited = 0;
      while (!idle() && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (!idle()) begin
        fail($sformatf("%s: traffic did not drain in %0d cycles (%0d writes inside, %0d and %0d queued, %0d reads out)",
                       what, limit, model.inside_count, queued(0), queued(1), axi_outstanding));
        model.list_inside(12);
        finish_run();
      end else
        note($sformatf("%s drained, %0d writes left the unit so far", what, model.left_count));
    endtask

    task automatic wait_until_requests(int count, int limit, string what);
      int waited;
      waited = 0;
      while (request_log.size() < count && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (request_log.size() < count)
        fail($sformatf("%s: %0d page requests after %0d cycles, expected %0d", what, request_log.size(), limit, count));
    endtask

    // Resets

    task automatic power_on_reset();
      rst_n = 0;
      ahb_hresetn = 0;
      ahb_idle();
      ahb_hwdata <= #0.1 32'd0;
      ahb_haddr <= #0.1 12'd0;
      ahb_hsize <= #0.1 3'd2;
      wait_hclk(16 + random.below(3));
      ahb_hresetn <= #0.1 1'b1;
      #(0.3);
      rst_n = 1;
      wait_hclk(2);
    endtask

    `include "tb_tests.svh"

  endclass

  bench_cases cases;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 150000;
    random = new(64'(seed) * 64'd7919 + 64'd17);
    model = new(64'(seed));
    model.verbose = $test$plusargs("verbose");
    model.address_fault_context = 1;
    model.forced_fault_context = 1;
    cycle = 0;
    finished = 0;
    ahb_lock = 0;
    change_lock = 0;
    ahb_enable = 0;
    enable_since_release = 0;
    other_slave_wait = 0;
    software_hold = 0;
    duplicate_responses = 0;
    software_busy = 0;
    default_action = ACT_MAP;
    response_delay_min = 2;
    response_delay_max = 20;
    interleave_percent = 30;
    reset_low_cycles = 0;
    since_release = 0;
    latency_max = 0;
    latency_count = 0;
    measure_latency = 0;
    measure_from = 0;
    trace = $test$plusargs("trace");
    axi_outstanding = 0;
    ahb_reset_cycles = 0;
    for (int p = 0; p < 2; p++) begin
      rp_valid[p] = 1'b0;
      rp_header[p] = '0;
      next_handle[p] = 16'(random.next());
      fab_stall_until[p] = 0;
      fab_count[p] = 0;
      accepted_count[p] = 0;
      fab_ready_q[p] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      last_valid[i] = 0;
      last_fire[i] = 0;
      last_data[i] = '0;
    end
    set_traffic(0, 100, 100, 4, 12, 100);
    arready_q = 1'b0;
    rvalid_q = 1'b0;
    rlast_q = 1'b0;
    rid_q = '0;
    rdata_q = '0;
    rresp_q = '0;
    prq_ready_q = 1'b0;
    prs_valid_q = 1'b0;
    prs_data_q = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, hclk phase %0.2f ns", test_name, seed, period_ns, hclk_phase_ns));
    cases = new;
    fork
      cases.software();
    join_none
    cases.run_test();
    finish_run();
  end

endmodule
