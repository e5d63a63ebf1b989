// Tsumebite-IOMMU test cases

    localparam bit [51:0] CTX_BASE_MAIN = 52'hF_EDC0_1234_5000;
    localparam bit [51:0] CTX_BASE_OTHER = 52'h0_0007_FFFF_F000;

    // World set-up

    function stream_def new_stream(int port, bit [15:0] rid, bit pv, bit [19:0] pasid, bit [11:0] asid, bit [15:0] domain);
      stream_def s;
      s = new;
      s.port = port;
      s.rid = rid;
      s.pv = pv;
      s.pasid = pv ? pasid : 20'd0;
      s.asid = asid;
      s.domain = domain;
      s.root = root_of(asid);
      model.set_context(s.key(), 1'b1, s.root, asid, domain, 11'd0, 48'd0, cycle);
      return s;
    endfunction

    function bit [63:0] va_of(bit [35:0] vpn);
      return {16'd0, vpn, 12'(random.next())};
    endfunction

    function bit [39:0] root_of(bit [11:0] asid);
      if (!model.asid_root.exists(asid))
        void'(model.new_root(asid));
      return model.asid_root[asid];
    endfunction

    function bit [51:0] map_4k(bit [11:0] asid, bit [35:0] vpn);
      return model.map_page(root_of(asid), {16'd0, vpn, 12'd0}, 0, page_frame(asid, vpn), 1'b1, cycle);
    endfunction

    function bit [51:0] map_large(bit [11:0] asid, bit [35:0] vpn, int size);
      return model.map_page(root_of(asid), {16'd0, vpn, 12'd0}, size, page_frame(asid, vpn), 1'b1, cycle);
    endfunction

    // A VPN in bank, away from other tests' regions by its top bits
    function bit [35:0] vpn_in(bit [8:0] region, int index, int bank);
      return {region, 17'd0, 8'(index), 2'(bank)};
    endfunction

    // Common start

    task automatic start(bit [51:0] base);
      power_on_reset();
      configure(base, 1'b1);
      wait_ready(2000);
      check_counters("after reset");
    endtask

    // Helpers

    function void hold_word(bit [51:0] address);
      axi_hold[address] = 1;
    endfunction

    function void release_word(bit [51:0] address);
      axi_hold.delete(address);
    endfunction

    function bit [51:0] word(stream_def s, bit [35:0] vpn, int level);
      return model.word_of(s.root, {16'd0, vpn, 12'd0}, level);
    endfunction

    task automatic wait_reads(bit [51:0] address, int count, int limit, string what);
      int waited;
      waited = 0;
      while (model.reads_of(address) < count && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (model.reads_of(address) < count)
        fail($sformatf("%s: entry %h read %0d times, expected %0d", what, address, model.reads_of(address), count));
    endtask

    task automatic expect_reads(longint mark, int expected, string what);
      if (model.reads_total - mark != expected)
        fail($sformatf("%s: %0d table and context reads, expected %0d", what, model.reads_total - mark, expected));
      else
        note($sformatf("%s: %0d reads as expected", what, expected));
    endtask

    task automatic expect_once(bit [51:0] address, string what);
      if (model.reads_of(address) != 1)
        fail($sformatf("%s: entry %h read %0d times, expected once", what, address, model.reads_of(address)));
    endtask

    // Expects every table entry on the way to each page to have been read exactly once.
    task automatic expect_paths_once(stream_def s, bit [35:0] vpns [$], string what);
      bit [51:0] address;
      bit        seen [bit [51:0]];
      for (int i = 0; i < vpns.size(); i++)
        for (int level = 4; level >= 1; level--) begin
          address = word(s, vpns[i], level);
          if (address == 0)
            break;
          if (!seen.exists(address))
            expect_once(address, $sformatf("%s, level %0d entry of page %h", what, level, vpns[i]));
          seen[address] = 1;
          if (iommu_model::is_leaf(model.read_now(address), level))
            break;
        end
    endtask

    task automatic isolated(stream_def s, bit [35:0] vpn, int expected, string what);
      longint mark;
      mark = model.reads_total;
      void'(send_stream(s, va_of(vpn)));
      drain(3000, what);
      expect_reads(mark, expected, what);
    endtask

    task automatic wait_ports_empty();
      while (queued(0) != 0 || queued(1) != 0)
        @(posedge clk);
    endtask

    // Sends one write on each port so that both are offered in the same cycle.
    task automatic send_pair(stream_def a, bit [63:0] va_a, stream_def b, bit [63:0] va_b);
      wait_ports_empty();
      void'(send_stream(a, va_a));
      void'(send_stream(b, va_b));
    endtask

    function int requests_of(bit [15:0] rid);
      int count;
      count = 0;
      foreach (request_log[i])
        if (request_log[i][51:36] == rid)
          count++;
      return count;
    endfunction

    function bit stream_inside(stream_def s);
      bit [37:0] key;
      key = iommu_model::stream_key(s.port, s.rid, s.pv, s.pasid);
      return model.streams.exists(key) && model.streams[key].writes.size() > 0;
    endfunction

    function int writes_inside(stream_def s);
      bit [37:0] key;
      key = iommu_model::stream_key(s.port, s.rid, s.pv, s.pasid);
      return model.streams.exists(key) ? model.streams[key].writes.size() : 0;
    endfunction

    // Sustained hits spread over the banks on both ports

    task automatic test_workload();
      stream_def s [8];
      bit [35:0] pages [2][$];
      bit [35:0] vpn;
      longint t0;
      longint n0;
      longint window;
      real rate;
      int pick;
      start(CTX_BASE_MAIN);
      note("workload: set up 8 streams and 128 pages");
      for (int i = 0; i < 8; i++)
        s[i] = new_stream(i / 4, 16'h0200 + 16'(i * 3), i[0], 20'h4_0000 + 20'(i * 97), i < 4 ? 12'h101 : 12'h102, 16'h3000 + 16'(i));
      for (int k = 0; k < 64; k++) begin
        vpn = vpn_in(9'h0A5, k, k % 2);
        void'(map_4k(12'h101, vpn));
        pages[0].push_back(vpn);
        vpn = vpn_in(9'h15A, k, 2 + k % 2);
        void'(map_4k(12'h102, vpn));
        pages[1].push_back(vpn);
      end

      note("workload: warm the IOTLB");
      for (int k = 0; k < 64; k++)
        for (int p = 0; p < 2; p++)
          void'(send_stream(s[p * 4 + k % 4], va_of(pages[p][k])));
      drain(20000, "warm-up");

      note("workload: isolated hits for latency");
      measure_latency = 1;
      measure_from = cycle;
      for (int i = 0; i < 16; i++) begin
        void'(send_stream(s[(i % 2) * 4 + i % 4], va_of(pages[i % 2][random.below(64)])));
        drain(200, "isolated hit");
      end
      note($sformatf("workload: longest isolated hit latency %0d cycles over %0d hits", latency_max, latency_count));

      note("workload: steady hits on both ports");
      for (int n = 0; n < 1400; n++)
        for (int p = 0; p < 2; p++) begin
          pick = random.below(64);
          void'(send_stream(s[p * 4 + random.below(4)], va_of(pages[p][pick])));
        end
      wait_clk(200);
      measure_from = cycle;
      t0 = cycle;
      n0 = fab_count[0] + fab_count[1];
      window = 1000;
      wait_clk(int'(window));
      rate = real'(fab_count[0] + fab_count[1] - n0) / real'(cycle - t0);
      measure_latency = 0;
      $display("FIGURE hit_translations_per_cycle %0.3f", rate);
      $display("FIGURE hit_latency_cycles %0d", latency_max);
      if (rate < 2.0)
        fail($sformatf("hit throughput %0.3f translations per cycle, below 2.0", rate));
      if (latency_max > 8)
        fail($sformatf("hit latency %0d cycles, above 8", latency_max));
      drain(20000, "steady hits");
      if (model.reads_total == 0)
        fail("workload made no table reads at all");
      check_counters("workload");
    endtask

    // Misses, merging, walk cache and leaves of each size

    task automatic test_miss();
      stream_def a;
      stream_def b;
      stream_def e;
      stream_def f;
      stream_def warm [24];
      stream_def cold [$];
      bit [35:0] p0;
      bit [35:0] vpn;
      bit [35:0] pages [$];
      bit [35:0] bank0 [$];
      longint mark;
      int contexts_mark;
      start(CTX_BASE_MAIN);
      set_traffic(0, 100, 100, 6, 24, 100);
      a = new_stream(0, 16'h0310, 1'b1, 20'h0_0311, 12'h031, 16'h0031);
      b = new_stream(1, 16'h0320, 1'b0, 20'h0, 12'h031, 16'h0032);

      note("miss: leaves of each size and walk cache use, one write at a time");
      p0 = {9'h1A3, 9'h055, 9'h101, 9'h0F0};
      void'(map_4k(12'h031, p0));
      void'(map_4k(12'h031, {9'h1A3, 9'h055, 9'h101, 9'h0F1}));
      void'(map_4k(12'h031, {9'h1A3, 9'h055, 9'h102, 9'h010}));
      void'(map_large(12'h031, {9'h1A3, 9'h055, 9'h103, 9'h000}, 1));
      void'(map_large(12'h031, {9'h1A3, 9'h056, 9'h000, 9'h000}, 2));
      void'(map_4k(12'h031, {9'h0A3, 9'h155, 9'h001, 9'h1F0}));
      isolated(a, p0, 5, "4 KB miss with a context miss");
      isolated(a, p0, 0, "hit on the page just walked");
      isolated(a, {9'h1A3, 9'h055, 9'h101, 9'h0F1}, 1, "4 KB miss beside it");
      isolated(a, {9'h1A3, 9'h055, 9'h102, 9'h010}, 2, "4 KB miss in the next 2 MB");
      isolated(a, {9'h1A3, 9'h055, 9'h103, 9'h077}, 1, "first page of a 2 MB leaf");
      isolated(a, {9'h1A3, 9'h055, 9'h103, 9'h1E2}, 0, "second page of the 2 MB leaf");
      isolated(a, {9'h1A3, 9'h056, 9'h0C4, 9'h033}, 1, "first page of a 1 GB leaf");
      isolated(a, {9'h1A3, 9'h056, 9'h1FF, 9'h1FF}, 0, "second page of the 1 GB leaf");
      isolated(a, {9'h0A3, 9'h155, 9'h001, 9'h1F0}, 4, "4 KB miss under another level 4 entry");
      isolated(b, p0, 1, "hit of a second context on the same ASID");
      merge_every_entry(a, b);

      note("miss: one page missed on both ports in one cycle");
      vpn = {9'h0B7, 9'h011, 9'h022, 9'h033};
      void'(map_4k(12'h031, vpn));
      mark = model.reads_total;
      send_pair(a, va_of(vpn), b, va_of(vpn));
      for (int i = 0; i < 6; i++)
        void'(send_stream(i % 2 ? b : a, va_of(vpn)));
      drain(3000, "same page on both ports");
      expect_reads(mark, 4, "same page on both ports");

      note("miss: pages of one 2 MB range merged into one walk");
      pages.delete();
      for (int k = 0; k < 8; k++) begin
        pages.push_back({9'h0C1, 9'h012, 9'h023, 9'(9'h040 + k * 3)});
        void'(map_4k(12'h031, pages[k]));
      end
      mark = model.reads_total;
      wait_ports_empty();
      for (int k = 0; k < 8; k++)
        void'(send_stream(k % 2 ? b : a, va_of(pages[k])));
      drain(4000, "one 2 MB range");
      expect_reads(mark, 11, "one 2 MB range");
      expect_paths_once(a, pages, "one 2 MB range");

      note("miss: sequential 4 KB writes over a 2 MB leaf");
      pages.delete();
      void'(map_large(12'h031, {9'h0D2, 9'h0E3, 9'h0F4, 9'h000}, 1));
      for (int k = 0; k < 64; k++)
        pages.push_back({9'h0D2, 9'h0E3, 9'h0F4, 9'(k)});
      mark = model.reads_total;
      foreach (pages[k])
        void'(send_stream(k % 2 ? b : a, va_of(pages[k])));
      drain(6000, "2 MB leaf");
      expect_reads(mark, 3, "2 MB leaf, one read per level");
      expect_paths_once(a, pages, "2 MB leaf");

      note("miss: sequential 4 KB writes over a 1 GB leaf, across a 2 MB boundary");
      pages.delete();
      void'(map_large(12'h031, {9'h0E5, 9'h0A6, 9'h000, 9'h000}, 2));
      for (int k = 0; k < 64; k++)
        pages.push_back({9'h0E5, 9'h0A6, 18'h1_FFE0} + 36'(k));
      mark = model.reads_total;
      foreach (pages[k])
        void'(send_stream(k % 2 ? b : a, va_of(pages[k])));
      drain(6000, "1 GB leaf");
      expect_reads(mark, 2, "1 GB leaf, one read per level");
      expect_paths_once(a, pages, "1 GB leaf");

      note("miss: more misses than walk entries, all in bank 0");
      bank0.delete();
      for (int k = 0; k < 41; k++) begin
        bank0.push_back({9'h0F1, 9'h0A1, 9'h0B1, 9'(k * 4)});
        void'(map_4k(12'h031, bank0[k]));
      end
      isolated(a, bank0[0], 4, "first page of the bank 0 range");
      set_traffic(0, 100, 100, 20, 60, 100);
      mark = model.reads_total;
      for (int k = 1; k < 41; k++)
        void'(send_stream(k % 2 ? b : a, va_of(bank0[k])));
      drain(20000, "bank 0 flood");
      expect_reads(mark, 40, "bank 0 flood, one read per page");
      expect_paths_once(a, bank0, "bank 0 flood");

      note("miss: lookups aimed at the fill cycle of their own page, both ports");
      for (int i = 0; i < 24; i++)
        warm[i] = new_stream(i % 2, 16'h0500 + 16'(i), i[1], 20'h0_5000 + 20'(i), 12'h031, 16'h0500 + 16'(i));
      for (int i = 0; i < 24; i++)
        void'(send_stream(warm[i], va_of(p0)));
      drain(4000, "warm contexts");
      for (int page = 0; page < 6; page++) begin
        vpn = {9'h1A3, 9'h055, 9'h101, 9'(9'h100 + page * 5)};
        void'(map_4k(12'h031, vpn));
        set_traffic(0, 100, 100, 3 + 2 * page, 5 + 3 * page, 100);
        mark = model.reads_total;
        wait_ports_empty();
        for (int t = 0; t < 36; t++)
          for (int port = 0; port < 2; port++)
            void'(send_stream(warm[(t % 12) * 2 + port], va_of(vpn)));
        drain(4000, "fill-cycle lookups");
        expect_reads(mark, 1, $sformatf("fill-cycle lookups on page %h", vpn));
      end

      note("miss: two contexts sharing an ASID and a table");
      e = new_stream(0, 16'h0410, 1'b0, 20'h0, 12'h007, 16'h0001);
      f = new_stream(1, 16'h0411, 1'b1, 20'h0_0007, 12'h007, 16'h1001);
      pages.delete();
      for (int k = 0; k < 8; k++) begin
        pages.push_back({9'h033, 9'h044, 9'h055, 9'(k * 7)});
        void'(map_4k(12'h007, pages[k]));
      end
      set_traffic(0, 100, 100, 6, 24, 100);
      for (int n = 0; n < 48; n++) begin
        void'(send_stream(e, va_of(pages[random.below(8)])));
        void'(send_stream(f, va_of(pages[random.below(8)])));
      end
      drain(6000, "shared ASID");
      expect_paths_once(e, pages, "shared ASID");

      note("miss: cold start of 64 new streams");
      invalidate_all();
      for (int k = 0; k < 16; k++)
        for (int asid = 0; asid < 4; asid++)
          void'(map_4k(12'h040 + 12'(asid), {9'h044, 9'h011, 9'h022, 9'(k * 9)}));
      for (int i = 0; i < 64; i++)
        cold.push_back(new_stream(i % 2, 16'h0700 + 16'(i), i[2], 20'h7_0000 + 20'(i * 13), 12'h040 + 12'(i % 4), 16'h0700 + 16'(i)));
      for (int n = 0; n < 3; n++)
        for (int i = 0; i < 64; i++)
          void'(send_stream(cold[(i * 37 + n * 11) % 64], va_of({9'h044, 9'h011, 9'h022, 9'(random.below(16) * 9)})));
      drain(40000, "cold start");

      note("miss: back-to-back writes of new streams share one context fetch");
      invalidate_all();
      contexts_mark = int'(model.context_reads);
      wait_ports_empty();
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 8; i++)
          void'(send_stream(cold[i], va_of({9'h044, 9'h011, 9'h022, 9'(random.below(16) * 9)})));
      drain(6000, "context merging");
      if (int'(model.context_reads) - contexts_mark != 8)
        fail($sformatf("8 new streams made %0d context reads, expected 8", int'(model.context_reads) - contexts_mark));
      context_capacity();
      context_pasid_ignored();
      context_fill_edge();
      two_ways_each_bank(a, b);
      walks_in_flight(a, b);
      fills_of_one_set(a, b);
      region_walks();
      replay_narrows();
      region_bursts();
      check_counters("miss");
    endtask

    // Sixty-five contexts fetched one at a time into the 32-entry context cache, so that round-robin
    // replacement goes twice round its entries. The last 32 must then all be cached, and the one fetched
    // just before them must be read again.
    task automatic context_capacity();
      stream_def contexts [65];
      bit [35:0] vpn;
      int reads_mark;
      int reads_made;
      note("miss: 65 contexts through the 32-entry context cache");
      invalidate_all();
      vpn = {9'h0C7, 9'h031, 9'h052, 9'h073};
      void'(map_4k(12'h051, vpn));
      for (int i = 0; i < 65; i++)
        contexts[i] = new_stream(i % 2, 16'h0900 + 16'(i * 5), i[1], 20'h9_0000 + 20'(i * 29), 12'h051, 16'h0900 + 16'(i));

      // Fetch each context alone, so that each takes its own entry
      reads_mark = int'(model.context_reads);
      for (int i = 0; i < 65; i++) begin
        void'(send_stream(contexts[i], va_of(vpn)));
        drain(3000, "context fetch");
      end
      reads_made = int'(model.context_reads) - reads_mark;
      if (reads_made != 65)
        fail($sformatf("65 new contexts made %0d context reads, expected 65", reads_made));

      // Revisit the 32 latest contexts twice, latest first
      reads_mark = int'(model.context_reads);
      for (int n = 0; n < 2; n++)
        for (int i = 64; i >= 33; i--)
          void'(send_stream(contexts[i], va_of(vpn)));
      drain(4000, "revisit of the cached contexts");
      reads_made = int'(model.context_reads) - reads_mark;
      if (reads_made != 0)
        fail($sformatf("revisiting the 32 latest contexts made %0d context reads, expected none", reads_made));
      else
        note("miss: the 32 latest contexts all stayed cached");

      // Revisit the context fetched just before them, which the cache can no longer hold
      reads_mark = int'(model.context_reads);
      void'(send_stream(contexts[32], va_of(vpn)));
      drain(3000, "revisit of a replaced context");
      reads_made = int'(model.context_reads) - reads_mark;
      if (reads_made != 1)
        fail($sformatf("revisiting a replaced context made %0d context reads, expected 1", reads_made));
    endtask

    // Thirty-two contexts with PV 0 fill the context cache, and each is then looked up on both ports with
    // PASID fields that are not zero, which a lookup with PV 0 must ignore in every entry.
    task automatic context_pasid_ignored();
      stream_def contexts [2][32];
      bit [35:0] vpn;
      int reads_mark;
      int reads_made;
      note("miss: 32 contexts with PV 0, looked up on both ports with other PASID fields");
      invalidate_all();
      vpn = {9'h0C7, 9'h031, 9'h052, 9'h073};
      for (int i = 0; i < 32; i++)
        for (int p = 0; p < 2; p++)
          contexts[p][i] = new_stream(p, 16'h2C00 + 16'(i * 7), 1'b0, 20'h0, 12'h051, 16'h2C00 + 16'(i));

      // Fetch each context alone, so that each takes its own entry
      reads_mark = int'(model.context_reads);
      for (int i = 0; i < 32; i++) begin
        void'(send_stream(contexts[i % 2][i], va_of(vpn)));
        drain(3000, "context fetch");
      end
      reads_made = int'(model.context_reads) - reads_mark;
      if (reads_made != 32)
        fail($sformatf("32 new contexts with PV 0 made %0d context reads, expected 32", reads_made));

      // Look every context up on both ports, twice
      reads_mark = int'(model.context_reads);
      for (int n = 0; n < 2; n++)
        for (int i = 0; i < 32; i++)
          for (int p = 0; p < 2; p++)
            void'(send_stream(contexts[p][i], va_of(vpn)));
      drain(4000, "lookups of contexts with PV 0");
      reads_made = int'(model.context_reads) - reads_mark;
      if (reads_made != 0)
        fail($sformatf("looking up 32 cached contexts with PV 0 and other PASID fields made %0d context reads, expected none",
                       reads_made));
      else
        note("miss: every context with PV 0 hit on both ports");
    endtask

    // Fetches a new context and sends a second write of it a number of cycles after the fetch's last
    // data beat; returns how many more times the context was read.
    task automatic fill_probe(int serial, int delay, output int refetched);
      stream_def s;
      longint data_mark;
      int reads_mark;
      s = new_stream(serial % 2, 16'h2A00 + 16'(serial * 3), serial[1], 20'hA_0000 + 20'(serial * 17), 12'h051,
                     16'h2A00 + 16'(serial));
      reads_mark = int'(model.context_reads);
      data_mark = context_data_count;
      void'(send_stream(s, va_of({9'h0C7, 9'h031, 9'h052, 9'h073})));
      while (context_data_count == data_mark)
        @(posedge clk);
      wait_clk(delay);
      void'(send_stream(s, va_of({9'h0C7, 9'h031, 9'h052, 9'h073})));
      drain(3000, "context fill probe");
      refetched = int'(model.context_reads) - reads_mark - 1;
      if (refetched < 0 || refetched > 1)
        fail($sformatf("a context with two writes was read %0d times, expected once or twice", refetched + 1));
    endtask

    // A lookup in the cycle after a context fetch ends misses and fetches again, and from the next cycle
    // it hits. The last offset that still misses is found twice, then every entry of the cache is probed
    // at it. Sixty-four probes are needed because a probe's second fetch may or may not take an entry.
    task automatic context_fill_edge();
      int edge_delay [2];
      int refetched;
      int serial;
      int early_hits;
      note("miss: a lookup right after a context fetch, on every context cache entry");
      invalidate_all();
      set_traffic(0, 100, 100, 6, 6, 100);
      serial = 0;

      // Find the last offset that misses, twice
      for (int sweep = 0; sweep < 2; sweep++) begin
        edge_delay[sweep] = -1;
        for (int delay = 14; delay >= 0 && edge_delay[sweep] < 0; delay--) begin
          fill_probe(serial++, delay, refetched);
          if (refetched == 1)
            edge_delay[sweep] = delay;
        end
      end
      if (edge_delay[0] < 0 || edge_delay[0] != edge_delay[1]) begin
        fail($sformatf("the last lookup that misses after a context fetch came %0d and %0d cycles after its data",
                       edge_delay[0], edge_delay[1]));
        return;
      end
      note($sformatf("miss: a second write %0d cycles after the context data still fetches again", edge_delay[0]));

      // Probe every entry at that offset, and one cycle later
      early_hits = 0;
      for (int n = 0; n < 65; n++) begin
        fill_probe(serial++, n == 32 ? edge_delay[0] + 1 : edge_delay[0], refetched);
        if (n == 32 && refetched != 0)
          fail($sformatf("a lookup %0d cycles after the context data missed, one cycle after the last miss",
                         edge_delay[0] + 1));
        if (n != 32 && refetched == 0)
          early_hits++;
      end
      if (early_hits != 0)
        fail($sformatf("%0d of 64 lookups in the cycle after a context fetch ended hit the cache before its fill",
                       early_hits));
      set_traffic(0, 100, 100, 6, 24, 100);
    endtask

    // Twelve walks in flight, one per 1 GB region and spread over the banks, each held at its leaf so that
    // no walk entry is free. A new miss of each page must merge, because one that found no entry would
    // wait in T and walk its page a second time once the leaves are released. Pages 10 and 11 are each
    // taken by a new stream and followed at once by a miss of another new stream on the same port, which
    // meets the entry that its page took in the cycle before.
    task automatic merge_every_entry(stream_def a, stream_def b);
      stream_def c;
      stream_def d;
      stream_def e;
      stream_def f;
      bit [35:0] warm;
      bit [35:0] pages [$];
      bit [51:0] leaves [$];
      int walks;
      int waited;
      note("miss: a new miss of every walk in flight merges into it");
      set_traffic(0, 100, 100, 6, 24, 100);
      c = new_stream(0, 16'h0330, 1'b0, 20'h0, 12'h031, 16'h0033);
      d = new_stream(1, 16'h0340, 1'b1, 20'h0_0341, 12'h031, 16'h0034);
      e = new_stream(0, 16'h0350, 1'b1, 20'h0_0351, 12'h031, 16'h0035);
      f = new_stream(1, 16'h0360, 1'b0, 20'h0, 12'h031, 16'h0036);
      warm = {9'h0E9, 9'h1FF, 9'h012, 9'h000};
      void'(map_4k(12'h031, warm));
      void'(send_stream(c, va_of(warm)));
      void'(send_stream(d, va_of(warm)));
      void'(send_stream(e, va_of(warm)));
      void'(send_stream(f, va_of(warm)));
      drain(3000, "merge into every walk warm-up");
      for (int k = 0; k < 12; k++) begin
        pages.push_back({9'h0E9, 9'(9'h020 + k), 9'h012, 9'(9'h034 + k % 4)});
        leaves.push_back(map_4k(12'h031, pages[k]));
        hold_word(leaves[k]);
      end

      // Start ten walks, five from each port
      wait_ports_empty();
      for (int k = 0; k < 5; k++) begin
        void'(send_stream(a, va_of(pages[k])));
        void'(send_stream(b, va_of(pages[5 + k])));
      end
      waited = 0;
      walks = 0;
      while (walks < 10 && waited < 3000) begin
        @(posedge clk);
        waited++;
        walks = 0;
        foreach (leaves[k])
          walks += model.reads_of(leaves[k]) > 0;
      end
      if (walks < 10)
        fail($sformatf("merge into every walk: %0d of 10 walks reached their held leaf", walks));

      // Take the last two entries, each followed at once by a miss of the same page
      void'(send_stream(e, va_of(pages[10])));
      void'(send_stream(c, va_of(pages[10])));
      void'(send_stream(f, va_of(pages[11])));
      void'(send_stream(d, va_of(pages[11])));
      waited = 0;
      while (walks < 12 && waited < 3000) begin
        @(posedge clk);
        waited++;
        walks = 0;
        foreach (leaves[k])
          walks += model.reads_of(leaves[k]) > 0;
      end
      if (walks < 12)
        fail($sformatf("merge into every walk: %0d of 12 walks reached their held leaf", walks));
      note($sformatf("miss: %0d walks held at their leaves", walks));

      // Miss every page of the other port's walks, both ports in the same cycles
      for (int k = 0; k < 5; k++) begin
        void'(send_stream(a, va_of(pages[9 - k])));
        void'(send_stream(b, va_of(pages[4 - k])));
      end
      wait_clk(200);
      if (queued(0) != 0 || queued(1) != 0)
        fail($sformatf("merge into every walk: %0d and %0d writes not taken by ports 0 and 1 while every walk entry was busy",
                       queued(0), queued(1)));
      else
        note("miss: every write taken with all 12 walks held");

      // Let the walks end; each leaf must have been read exactly once
      foreach (leaves[k])
        release_word(leaves[k]);
      drain(6000, "merge into every walk");
      foreach (leaves[k])
        expect_once(leaves[k], $sformatf("merge into every walk, leaf of page %h", pages[k]));
    endtask

    // Two pages of one IOTLB set, in each bank. The second page is filled either right after the first or
    // after a hit on the first, and in both orders the two pages must then stay in the set's two ways.
    task automatic two_ways_each_bank(stream_def a, stream_def b);
      bit [35:0] first;
      bit [35:0] second;
      longint mark;
      string evicted;
      string order;
      note("miss: two pages of one IOTLB set stay resident together, in each bank");
      set_traffic(0, 100, 100, 6, 24, 100);
      for (int used = 0; used < 2; used++) begin
        evicted = "";
        if (used)
          order = "after a hit on the first";
        else
          order = "right after the first";
        for (int bank = 0; bank < 4; bank++) begin
          first = {9'h0BA, 9'h021, 9'h031, 7'(7'h35 + used), 2'(bank)};
          second = {9'h0BA, 9'h022, 9'h031, 7'(7'h35 + used), 2'(bank)};
          void'(map_4k(12'h031, first));
          void'(map_4k(12'h031, second));

          // Walk both pages, with a hit on the first one between them in the second round
          void'(send_stream(a, va_of(first)));
          drain(3000, "first page of the set");
          if (used) begin
            void'(send_stream(b, va_of(first)));
            drain(3000, "hit on the first page of the set");
          end
          void'(send_stream(b, va_of(second)));
          drain(3000, "second page of the set");

          // Alternate between the two pages, which must both hit
          mark = model.reads_total;
          for (int n = 0; n < 6; n++) begin
            void'(send_stream(n % 2 ? a : b, va_of(first)));
            void'(send_stream(n % 2 ? b : a, va_of(second)));
          end
          drain(3000, "two pages of one set");
          if (model.reads_total != mark)
            evicted = {evicted, $sformatf(" %0d (%0d reads)", bank, model.reads_total - mark)};
        end
        if (evicted != "")
          fail($sformatf("two pages of one set, the second filled %s, did not both stay resident in banks%s",
                         order, evicted));
        else
          note($sformatf("miss: both pages stayed resident in every bank, the second filled %s", order));
      end
    endtask

    // Sixteen misses in separate 1 GB regions, each region's level 1 table already cached. The level 3
    // and level 2 indices are chosen so that no two cached entries share a walk cache set.
    task automatic walks_in_flight(stream_def a, stream_def b);
      bit [35:0] warm [$];
      bit [35:0] pages [$];
      longint mark;
      int peak;
      int waited;
      note("miss: independent misses keep at least 12 table reads in flight with a 32-cycle memory");
      for (int k = 0; k < 16; k++) begin
        warm.push_back({9'h0BB, 9'(9'h040 + k), 9'(9'h080 + k), 9'h011});
        pages.push_back({9'h0BB, 9'(9'h040 + k), 9'(9'h080 + k), 9'(9'h0A0 + k)});
        void'(map_4k(12'h031, warm[k]));
        void'(map_4k(12'h031, pages[k]));
      end
      set_traffic(0, 100, 100, 4, 12, 100);
      foreach (warm[k])
        void'(send_stream(k % 2 ? b : a, va_of(warm[k])));
      drain(6000, "walks in flight warm-up");

      // Send every miss at once and watch the reads outstanding
      set_traffic(0, 100, 100, 32, 32, 100);
      mark = model.reads_total;
      foreach (pages[k])
        void'(send_stream(k % 2 ? b : a, va_of(pages[k])));
      peak = 0;
      waited = 0;
      while (!idle() && waited < 4000) begin
        @(posedge clk);
        waited++;
        if (axi_outstanding > peak)
          peak = axi_outstanding;
      end
      drain(2000, "walks in flight");
      note($sformatf("miss: at most %0d table reads in flight for 16 independent misses", peak));
      if (peak < 12)
        fail($sformatf("16 independent misses kept at most %0d table reads in flight, fewer than the 12 walks", peak));
      expect_reads(mark, 16, "independent misses, each finding its level 2 entry that the warm-up walks cached");
      set_traffic(0, 100, 100, 6, 24, 100);
    endtask

    // Two walks fill entries of one level into one walk cache set within a few cycles of each other. The
    // set is empty and the tags differ, so both entries must stay cached, and a later page under either
    // entry reads only the levels below it. Sets with complementary bits are used at the shortest gap.
    task automatic fills_of_one_set(stream_def a, stream_def b);
      bit [7:0]  sets [5];
      int        gaps [5];
      bit [35:0] warm [2];
      bit [35:0] walked [2];
      bit [35:0] later [2];
      bit [51:0] held [2];
      bit [7:0]  set;
      int        gap;
      string     order;
      sets = '{8'h35, 8'hCA, 8'h59, 8'hA6, 8'h6E};
      gaps = '{0, 0, 1, 1, 2};
      set_traffic(0, 100, 100, 4, 12, 100);
      for (int level = 2; level <= 4; level++)
        for (int round = 0; round < 5; round++) begin
          set = sets[round];
          gap = gaps[round];
          note($sformatf("miss: two level %0d fills of walk cache set %h, reads released %0d cycles apart", level, set, gap));
          invalidate_all();

          // Choose the pages so that no other cached entry falls in the shared set
          for (int k = 0; k < 2; k++) begin
            case (level)
              2: begin
                warm[k] = {9'h011, 9'(9'h012 + k), 9'(9'h014 + k), 9'h000};
                walked[k] = {9'h011, 9'(9'h012 + k), {1'b0, set}, 9'(9'h001 + k)};
                later[k] = {9'h011, 9'(9'h012 + k), {1'b0, set}, 9'(9'h011 + k)};
              end
              3: begin
                warm[k] = {9'h021, 9'(9'h012 + k), 9'(9'h014 + k), 9'h000};
                walked[k] = {9'h021, {1'(k), set}, 9'(9'h016 + k), 9'(9'h001 + k)};
                later[k] = {9'h021, {1'(k), set}, 9'(9'h018 + k), 9'(9'h011 + k)};
              end
              default: begin
                warm[k] = {9'h031, 9'(9'h012 + k), 9'(9'h014 + k), 9'h000};
                walked[k] = {{1'(k), set}, 9'(9'h01C + k), 9'(9'h016 + k), 9'(9'h001 + k)};
                later[k] = {{1'(k), set}, 9'(9'h01E + k), 9'(9'h018 + k), 9'(9'h011 + k)};
              end
            endcase
            void'(map_4k(12'h031, warm[k]));
            void'(map_4k(12'h031, walked[k]));
            void'(map_4k(12'h031, later[k]));
          end

          // Fetch the contexts and cache the levels above the shared one
          for (int k = 0; k < 2; k++)
            void'(send_stream(k ? b : a, va_of(warm[k])));
          drain(3000, "one walk cache set warm-up");

          // Hold both reads of the shared level, then return them together or a few cycles apart
          for (int k = 0; k < 2; k++) begin
            held[k] = word(a, walked[k], level);
            hold_word(held[k]);
          end
          void'(send_stream(a, va_of(walked[round % 2])));
          void'(send_stream(b, va_of(walked[1 - round % 2])));
          for (int k = 0; k < 2; k++)
            wait_reads(held[k], 1, 1000, $sformatf("level %0d read of a page in the shared set", level));
          release_word(held[round % 2]);
          wait_clk(gap);
          release_word(held[1 - round % 2]);
          drain(3000, "two fills of one set");

          // Each later page finds its shared-level entry in the walk cache
          for (int k = 0; k < 2; k++) begin
            order = k == round % 2 ? "first" : "second";
            isolated(k ? b : a, later[k], level - 1,
                     $sformatf("page under the %s level %0d entry filled into set %h", order, level, set));
          end
        end
    endtask

    // Sends the writes on both ports, one per port and cycle, and returns the most AXI reads that were
    // outstanding before every write had left, and the cycles that took.
    task automatic burst_peak(stream_def a, stream_def b, bit [35:0] pages [$], int limit, string what, output int peak,
                              output int waited);
      wait_ports_empty();
      foreach (pages[k])
        void'(send_stream(k % 2 ? b : a, va_of(pages[k])));
      peak = 0;
      waited = 0;
      while (!idle() && waited < limit) begin
        @(posedge clk);
        waited++;
        if (axi_outstanding > peak)
          peak = axi_outstanding;
      end
      drain(1000, what);
      note($sformatf("region: %s, %0d writes left %0d cycles after the first, at most %0d reads outstanding",
                     what, pages.size(), waited, peak));
    endtask

    // Fails when a burst outlasts its rounds of 12 walks: the 300-cycle reads of each round and those
    // shared by all, 100 cycles a round for the walk starts, and 150 for the burst to arrive and leave.
    task automatic in_rounds(int cycles, int rounds, int reads, int shared, string what);
      int limit;
      limit = (rounds * reads + shared) * 300 + rounds * 100 + 150;
      if (cycles > limit)
        fail($sformatf("%s took %0d cycles, more than %0d for %0d rounds of 12 walks", what, cycles, limit, rounds));
    endtask

    // Misses in different 2 MB regions of one 1 GB region, with 300-cycle table reads. Each walk compares
    // VA[47:30] only until it has its level 3 pointer, and the misses that merged into it meanwhile must
    // then walk at once and not wait for its end. The same holds for 4 KB pages of one 2 MB region under
    // a cached level 2 pointer. Misses under a 1 GB leaf must all wait on the one walk that reads it.
    task automatic region_walks();
      stream_def a;
      stream_def b;
      bit [35:0] pages [$];
      longint mark;
      int peak;
      int cycles;
      a = new_stream(0, 16'h0C10, 1'b1, 20'h0_0C10, 12'h0C1, 16'h0C10);
      b = new_stream(1, 16'h0C11, 1'b0, 20'h0, 12'h0C1, 16'h0C11);
      set_traffic(0, 100, 100, 4, 12, 100);

      // Cache the contexts, the level 4 entry, and the level 3 entry and one level 2 entry of region 045
      pages.push_back({9'h0C3, 9'h045, 9'h1FF, 9'h000});
      pages.push_back({9'h0C3, 9'h045, 9'h1F0, 9'h000});
      foreach (pages[k])
        void'(map_4k(12'h0C1, pages[k]));
      void'(send_stream(a, va_of(pages[0])));
      void'(send_stream(b, va_of(pages[1])));
      drain(3000, "region warm-up");
      set_traffic(0, 100, 100, 300, 300, 100);

      note("region: 40 misses in 40 2 MB regions, level 3 pointer in the walk cache");
      pages.delete();
      for (int k = 0; k < 40; k++) begin
        pages.push_back({9'h0C3, 9'h045, 9'(k), 9'(9'h00A + k)});
        void'(map_4k(12'h0C1, pages[k]));
      end
      mark = model.reads_total;
      burst_peak(a, b, pages, 40000, "cached level 3 pointer", peak, cycles);
      if (peak < 12)
        fail($sformatf("40 misses under one cached level 3 pointer kept at most %0d reads outstanding, expected 12, one per walk entry",
                       peak));
      in_rounds(cycles, 4, 2, 0, "40 misses under a cached level 3 pointer");
      expect_reads(mark, 80, "40 misses under a cached level 3 pointer, levels 2 and 1 each");
      expect_paths_once(a, pages, "40 misses under a cached level 3 pointer");

      note("region: 24 misses of 4 KB pages in one 2 MB region, level 2 pointer in the walk cache");
      pages.delete();
      for (int k = 0; k < 24; k++) begin
        pages.push_back({9'h0C3, 9'h045, 9'h1F0, 9'(9'h001 + k * 3)});
        void'(map_4k(12'h0C1, pages[k]));
      end
      mark = model.reads_total;
      burst_peak(a, b, pages, 40000, "cached level 2 pointer", peak, cycles);
      if (peak < 12)
        fail($sformatf("24 misses under one cached level 2 pointer kept at most %0d reads outstanding, expected 12, one per walk entry",
                       peak));
      in_rounds(cycles, 2, 1, 0, "24 misses under a cached level 2 pointer");
      expect_reads(mark, 24, "24 misses under a cached level 2 pointer, level 1 each");
      expect_paths_once(a, pages, "24 misses under a cached level 2 pointer");

      note("region: 40 misses in 40 2 MB regions, level 3 pointer read from memory");
      pages.delete();
      for (int k = 0; k < 40; k++) begin
        pages.push_back({9'h0C3, 9'h046, 9'(9'h040 + k), 9'(9'h00B + k)});
        void'(map_4k(12'h0C1, pages[k]));
      end
      mark = model.reads_total;
      burst_peak(a, b, pages, 40000, "level 3 pointer from memory", peak, cycles);
      if (peak < 12)
        fail($sformatf("40 misses under one level 3 pointer read from memory kept at most %0d reads outstanding, expected 12",
                       peak));
      in_rounds(cycles, 4, 2, 1, "40 misses under a level 3 pointer read from memory");
      expect_reads(mark, 81, "40 misses under a level 3 pointer read once, levels 2 and 1 each");
      expect_paths_once(a, pages, "40 misses under a level 3 pointer read from memory");

      note("region: four misses in four 2 MB regions, sent together");
      pages.delete();
      for (int k = 0; k < 4; k++) begin
        pages.push_back({9'h0C3, 9'h045, 9'(9'h100 + k * 9), 9'h033});
        void'(map_4k(12'h0C1, pages[k]));
      end
      mark = model.reads_total;
      burst_peak(a, b, pages, 40000, "four 2 MB regions", peak, cycles);
      if (peak != 4)
        fail($sformatf("four misses in four 2 MB regions kept at most %0d reads outstanding, expected 4", peak));
      in_rounds(cycles, 1, 2, 0, "four misses in four 2 MB regions");
      expect_reads(mark, 8, "four misses in four 2 MB regions, levels 2 and 1 each");

      note("region: 40 misses in 40 2 MB regions of a 1 GB leaf");
      pages.delete();
      void'(map_large(12'h0C1, {9'h0C3, 9'h047, 9'h000, 9'h000}, 2));
      for (int k = 0; k < 40; k++)
        pages.push_back({9'h0C3, 9'h047, 9'(k * 7), 9'(9'h010 + k)});
      mark = model.reads_total;
      burst_peak(a, b, pages, 40000, "1 GB leaf", peak, cycles);
      if (peak != 1)
        fail($sformatf("40 misses under one 1 GB leaf kept at most %0d reads outstanding, expected the one walk", peak));
      in_rounds(cycles, 0, 0, 1, "40 misses under one 1 GB leaf");
      expect_reads(mark, 1, "40 misses under one 1 GB leaf, its level 3 entry once");
      set_traffic(0, 100, 100, 4, 12, 100);
    endtask

    // A replay that misses in the first cycles of another walk of its 1 GB region merges into it under
    // the wide compare. Once that walk narrows past the replay's 2 MB region, the replay must look up
    // again and walk on its own, and so leave within one walk of two 300-cycle reads after the page
    // response, not after the other walk has ended as well. The other stream's miss is sent 0 to 23
    // cycles after the response, so that its walk starts on either side of the replay's lookup.
    task automatic replay_narrows();
      stream_def s;
      stream_def t;
      bit [35:0] warm;
      bit [35:0] hole;
      bit [35:0] other;
      bit [127:0] request;
      longint left;
      int requests;
      int waited;
      int worst;
      int worst_offset;
      s = new_stream(0, 16'h0C20, 1'b0, 20'h0, 12'h0C2, 16'h0C20);
      t = new_stream(1, 16'h0C21, 1'b0, 20'h0, 12'h0C2, 16'h0C21);
      set_traffic(0, 100, 100, 4, 12, 100);

      // Cache both contexts and the level 4 and level 3 entries of the 1 GB region
      warm = {9'h0C4, 9'h045, 9'h1FF, 9'h000};
      void'(map_4k(12'h0C2, warm));
      void'(send_stream(s, va_of(warm)));
      void'(send_stream(t, va_of(warm)));
      drain(3000, "replay narrowing warm-up");
      set_traffic(0, 100, 100, 300, 300, 100);

      // Fault a page of a new 2 MB region, map it, answer, and send the other miss at each offset
      note("region: replays of faulted pages beside misses in other 2 MB regions of their 1 GB region");
      worst = 0;
      worst_offset = 0;
      for (int d = 0; d < 24; d++) begin
        hole = {9'h0C4, 9'h045, 9'(2 * d), 9'h010};
        other = {9'h0C4, 9'h045, 9'(2 * d + 1), 9'h020};
        void'(map_4k(12'h0C2, other));
        page_action[{12'h0C2, hole}] = ACT_IGNORE;
        requests = request_log.size();
        void'(send_stream(s, va_of(hole)));
        wait_until_requests(requests + 1, 3000, "replay narrowing");
        request = request_log[requests];
        wait_ports_empty();
        wait_clk(50);
        void'(map_4k(12'h0C2, hole));
        left = fab_count[0];
        respond(request, 0);
        wait_clk(d);
        void'(send_stream(t, va_of(other)));
        waited = d;
        while (fab_count[0] == left && waited < 4000) begin
          @(posedge clk);
          waited++;
        end
        drain(5000, "replay narrowing");
        if (waited > worst) begin
          worst = waited;
          worst_offset = d;
        end
      end
      note($sformatf("region: the slowest replay left %0d cycles after its response, with the other miss sent %0d cycles after it",
                     worst, worst_offset));
      if (worst > 1000)
        fail($sformatf("a replay left %0d cycles after its page response with another walk of its 1 GB region started %0d cycles after the response, expected at most 1000 for its own walk",
                       worst, worst_offset));
      set_traffic(0, 100, 100, 4, 12, 100);
    endtask

    // Maps the pages, sends the first warm-up write alone and then the others, so that their shared
    // upper levels are read once, and then sends the burst with every table read answered a fixed time
    // after its address. Returns the most reads outstanding and the cycles of the burst.
    task automatic warm_and_burst(stream_def a, stream_def b, int latency, bit [35:0] warm [$], bit [35:0] pages [$],
                                  int reads, string what, output int peak, output int cycles);
      longint mark;
      set_traffic(0, 100, 100, 4, 12, 100);
      foreach (warm[k])
        void'(map_4k(a.asid, warm[k]));
      foreach (pages[k])
        void'(map_4k(a.asid, pages[k]));
      foreach (warm[k]) begin
        void'(send_stream(k % 2 ? b : a, va_of(warm[k])));
        if (k == 0)
          drain(3000, {what, " warm-up"});
      end
      drain(5000, {what, " warm-up"});
      set_traffic(0, 100, 100, latency, latency, 100);
      mark = model.reads_total;
      burst_peak(a, b, pages, 40000, $sformatf("%s, %0d-cycle reads", what, latency), peak, cycles);
      expect_reads(mark, reads * pages.size(), what);
      expect_paths_once(a, pages, what);
      set_traffic(0, 100, 100, 4, 12, 100);
    endtask

    // A burst of misses inside one region against a burst of as many misses in different 1 GB regions
    // with the same levels cached. The region's walks must go out together, as the other burst's do,
    // once the first walk has probed the walk cache and the misses that waited on it have looked up
    // again: done at most 30 cycles later, and at most one read fewer outstanding, since that wait can
    // let the first walk's read end before the twelfth walk's read starts.
    task automatic burst_against_spread(stream_def a, stream_def b, int latency, bit [35:0] warm_same [$],
                                        bit [35:0] same [$], bit [35:0] warm_spread [$], bit [35:0] spread [$],
                                        int reads, string what);
      int peak [2];
      int cycles [2];
      warm_and_burst(a, b, latency, warm_spread, spread, reads, {what, ", different 1 GB regions"}, peak[1], cycles[1]);
      warm_and_burst(a, b, latency, warm_same, same, reads, {what, ", one region"}, peak[0], cycles[0]);
      if (peak[0] < peak[1] - 1)
        fail($sformatf("%s with %0d-cycle reads: the region's misses kept at most %0d reads outstanding, those of different 1 GB regions %0d, expected at most one fewer",
                       what, latency, peak[0], peak[1]));
      if (cycles[0] > cycles[1] + 30)
        fail($sformatf("%s with %0d-cycle reads: the region's misses took %0d cycles, those of different 1 GB regions %0d, expected at most 30 more",
                       what, latency, cycles[0], cycles[1]));
    endtask

    // Bursts of 40 misses with 20- and 50-cycle reads: in 40 2 MB regions of one 1 GB region under a
    // cached level 3 pointer (two reads a walk), and in one 2 MB region under a cached level 2 pointer
    // (one read a walk), each against 40 different 1 GB regions with the same levels cached.
    task automatic region_bursts();
      stream_def a;
      stream_def b;
      bit [35:0] warm_same [$];
      bit [35:0] same [$];
      bit [35:0] warm_spread [$];
      bit [35:0] spread [$];
      int latency;
      a = new_stream(0, 16'h0C30, 1'b0, 20'h0, 12'h0C3, 16'h0C30);
      b = new_stream(1, 16'h0C31, 1'b0, 20'h0, 12'h0C3, 16'h0C31);
      for (int round = 0; round < 3; round++) begin
        latency = round == 1 ? 50 : 20;
        warm_same.delete();
        same.delete();
        warm_spread.delete();
        spread.delete();
        if (round < 2) begin
          warm_same.push_back({9'(9'h0C7 + 2 * round), 9'h045, 9'h1FF, 9'h000});
          for (int k = 0; k < 40; k++) begin
            same.push_back({9'(9'h0C7 + 2 * round), 9'h045, 9'(k), 9'(9'h00A + k)});
            warm_spread.push_back({9'(9'h0C8 + 2 * round), 9'(9'h040 + k), 9'h1FF, 9'h000});
            spread.push_back({9'(9'h0C8 + 2 * round), 9'(9'h040 + k), 9'(k), 9'(9'h00A + k)});
          end
          burst_against_spread(a, b, latency, warm_same, same, warm_spread, spread, 2,
                               "40 misses in 2 MB regions under a cached level 3 pointer");
        end else begin
          warm_same.push_back({9'h0CB, 9'h045, 9'h010, 9'h1FF});
          for (int k = 0; k < 40; k++) begin
            same.push_back({9'h0CB, 9'h045, 9'h010, 9'(9'h001 + k * 3)});
            warm_spread.push_back({9'h0CC, 9'(9'h040 + k), 9'(9'h010 + k), 9'h1FF});
            spread.push_back({9'h0CC, 9'(9'h040 + k), 9'(9'h010 + k), 9'(9'h00A + k)});
          end
          burst_against_spread(a, b, latency, warm_same, same, warm_spread, spread, 1,
                               "40 misses of 4 KB pages under a cached level 2 pointer");
        end
      end
      evicted_level3(a, b);
    endtask

    task automatic test_region_walks();
      start(CTX_BASE_MAIN);
      region_walks();
      replay_narrows();
      check_counters("region_walks");
    endtask

    // A walk of region G that finds its level 2 pointer in the walk cache has never read level 3, yet
    // misses in other 2 MB regions of G then start below level 3. With G's level 3 entry evicted from
    // the walk cache (by level 3 fills of six other 1 GB regions into its set), those walks all need
    // that entry: one reads it, and the others must take it from the walk cache once that read ends,
    // not read it one after another. With 300-cycle reads the burst must end within its three reads
    // (levels 3, 2 and 1) plus 300 cycles, and read G's level 3 entry once.
    task automatic evicted_level3(stream_def a, stream_def b);
      bit [35:0] warm [$];
      bit [35:0] pages [$];
      bit [35:0] first;
      bit [51:0] level3;
      longint mark;
      longint level3_mark;
      int waited;
      int peak;
      set_traffic(0, 100, 100, 4, 12, 100);
      warm.push_back({9'h0CD, 9'h045, 9'h1F0, 9'h000});
      for (int k = 0; k < 6; k++)
        warm.push_back({9'(9'h0D0 + k), 9'h045, 9'(9'h1A0 + k), 9'h000});
      foreach (warm[k]) begin
        void'(map_4k(a.asid, warm[k]));
        void'(send_stream(a, va_of(warm[k])));
        drain(3000, "evicted level 3 warm-up");
      end
      first = {9'h0CD, 9'h045, 9'h1F0, 9'h00A};
      void'(map_4k(a.asid, first));
      for (int k = 1; k <= 11; k++) begin
        pages.push_back({9'h0CD, 9'h045, 9'(k), 9'(9'h00B + k)});
        void'(map_4k(a.asid, pages[k - 1]));
      end
      level3 = word(a, first, 3);
      level3_mark = model.reads_of(level3);
      set_traffic(0, 100, 100, 300, 300, 100);
      mark = model.reads_total;
      void'(send_stream(a, va_of(first)));
      wait_clk(10);
      foreach (pages[k])
        void'(send_stream(k % 2 ? b : a, va_of(pages[k])));
      waited = 10;
      peak = 0;
      while (!idle() && waited < 20000) begin
        @(posedge clk);
        waited++;
        if (axi_outstanding > peak)
          peak = axi_outstanding;
      end
      drain(1000, "evicted level 3");
      note($sformatf("region: 11 misses beside a walk that hit its level 2 pointer, level 3 evicted: %0d cycles, at most %0d reads outstanding, level 3 entry read %0d times",
                     waited, peak, model.reads_of(level3) - level3_mark));
      if (model.reads_of(level3) - level3_mark == 0)
        fail("the warm-up left level 3 of the region in the walk cache, so the case does not test its eviction");
      if (model.reads_of(level3) - level3_mark > 1)
        fail($sformatf("the level 3 entry of the region was read %0d times by the burst, expected once",
                       model.reads_of(level3) - level3_mark));
      if (waited > 3 * 300 + 300)
        fail($sformatf("11 misses beside a walk that hit its level 2 pointer took %0d cycles with level 3 evicted, expected at most %0d for three reads",
                       waited, 3 * 300 + 300));
      expect_reads(mark, 1 + 1 + 11 * 2, "11 misses beside a walk that hit its level 2 pointer, level 3 evicted");
      set_traffic(0, 100, 100, 4, 12, 100);
    endtask

    task automatic test_region_bursts();
      start(CTX_BASE_MAIN);
      region_bursts();
      check_counters("region_bursts");
    endtask

    // Random mix of streams and pages

    stream_def mix_streams [$];
    bit [35:0] mix_pages [4][$];
    bit [11:0] mix_asids [4];
    int        mix_bad_percent;

    task automatic build_mix(bit errors);
      stream_def s;
      bit [35:0] vpn;
      bit [8:0]  top;
      mix_streams.delete();
      for (int a = 0; a < 4; a++) begin
        mix_asids[a] = 12'h0A1 + 12'(a * 3);
        mix_pages[a].delete();
        top = 9'h081 + 9'(a * 17);
        for (int k = 0; k < 10; k++) begin
          vpn = {top, 9'h011, 9'h0C2, 9'(k * 5 + random.below(5))};
          void'(map_4k(mix_asids[a], vpn));
          mix_pages[a].push_back(vpn);
        end
        void'(map_large(mix_asids[a], {top, 9'h011, 9'h0C3, 9'h000}, 1));
        mix_pages[a].push_back({top, 9'h011, 9'h0C3, 9'(random.next())});
        mix_pages[a].push_back({top, 9'h011, 9'h0C3, 9'(random.next())});
        void'(map_large(mix_asids[a], {top, 9'h012, 18'h0}, 2));
        mix_pages[a].push_back({top, 9'h012, 18'(random.next())});
        mix_pages[a].push_back({top, 9'h012, 18'(random.next())});
        for (int k = 0; k < 3; k++)
          mix_pages[a].push_back({top, 9'h011, 9'h0C2, 9'(9'h100 + k * 7)});
        mix_pages[a].push_back({top, 9'h013, 9'h001, 9'h002});
        vpn = {top, 9'h011, 9'h0C2, 9'h150};
        void'(model.map_page(root_of(mix_asids[a]), {16'd0, vpn, 12'd0}, 0, page_frame(mix_asids[a], vpn), 1'b0, cycle));
        mix_pages[a].push_back(vpn);
        vpn = {top, 9'h011, 9'h0C4, 9'h001};
        void'(map_4k(mix_asids[a], vpn));
        void'(model.set_entry(root_of(mix_asids[a]), {16'd0, vpn, 12'd0}, 2,
                              model.read_now(word_of_asid(mix_asids[a], vpn, 2)) | 64'h20, cycle));
        mix_pages[a].push_back(vpn);
        if (a == 1)
          page_action[{mix_asids[a], top, 9'h011, 9'h0C2, 9'h100}] = ACT_FAIL;
        if (a == 2)
          page_action[{mix_asids[a], top, 9'h011, 9'h0C2, 9'h107}] = ACT_INVALID;
        if (a == 3)
          page_action[{mix_asids[a], top, 9'h011, 9'h0C2, 9'h10E}] = ACT_SUCCESS_ONLY;
        if (errors) begin
          vpn = {top, 9'h011, 9'h0C5, 9'h003};
          void'(map_4k(mix_asids[a], vpn));
          void'(model.set_entry_error(root_of(mix_asids[a]), {16'd0, vpn, 12'd0}, 1 + a % 2, 1'b1, cycle));
          mix_pages[a].push_back(vpn);
        end
      end
      for (int i = 0; i < 12; i++) begin
        s = new_stream(i % 2, 16'h0800 + 16'(i * 5), i % 3 != 0, 20'(random.next()), mix_asids[i % 4], 16'h4000 + 16'(i * 17));
        mix_streams.push_back(s);
      end
      model.set_context(mix_streams[10].key(), 1'b0, mix_streams[10].root, mix_streams[10].asid, 16'h0, 11'd0, 48'd0, cycle);
      model.set_context(mix_streams[11].key(), 1'b1, mix_streams[11].root, mix_streams[11].asid, mix_streams[11].domain,
                        11'h004, 48'd0, cycle);
      if (errors)
        model.set_context_error(mix_streams[9].key(), 1, 1'b1, cycle);
    endtask

    function bit [51:0] word_of_asid(bit [11:0] asid, bit [35:0] vpn, int level);
      return model.word_of(root_of(asid), {16'd0, vpn, 12'd0}, level);
    endfunction

    function int asid_index(bit [11:0] asid);
      for (int a = 0; a < 4; a++)
        if (mix_asids[a] == asid)
          return a;
      return 0;
    endfunction

    task automatic random_traffic(int count, int depth, int stream_limit);
      int sent;
      int pick;
      stream_def s;
      bit [63:0] va;
      sent = 0;
      while (sent < count) begin
        for (int p = 0; p < 2; p++)
          if (rp_queue[p].size() < depth && random.chance(70) && sent < count) begin
            pick = random.below(stream_limit / 2) * 2 + p;
            s = mix_streams[pick];
            if (random.below(100) < mix_bad_percent)
              va = {16'(random.range(1, 65535)), 48'(random.next())};
            else
              va = va_of(mix_pages[asid_index(s.asid)][random.below(mix_pages[asid_index(s.asid)].size())]);
            void'(send_stream(s, va));
            sent++;
          end
        @(posedge clk);
      end
    endtask

    // Per-stream order under mixed hits, misses and faults

    task automatic test_order();
      stream_def hits [2];
      bit [35:0] hit_pages [$];
      stream_def u;
      bit [35:0] held_page;
      bit [51:0] address;
      start(CTX_BASE_MAIN);
      set_traffic(0, 100, 100, 4, 12, 100);

      set_traffic(10, 80, 90, 4, 40, 80);
      mix_bad_percent = 2;
      build_mix(1'b0);
      note("order: random hits, misses and faults on 12 streams");
      random_traffic(2000, 6, 12);
      drain(40000, "random mix");
      check_counters("random mix");
      set_traffic(0, 100, 100, 4, 12, 100);
      for (int k = 0; k < 8; k++) begin
        hit_pages.push_back(vpn_in(9'h0D4, k, k % 4));
        void'(map_4k(12'h0C2, hit_pages[k]));
      end
      for (int p = 0; p < 2; p++) begin
        hits[p] = new_stream(p, 16'h0D10 + 16'(p), 1'b1, 20'h0_0D10, 12'h0C2, 16'h0D10);
        hit_rate(hits[p], hit_pages, 0.95, "order: hits after the random mix");
      end
      hit_pages.delete();

      set_traffic(0, 100, 100, 4, 12, 100);
      note("order: a write with address bits 63:48 set, alone, behind a miss, and parked behind a fault");
      u = new_stream(0, 16'h0C71, 1'b1, 20'h0_0C71, 12'h0C7, 16'h0C71);
      void'(send_stream(u, 64'h0003_0000_0000_1000 | 64'(random.next())));
      drain(2000, "address fault with a context miss");
      held_page = {9'h0C7, 9'h001, 9'h002, 9'h003};
      void'(map_4k(12'h0C7, held_page));
      address = word(u, held_page, 1);
      hold_word(address);
      void'(send_stream(u, va_of(held_page)));
      void'(send_stream(u, 64'h7001_0000_0000_2000 | 64'(random.next())));
      wait_reads(address, 1, 500, "held miss");
      wait_clk(30);
      release_word(address);
      drain(2000, "address fault behind a miss");
      void'(send_stream(u, va_of({9'h0C7, 9'h001, 9'h002, 9'h0F3})));
      void'(send_stream(u, 64'h0010_0000_0000_3000 | 64'(random.next())));
      void'(send_stream(u, va_of(held_page)));
      drain(3000, "address fault parked behind a fault");
      check_counters("address faults");


      check_counters("order");
    endtask

    // One port's miss flood while the other port hits

    task automatic miss_flood();
      stream_def flood [4];
      stream_def hits [4];
      bit [35:0] flood_pages [$];
      bit [35:0] hit_pages [$];
      longint t0;
      longint n0;
      real rate;
      note("backpressure: miss flood on port 0 while port 1 hits");
      for (int i = 0; i < 4; i++) begin
        flood[i] = new_stream(0, 16'h0C00 + 16'(i), 1'b1, 20'h0_0C00 + 20'(i), 12'h0C1, 16'h0C00 + 16'(i));
        hits[i] = new_stream(1, 16'h0D00 + 16'(i), 1'b0, 20'h0, 12'h0C2, 16'h0D00 + 16'(i));
      end
      for (int k = 0; k < 400; k++) begin
        flood_pages.push_back({9'h0C5, 9'h021, 9'(9'h010 + k / 128), 9'((k % 128) * 4 + k % 2)});
        void'(map_4k(12'h0C1, flood_pages[k]));
      end
      for (int k = 0; k < 32; k++) begin
        hit_pages.push_back(vpn_in(9'h0D3, k, 2 + k % 2));
        void'(map_4k(12'h0C2, hit_pages[k]));
      end
      set_traffic(0, 100, 100, 4, 12, 100);
      void'(send_stream(flood[0], va_of(flood_pages[0])));
      foreach (hit_pages[k])
        void'(send_stream(hits[k % 4], va_of(hit_pages[k])));
      drain(6000, "flood warm-up");
      for (int n = 0; n < 400; n++)
        void'(send_stream(hits[random.below(4)], va_of(hit_pages[random.below(32)])));
      wait_clk(50);
      t0 = cycle;
      n0 = accepted_count[1];
      wait_clk(300);
      rate = real'(accepted_count[1] - n0) / real'(cycle - t0);
      note($sformatf("backpressure: hitting port alone takes %0.3f writes per cycle", rate));
      drain(3000, "hits alone");
      set_traffic(0, 100, 100, 60, 120, 100);
      for (int k = 1; k < 400; k++)
        void'(send_stream(flood[k % 4], va_of(flood_pages[k])));
      for (int n = 0; n < 1400; n++)
        void'(send_stream(hits[random.below(4)], va_of(hit_pages[random.below(32)])));
      wait_clk(150);
      t0 = cycle;
      n0 = accepted_count[1];
      wait_clk(800);
      rate = real'(accepted_count[1] - n0) / real'(cycle - t0);
      note($sformatf("backpressure: hitting port took %0.3f writes per cycle during the flood, the flooding port %0d writes queued",
                     rate, queued(0)));
      if (queued(0) == 0)
        fail("the miss flood did not back up port 0");
      if (rate < 0.9)
        fail($sformatf("hitting port slowed to %0.3f writes per cycle during the other port's miss flood", rate));
      set_traffic(0, 100, 100, 4, 12, 100);
      drain(20000, "miss flood");
    endtask

    // Back-pressure on every output

    task automatic test_backpressure();
      int phase;
      start(CTX_BASE_MAIN);
      miss_flood();
      mix_bad_percent = 3;
      interleave_percent = 60;
      build_mix(1'b1);
      for (phase = 0; phase < 4; phase++) begin
        case (phase)
          0: set_traffic(20, 40, 30, 1, 60, 25);
          1: set_traffic(5, 15, 60, 10, 30, 60);
          2: set_traffic(30, 70, 10, 1, 8, 10);
          default: set_traffic(0, 50, 50, 1, 90, 50);
        endcase
        fab_ready_percent[phase % 2] = 100 - fab_ready_percent[phase % 2];
        note($sformatf("backpressure: phase %0d, fabric ready %0d%% and %0d%%, arready %0d%%, prq ready %0d%%",
                       phase, fab_ready_percent[0], fab_ready_percent[1], arready_percent, prq_ready_percent));
        fork
          random_traffic(700, 5, 12);
          begin
            for (int stall = 0; stall < 6; stall++) begin
              wait_clk(random.range(40, 160));
              fab_stall_until[random.below(2)] = cycle + random.range(20, 120);
            end
          end
        join
      end
      drain(60000, "back-pressure");
      check_counters("backpressure");
    endtask

    // Page faults, responses and replay

    // Sends a write that faults and waits for the page request; returns its index in the request log.
    task automatic fault_and_wait(stream_def s, bit [35:0] vpn, int limit, string what, output int index);
      int count;
      count = request_log.size();
      void'(send_stream(s, va_of(vpn)));
      wait_until_requests(count + 1, limit, what);
      index = request_log.size() - 1;
    endtask

    function void expect_request(int index, bit [15:0] rid, bit [35:0] vpn, int reason, int level, string what);
      bit [127:0] m;
      if (index < 0 || index >= request_log.size()) begin
        fail($sformatf("%s: no page request", what));
        return;
      end
      m = request_log[index];
      if (m[51:36] != rid || m[35:0] != vpn || m[105:104] != 2'(reason) || m[107:106] != 2'(level - 1))
        fail($sformatf("%s: page request for rid %h page %h reason %0d level %0d, expected rid %h page %h reason %0d level %0d",
                       what, m[51:36], m[35:0], m[105:104], m[107:106] + 1, rid, vpn, reason, level));
    endfunction

    task automatic test_fault();
      stream_def g;
      stream_def h;
      stream_def z;
      stream_def i5;
      stream_def nine [9];
      stream_def k1;
      stream_def k2;
      bit [35:0] vpn;
      bit [35:0] hit;
      bit [35:0] pages [$];
      bit [51:0] address;
      bit [63:0] response;
      bit [127:0] pending;
      int index;
      int count;
      int waited;
      int first_response;
      longint accepted;
      longint taken;
      start(CTX_BASE_MAIN);
      set_traffic(0, 100, 100, 4, 14, 100);
      response_delay_min = 2;
      response_delay_max = 12;
      g = new_stream(0, 16'h0901, 1'b1, 20'h0_0901, 12'h091, 16'h0901);
      hit = {9'h011, 9'h021, 9'h031, 9'h041};
      void'(map_4k(12'h091, hit));
      isolated(g, hit, 5, "fault: warm page");

      note("fault: a missing entry at each level, then each reason");
      fault_and_wait(g, {9'h0F1, 9'h001, 9'h002, 9'h003}, 2000, "level 4", index);
      expect_request(index, g.rid, {9'h0F1, 9'h001, 9'h002, 9'h003}, 0, 4, "level 4");
      void'(map_4k(12'h091, {9'h011, 9'h0A0, 9'h002, 9'h003}));
      fault_and_wait(g, {9'h011, 9'h0A1, 9'h002, 9'h003}, 2000, "level 3", index);
      expect_request(index, g.rid, {9'h011, 9'h0A1, 9'h002, 9'h003}, 0, 3, "level 3");
      fault_and_wait(g, {9'h011, 9'h021, 9'h0B1, 9'h003}, 2000, "level 2", index);
      expect_request(index, g.rid, {9'h011, 9'h021, 9'h0B1, 9'h003}, 0, 2, "level 2");
      fault_and_wait(g, {9'h011, 9'h021, 9'h031, 9'h0C1}, 2000, "level 1", index);
      expect_request(index, g.rid, {9'h011, 9'h021, 9'h031, 9'h0C1}, 0, 1, "level 1");
      vpn = {9'h011, 9'h021, 9'h031, 9'h0C5};
      void'(model.map_page(g.root, {16'd0, vpn, 12'd0}, 0, page_frame(12'h091, vpn), 1'b0, cycle));
      fault_and_wait(g, vpn, 2000, "read-only 4 KB leaf", index);
      expect_request(index, g.rid, vpn, 1, 1, "read-only 4 KB leaf");
      vpn = {9'h011, 9'h021, 9'h0D0, 9'h005};
      void'(model.map_page(g.root, {16'd0, vpn, 12'd0}, 1, page_frame(12'h091, vpn), 1'b0, cycle));
      fault_and_wait(g, vpn, 2000, "read-only 2 MB leaf", index);
      expect_request(index, g.rid, vpn, 1, 2, "read-only 2 MB leaf");
      vpn = {9'h011, 9'h0A2, 9'h007, 9'h009};
      void'(map_4k(12'h091, vpn));
      void'(model.set_entry(g.root, {16'd0, vpn, 12'd0}, 2, model.read_now(word(g, vpn, 2)) | 64'h20, cycle));
      fault_and_wait(g, vpn, 2000, "reserved bit in a level 2 pointer", index);
      expect_request(index, g.rid, vpn, 2, 2, "reserved bit in a level 2 pointer");
      vpn = {9'h0F3, 9'h004, 9'h005, 9'h006};
      void'(map_4k(12'h091, vpn));
      void'(model.set_entry(g.root, {16'd0, vpn, 12'd0}, 4, model.read_now(word(g, vpn, 4)) | 64'h80, cycle));
      fault_and_wait(g, vpn, 2000, "leaf bit at level 4", index);
      expect_request(index, g.rid, vpn, 2, 4, "leaf bit at level 4");
      vpn = {9'h011, 9'h021, 9'h0D2, 9'h000};
      void'(map_large(12'h091, vpn, 1));
      void'(model.set_entry(g.root, {16'd0, vpn, 12'd0}, 2, model.read_now(word(g, vpn, 2)) | 64'h1000, cycle));
      fault_and_wait(g, vpn, 2000, "reserved PA bit in a 2 MB leaf", index);
      expect_request(index, g.rid, vpn, 2, 2, "reserved PA bit in a 2 MB leaf");
      vpn = {9'h011, 9'h021, 9'h031, 9'h0C9};
      void'(map_4k(12'h091, vpn));
      void'(model.set_entry(g.root, {16'd0, vpn, 12'd0}, 1, model.read_now(word(g, vpn, 1)) | 64'h80, cycle));
      fault_and_wait(g, vpn, 2000, "leaf bit at level 1", index);
      expect_request(index, g.rid, vpn, 2, 1, "leaf bit at level 1");
      drain(3000, "faults at each level");

      note("fault: refused and invalid responses fault every parked write, older and younger");
      for (int code = 1; code <= 3; code++) begin
        vpn = {9'h011, 9'h021, 9'h031, 9'(9'h0E0 + code)};
        page_action[{12'h091, vpn}] = code == 1 ? ACT_INVALID : ACT_FAIL;
        void'(send_stream(g, va_of(hit)));
        void'(send_stream(g, va_of(vpn)));
        for (int n = 0; n < 4; n++)
          void'(send_stream(g, va_of(hit)));
        drain(3000, $sformatf("refused response %0d", code));
      end
      for (int pass = 0; pass < 2; pass++) begin
        vpn = {9'h011, 9'h021, 9'h031, 9'(9'h0F0 + pass)};
        pages.delete();
        pages.push_back({9'h011, 9'h021, 9'h031, 9'(9'h0F8 + pass)});
        void'(map_4k(12'h091, pages[0]));
        page_action[{12'h091, vpn}] = pass == 0 ? ACT_FAIL : ACT_MAP;
        address = word(g, pages[0], 1);
        hold_word(address);
        void'(send_stream(g, va_of(pages[0])));
        wait_reads(address, 1, 500, "held older write");
        count = response_log.size();
        void'(send_stream(g, va_of(vpn)));
        void'(send_stream(g, va_of(hit)));
        waited = 0;
        while (response_log.size() == count && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        wait_clk(10);
        release_word(address);
        drain(3000, pass == 0 ? "older write parked by a refused stream" : "older write parked and replayed");
      end

      note("fault: unmatched, repeated and early responses");
      response = '0;
      response[2:0] = 3'd5;
      response[20:5] = g.rid;
      response[40:21] = g.pasid;
      response[41] = g.pv;
      prs_queue.push_back(response);
      vpn = {9'h011, 9'h021, 9'h031, 9'h1A0};
      page_action[{12'h091, vpn}] = ACT_IGNORE;
      fault_and_wait(g, vpn, 2000, "ignored request", index);
      pending = request_log[index];
      wait_clk(20);
      response = '0;
      response[2:0] = pending[75:73];
      response[20:5] = g.rid ^ 16'h0100;
      response[40:21] = g.pasid;
      response[41] = g.pv;
      prs_queue.push_back(response);
      response[20:5] = g.rid;
      response[40:21] = g.pasid ^ 20'h00010;
      prs_queue.push_back(response);
      response[40:21] = g.pasid;
      response[41] = !g.pv;
      prs_queue.push_back(response);
      response[41] = g.pv;
      response[2:0] = pending[75:73] + 3'd1;
      prs_queue.push_back(response);
      wait_clk(30);
      if (!stream_inside(g))
        fail("a write left after responses that match no slot");
      void'(repair(pending));
      respond(pending, 0);
      respond(pending, 0);
      drain(3000, "unmatched and repeated responses");
      vpn = {9'h011, 9'h021, 9'h031, 9'h1A4};
      prq_ready_percent = 0;
      void'(send_stream(g, va_of(vpn)));
      waited = 0;
      while (!prq_valid && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (!prq_valid)
        fail("no page request offered for the early-response case");
      pending = prq_data;
      respond(pending, 0);
      wait_clk(20);
      prq_ready_percent = 100;
      drain(3000, "response ahead of its request");
      duplicate_responses = 1;
      fault_and_wait(g, {9'h011, 9'h021, 9'h031, 9'h1A8}, 2000, "repeated response", index);
      drain(3000, "repeated response");
      duplicate_responses = 0;
      vpn = {9'h011, 9'h021, 9'h031, 9'h1AC};
      page_action[{12'h091, vpn}] = ACT_SUCCESS_ONLY;
      void'(send_stream(g, va_of(vpn)));
      void'(send_stream(g, va_of(hit)));
      drain(3000, "success without mapping");
      check_counters("responses");

      note("fault: one stream parks more than 256 writes");
      h = new_stream(0, 16'h0920, 1'b0, 20'h0, 12'h092, 16'h0920);
      z = new_stream(1, 16'h0921, 1'b1, 20'h0_0921, 12'h092, 16'h0921);
      pages.delete();
      for (int k = 0; k < 16; k++) begin
        pages.push_back({9'h021, 9'h031, 9'h041, 9'(k * 3)});
        void'(map_4k(12'h092, pages[k]));
        void'(send_stream(h, va_of(pages[k])));
      end
      drain(3000, "store flood warm-up");
      software_hold = 1;
      vpn = {9'h021, 9'h031, 9'h041, 9'h1FF};
      void'(send_stream(h, va_of(vpn)));
      for (int n = 0; n < 300; n++)
        void'(send_stream(h, va_of(pages[n % 16])));
      for (int n = 0; n < 40; n++)
        void'(send_stream(z, va_of(pages[n % 16])));
      accepted = accepted_count[0];
      taken = accepted_count[0];
      waited = 0;
      while (waited < 3000) begin
        wait_clk(50);
        waited += 50;
        if (accepted_count[0] == accepted)
          break;
        accepted = accepted_count[0];
      end
      note($sformatf("fault: port 0 stalled after taking %0d more writes of the parked stream, %0d still queued",
                     accepted_count[0] - taken, queued(0)));
      if (queued(0) == 0)
        fail("the parked stream never filled the descriptor store");
      software_hold = 0;
      drain(12000, "store flood");

      note("fault: one stream faulting on several pages in turn");
      i5 = new_stream(1, 16'h0930, 1'b1, 20'h0_0930, 12'h093, 16'h0930);
      void'(map_4k(12'h093, {9'h031, 9'h041, 9'h051, 9'h000}));
      isolated(i5, {9'h031, 9'h041, 9'h051, 9'h000}, 5, "several pages warm-up");
      count = request_log.size();
      void'(send_stream(i5, va_of({9'h031, 9'h041, 9'h051, 9'h000})));
      for (int k = 1; k <= 4; k++) begin
        void'(send_stream(i5, va_of({9'h031, 9'h041, 9'h051, 9'(k * 11)})));
        void'(send_stream(i5, va_of({9'h031, 9'h041, 9'h051, 9'h000})));
      end
      drain(6000, "several pages");
      if (request_log.size() - count != 4)
        fail($sformatf("four missing pages of one stream gave %0d page requests, expected 4", request_log.size() - count));
      for (int i = count + 1; i < request_log.size(); i++)
        if (request_log[i][75:73] != request_log[count][75:73])
          fail("a parked stream changed its group index between page requests");

      note("fault: nine streams faulting at once");
      for (int j = 0; j < 9; j++) begin
        nine[j] = new_stream(j % 2, 16'h0940 + 16'(j), j[0], 20'h0_0940 + 20'(j), 12'h094, 16'h0940 + 16'(j));
        void'(map_4k(12'h094, {9'h041, 9'h051, 9'h061, 9'(j)}));
      end
      for (int j = 0; j < 9; j++)
        void'(send_stream(nine[j], va_of({9'h041, 9'h051, 9'h061, 9'(j)})));
      drain(4000, "nine streams warm-up");
      software_hold = 1;
      count = request_log.size();
      first_response = response_log.size();
      for (int j = 0; j < 9; j++) begin
        void'(send_stream(nine[j], va_of({9'h041, 9'h051, 9'h061, 9'(9'h100 + j * 3)})));
        void'(send_stream(nine[j], va_of({9'h041, 9'h051, 9'h061, 9'(j)})));
      end
      wait_until_requests(count + 8, 3000, "nine streams");
      wait_clk(300);
      if (request_log.size() != count + 8)
        fail($sformatf("%0d page requests with eight slots held, expected 8", request_log.size() - count));
      for (int a = count; a < request_log.size(); a++)
        for (int b = a + 1; b < request_log.size(); b++)
          if (request_log[a][75:73] == request_log[b][75:73])
            fail("two held slots share a group index");
      software_hold = 0;
      drain(6000, "nine streams");
      if (request_log.size() != count + 9)
        fail($sformatf("nine faulting streams gave %0d page requests, expected 9", request_log.size() - count));
      else if (request_time[count + 8] <= request_time[count])
        fail("the ninth page request went out before any slot could free");

      note("fault: two streams of one ASID faulting on one page");
      k1 = new_stream(0, 16'h0951, 1'b0, 20'h0, 12'h095, 16'h0951);
      k2 = new_stream(1, 16'h0952, 1'b1, 20'h0_0952, 12'h095, 16'h1952);
      void'(map_4k(12'h095, {9'h051, 9'h061, 9'h071, 9'h000}));
      void'(send_stream(k1, va_of({9'h051, 9'h061, 9'h071, 9'h000})));
      void'(send_stream(k2, va_of({9'h051, 9'h061, 9'h071, 9'h000})));
      drain(3000, "shared page warm-up");
      vpn = {9'h051, 9'h061, 9'h071, 9'h0AA};
      address = word(k1, vpn, 1);
      software_hold = 1;
      count = request_log.size();
      send_pair(k1, va_of(vpn), k2, va_of(vpn));
      void'(send_stream(k1, va_of(vpn)));
      wait_until_requests(count + 2, 3000, "shared faulting page");
      if (model.reads_of(address) != 1)
        fail($sformatf("the shared faulting page was walked %0d times, expected once", model.reads_of(address)));
      if (request_log[count][75:73] == request_log[count + 1][75:73] || request_log[count][51:36] == request_log[count + 1][51:36])
        fail("the two streams on one faulting walk did not get a slot each");
      software_hold = 0;
      drain(3000, "shared faulting page");
      replay_meets_walk();
      for (int port = 0; port < 2; port++) begin
        fault_behind_walk(port);
        park_while_moving(port);
      end
      foreign_responses();
      replay_turns();
      slot_free_cases();
      check_counters("fault");
    endtask

    // A write faults while an older write of its stream still waits on its own walk. Writes of another
    // stream fill the entries below the older write and leave before the younger write arrives, so that
    // the older write takes each entry of the port's share in turn.
    task automatic fault_behind_walk(int port);
      stream_def s;
      stream_def filler;
      bit [35:0] older;
      bit [35:0] younger;
      bit [35:0] filler_page;
      bit [35:0] filler_warm;
      bit [51:0] older_leaf;
      bit [51:0] filler_leaf;
      int count;
      int waited;
      note($sformatf("fault: a write faults while an older write of its stream still walks, port %0d", port));
      s = new_stream(port, 16'h0970 + 16'(port), port[0], 20'h0_0970, 12'h097, 16'h0970 + 16'(port));
      filler = new_stream(port, 16'h0972 + 16'(port), 1'b1, 20'h0_0972, 12'h097, 16'h0972 + 16'(port));
      older = {9'h071, 9'(9'h010 + port), 9'h021, 9'h000};
      younger = {9'h071, 9'(9'h018 + port), 9'h022, 9'h000};
      filler_warm = {9'h072, 9'(port), 9'h023, 9'h000};

      // Warm the contexts and the level 1 tables of every page
      void'(map_4k(12'h097, older));
      void'(map_4k(12'h097, younger));
      void'(map_4k(12'h097, filler_warm));
      void'(send_stream(s, va_of(older)));
      void'(send_stream(s, va_of(younger)));
      void'(send_stream(filler, va_of(filler_warm)));
      drain(3000, "fault behind a walk warm-up");

      for (int entry = 0; entry < 12; entry++) begin
        older[8:0] = 9'(9'h020 + entry);
        younger[8:0] = 9'(9'h020 + entry);
        older_leaf = map_4k(12'h097, older);
        void'(unmap_leaf(s, younger));
        software_hold = 1;
        count = request_log.size();

        // Hold a walk of the other stream with hits of that stream queued behind it
        if (entry > 0) begin
          filler_page = {filler_warm[35:9], 9'(9'h020 + entry)};
          filler_leaf = map_4k(12'h097, filler_page);
          hold_word(filler_leaf);
          void'(send_stream(filler, va_of(filler_page)));
          for (int n = 1; n < entry; n++)
            void'(send_stream(filler, va_of(filler_warm)));
          wait_reads(filler_leaf, 1, 1000, "walk of the other stream");
          wait_ports_empty();
          wait_clk(10);
        end

        // Hold the older write's walk, let the other stream leave, then send the faulting write
        hold_word(older_leaf);
        void'(send_stream(s, va_of(older)));
        wait_reads(older_leaf, 1, 1000, "walk of the older write");
        if (entry > 0) begin
          release_word(filler_leaf);
          waited = 0;
          while (stream_inside(filler) && waited < 1000) begin
            @(posedge clk);
            waited++;
          end
        end
        void'(send_stream(s, va_of(younger)));
        wait_until_requests(count + 1, 2000, $sformatf("page request while an older write walks, %0d writes before it",
                                                       entry));
        expect_request(count, s.rid, younger, 0, 1, "page request while an older write walks");

        // The older write is parked with its stream, so it waits for the response
        release_word(older_leaf);
        if (entry == 0) begin
          wait_clk(200);
          if (writes_inside(s) != 2)
            fail($sformatf("port %0d: %0d of two writes of a parked stream are inside before its page response",
                           port, writes_inside(s)));
        end
        software_hold = 0;
        drain(3000, "fault behind a walk");
      end

      // Keep the other stream's walk held as well, so that the two writes stand behind its entries
      for (int entry = 1; entry < 11; entry++) begin
        older[8:0] = 9'(9'h040 + entry);
        younger[8:0] = 9'(9'h040 + entry);
        older_leaf = map_4k(12'h097, older);
        void'(unmap_leaf(s, younger));
        software_hold = 1;
        count = request_log.size();

        // Hold a walk of the other stream with hits of that stream queued behind it
        filler_page = {filler_warm[35:9], 9'(9'h040 + entry)};
        filler_leaf = map_4k(12'h097, filler_page);
        hold_word(filler_leaf);
        void'(send_stream(filler, va_of(filler_page)));
        for (int n = 1; n < entry; n++)
          void'(send_stream(filler, va_of(filler_warm)));
        wait_reads(filler_leaf, 1, 1000, "held walk of the other stream");
        wait_ports_empty();
        wait_clk(10);

        // Hold the older write's walk, then send the faulting write
        hold_word(older_leaf);
        void'(send_stream(s, va_of(older)));
        wait_reads(older_leaf, 1, 1000, "walk of the older write");
        void'(send_stream(s, va_of(younger)));
        wait_until_requests(count + 1, 2000, $sformatf("page request while an older write walks behind %0d held writes",
                                                       entry));
        expect_request(count, s.rid, younger, 0, 1, "page request while an older write walks behind held writes");

        // Only the other stream leaves before the response
        release_word(older_leaf);
        release_word(filler_leaf);
        wait_clk(200);
        if (writes_inside(s) != 2)
          fail($sformatf("port %0d: %0d of two writes of a parked stream are inside before its page response, %0d held writes before them",
                         port, writes_inside(s), entry));
        software_hold = 0;
        drain(3000, "fault behind two walks");
      end
    endtask

    // A stream's writes keep arriving while its waiting entries move to the descriptor store
    task automatic park_while_moving(int port);
      stream_def s;
      bit [35:0] hits [4];
      bit [35:0] head;
      bit [51:0] address;
      int sent;
      note($sformatf("fault: writes of a stream arrive while its entries move to the store, port %0d", port));
      s = new_stream(port, 16'h0980 + 16'(port), port[0], 20'h0_0980, 12'h098, 16'h0980 + 16'(port));
      for (int k = 0; k < 4; k++) begin
        hits[k] = {9'h081, 9'h031, 9'h041, 9'(9'h010 + k)};
        void'(map_4k(12'h098, hits[k]));
        void'(send_stream(s, va_of(hits[k])));
      end
      drain(3000, "moving entries warm-up");

      // Hold the faulting head's leaf read until its followers fill the port's share
      head = {9'h081, 9'h031, 9'h041, 9'h0F0 + 9'(port)};
      address = unmap_leaf(s, head);
      hold_word(address);
      software_hold = 1;
      void'(send_stream(s, va_of(head)));
      wait_reads(address, 1, 1000, "walk of the faulting head");
      sent = 1;
      for (int n = 0; n < 40; n++) begin
        void'(send_stream(s, va_of(hits[n % 4])));
        sent++;
      end
      wait_clk(60);
      release_word(address);

      // Every write stays parked behind the head until the response
      wait_clk(300);
      if (writes_inside(s) + queued(port) != sent)
        fail($sformatf("port %0d: %0d of %0d writes of a parked stream left before its page response",
                       port, sent - writes_inside(s) - queued(port), sent));
      software_hold = 0;
      drain(4000, "writes arriving while entries move");
    endtask

    // A parked write to a second page is replayed while another stream walks that page.
    task automatic replay_meets_walk();
      stream_def r1;
      stream_def r2;
      bit [35:0] warm;
      bit [35:0] first;
      bit [35:0] second;
      bit [127:0] request;
      int index;
      note("fault: a replay meeting another stream's walk of its page, at each offset from the response");
      r1 = new_stream(0, 16'h0961, 1'b1, 20'h0_0961, 12'h096, 16'h0961);
      r2 = new_stream(1, 16'h0962, 1'b0, 20'h0, 12'h096, 16'h0962);
      warm = {9'h061, 9'h071, 9'h081, 9'h000};
      void'(map_4k(12'h096, warm));
      void'(send_stream(r1, va_of(warm)));
      void'(send_stream(r2, va_of(warm)));
      drain(3000, "replay offsets warm-up");
      set_traffic(0, 100, 100, 8, 8, 100);
      for (int offset = 0; offset < 36; offset++) begin
        first = {9'h061, 9'h071, 9'h081, 9'(1 + 2 * offset)};
        second = {9'h061, 9'h071, 9'h081, 9'(2 + 2 * offset)};
        void'(unmap_leaf(r1, first));
        void'(unmap_leaf(r1, second));
        page_action[{12'h096, first}] = ACT_IGNORE;
        fault_and_wait(r1, first, 2000, "replay offsets", index);
        request = request_log[index];
        void'(send_stream(r1, va_of(second)));
        wait_clk(20);
        void'(map_4k(12'h096, first));
        respond(request, 0);
        wait_clk(offset);
        void'(send_stream(r2, va_of(second)));
        drain(4000, $sformatf("replay meeting a walk, offset %0d", offset));
        page_action.delete({12'h096, first});
      end
      set_traffic(0, 100, 100, 4, 14, 100);
    endtask

    // Streams that keep writing through a page fault and its answer

    bit        steady_on;
    bit        steady_fault;
    bit [35:0] steady_fault_page;

    // Offers writes until steady_on falls. Port 0 gets one every period cycles from its streams in
    // turn, all to one page, and port 1 one every cycle over four pages. The first stream of port 0
    // sends steady_fault_page once when steady_fault is set.
    task automatic steady_traffic(stream_def port0 [$], bit [35:0] page, int period, stream_def port1,
                                  bit [35:0] pages [4]);
      int turn [2];
      stream_def s;
      turn = '{0, 0};
      while (steady_on) begin
        if (cycle % period == 0 && rp_queue[0].size() < 2) begin
          s = port0[turn[0] % port0.size()];
          if (steady_fault && s == port0[0]) begin
            void'(send_stream(s, va_of(steady_fault_page)));
            steady_fault = 0;
          end else
            void'(send_stream(s, va_of(page)));
          turn[0]++;
        end
        if (port1 != null && rp_queue[1].size() < 2) begin
          void'(send_stream(port1, va_of(pages[turn[1] % 4])));
          turn[1]++;
        end
        @(posedge clk);
      end
    endtask

    task automatic port_rates(int window, output real rates [2]);
      longint marks [2];
      for (int p = 0; p < 2; p++)
        marks[p] = fab_count[p];
      wait_clk(window);
      for (int p = 0; p < 2; p++)
        rates[p] = real'(fab_count[p] - marks[p]) / real'(window);
    endtask

    // Waits for the next page request and for its response
    task automatic wait_answer(int requests, int responses, string what);
      int waited;
      wait_until_requests(requests + 1, 2000, what);
      waited = 0;
      while (response_log.size() == responses && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (response_log.size() == responses)
        fail($sformatf("%s: no page response taken within 2000 cycles of the request", what));
    endtask

    // A stream on port 0 writes one cached page, alone every other cycle or with a second stream in
    // turn every cycle, while another stream on port 1 writes four cached pages every cycle. One write
    // of the first stream faults, and the page is mapped and answered 30 cycles after its request.
    // Once the writes parked before the answer have been retried, which takes well under 2000 cycles,
    // both ports must carry their rates from before the fault again.
    task automatic answered_stream_rates(int streams);
      stream_def port0 [$];
      stream_def other;
      bit [35:0] page;
      bit [35:0] pages [4];
      bit [35:0] hole;
      real rate_before [2];
      real rate_after [2];
      real least;
      string what;
      int period;
      int requests;
      period = streams == 1 ? 2 : 1;
      what = streams == 1 ? "one stream on port 0 every other cycle" : "two streams on port 0 in turn every cycle";
      note($sformatf("slot_free: %s through a page fault answered with success", what));
      for (int j = 0; j < streams; j++)
        port0.push_back(new_stream(0, 16'h1301 + 16'(streams * 16 + j), j[0], 20'h1_1301 + 20'(j), 12'h131,
                                   16'h1301 + 16'(j)));
      other = new_stream(1, 16'h1321 + 16'(streams), 1'b1, 20'h1_1321, 12'h131, 16'h1321);

      // Keep port 0 on bank 0 and port 1 on banks 1 to 3, so that the ports never meet in B
      page = {9'h131, 9'h011, 9'(9'h020 + streams), 9'h000};
      void'(map_4k(12'h131, page));
      for (int k = 0; k < 4; k++) begin
        pages[k] = {9'h131, 9'h011, 9'(9'h020 + streams), 9'(k < 3 ? 1 + k : 5)};
        void'(map_4k(12'h131, pages[k]));
        void'(send_stream(other, va_of(pages[k])));
      end
      foreach (port0[j])
        void'(send_stream(port0[j], va_of(page)));
      hole = {9'h131, 9'h011, 9'(9'h020 + streams), 9'h100};
      void'(unmap_leaf(port0[0], hole));
      drain(3000, "answered stream warm-up");

      // Measure both ports in steady traffic
      steady_on = 1;
      steady_fault = 0;
      steady_fault_page = hole;
      fork
        steady_traffic(port0, page, period, other, pages);
      join_none
      wait_clk(1000);
      port_rates(3000, rate_before);

      // Fault one write and measure again once its parked writes should have been retried
      requests = request_log.size();
      steady_fault = 1;
      wait_answer(requests, response_log.size(), "answered stream");
      wait_clk(2000);
      port_rates(3000, rate_after);
      steady_on = 0;
      drain(20000, "answered stream");

      // Compare the rates
      note($sformatf("slot_free: writes per cycle on ports 0 and 1: %0.3f and %0.3f before the fault, %0.3f and %0.3f from 2000 to 5000 cycles after the response",
                     rate_before[0], rate_before[1], rate_after[0], rate_after[1]));
      least = period == 1 ? 0.95 : 0.475;
      if (rate_before[0] < least || rate_before[1] < 0.95)
        fail($sformatf("slot_free, %s: ports 0 and 1 carried %0.3f and %0.3f writes per cycle before the fault, expected at least %0.3f and 0.950",
                       what, rate_before[0], rate_before[1], least));
      if (rate_after[0] < 0.95 * rate_before[0] || rate_after[1] < 0.95 * rate_before[1])
        fail($sformatf("slot_free, %s: ports 0 and 1 carried %0.3f and %0.3f writes per cycle from 2000 to 5000 cycles after the page response, against %0.3f and %0.3f before the fault",
                       what, rate_after[0], rate_after[1], rate_before[0], rate_before[1]));
      if (request_log.size() != requests + 1)
        fail($sformatf("slot_free, %s: %0d page requests for one missing page", what, request_log.size() - requests));
    endtask

    // A stream on port 0 writes one cached page every cycle, and one of its writes faults. The
    // response refuses the page (code 2) 20 cycles after the request and leaves it unmapped. The writes
    // parked before the refusal leave faulted, and every write that leaves from 2000 cycles after the
    // refusal must be translated.
    task automatic refused_stream_statuses();
      stream_def port0 [$];
      stream_def s;
      bit [35:0] page;
      bit [35:0] pages [4];
      bit [35:0] hole;
      bit [127:0] request;
      longint faulted;
      longint translated;
      longint marks [3];
      int requests;
      int responses;
      int waited;
      note("slot_free: one stream on port 0 writing every cycle through a page fault that is refused");
      s = new_stream(0, 16'h1341, 1'b0, 20'h0, 12'h131, 16'h1341);
      port0.push_back(s);
      page = {9'h131, 9'h012, 9'h030, 9'h000};
      void'(map_4k(12'h131, page));
      void'(send_stream(s, va_of(page)));
      hole = {9'h131, 9'h012, 9'h030, 9'h100};
      void'(unmap_leaf(s, hole));
      page_action[{12'h131, hole}] = ACT_IGNORE;
      drain(3000, "refused stream warm-up");

      // Fault one write in steady traffic and refuse its page
      steady_on = 1;
      steady_fault = 0;
      steady_fault_page = hole;
      fork
        steady_traffic(port0, page, 1, null, pages);
      join_none
      wait_clk(1000);
      requests = request_log.size();
      responses = response_log.size();
      marks[0] = fab_count_status[0][FAULTED];
      steady_fault = 1;
      wait_until_requests(requests + 1, 2000, "refused stream");
      request = request_log[requests];
      wait_clk(20);
      respond(request, 2);
      waited = 0;
      while (response_log.size() == responses && waited < 200) begin
        @(posedge clk);
        waited++;
      end

      // Count the statuses of the writes that leave from 2000 cycles after the refusal
      wait_clk(2000);
      faulted = fab_count_status[0][FAULTED] - marks[0];
      marks[1] = fab_count_status[0][FAULTED];
      marks[2] = fab_count_status[0][TRANSLATED];
      wait_clk(2000);
      steady_on = 0;
      drain(20000, "refused stream");
      page_action.delete({12'h131, hole});

      // Check the statuses
      note($sformatf("slot_free: %0d writes faulted up to 2000 cycles after the refusal; from 2000 to 4000 cycles after it %0d left translated and %0d faulted",
                     faulted, fab_count_status[0][TRANSLATED] - marks[2], fab_count_status[0][FAULTED] - marks[1]));
      if (response_log.size() == responses)
        fail("slot_free: the refusal was not taken");
      if (faulted == 0)
        fail("slot_free: no parked write of the refused stream left faulted");
      translated = fab_count_status[0][TRANSLATED] - marks[2];
      if (fab_count_status[0][FAULTED] - marks[1] != 0 || translated < 1900)
        fail($sformatf("slot_free: from 2000 to 4000 cycles after the refusal %0d writes of the refused stream to its mapped page left translated and %0d faulted, expected at least 1900 and none",
                       translated, fab_count_status[0][FAULTED] - marks[1]));
    endtask

    // Runs the three cases with table reads answered within 30 cycles and success answers 30 cycles
    // after their requests, then puts back the fault run's settings
    task automatic slot_free_cases();
      int delay_min;
      int delay_max;
      delay_min = response_delay_min;
      delay_max = response_delay_max;
      set_traffic(0, 100, 100, 4, 30, 100);
      response_delay_min = 30;
      response_delay_max = 30;
      answered_stream_rates(1);
      answered_stream_rates(2);
      refused_stream_statuses();
      set_traffic(0, 100, 100, 4, 14, 100);
      response_delay_min = delay_min;
      response_delay_max = delay_max;
    endtask

    task automatic test_slot_free();
      start(CTX_BASE_MAIN);
      slot_free_cases();
      check_counters("slot_free");
    endtask

    // Invalidations racing traffic

    stream_def inval_streams [$];
    bit [35:0] inval_pages [$];
    bit        inval_traffic_on;

    task automatic inval_traffic(int gap);
      stream_def s;
      while (inval_traffic_on) begin
        for (int p = 0; p < 2; p++)
          if (rp_queue[p].size() < 3 && random.below(100) >= gap) begin
            s = inval_streams[random.below(inval_streams.size() / 2) * 2 + p];
            void'(send_stream(s, va_of(inval_pages[random.below(inval_pages.size())])));
          end
        @(posedge clk);
      end
    endtask

    // Moves a page to a new frame; the old translation stays legal until the covering invalidation completes.
    task automatic remap(bit [11:0] asid, bit [35:0] vpn, int size);
      bit [39:0] frame;
      frame = page_frame(asid, vpn) ^ 40'h00_1357_9000;
      void'(model.map_page(root_of(asid), {16'd0, vpn, 12'd0}, size, frame, 1'b1, cycle));
    endtask

    task automatic test_inval();
      stream_def m;
      stream_def n;
      stream_def q;
      stream_def r;
      stream_def parked [9];
      stream_def fresh [$];
      bit [35:0] vpn;
      bit [35:0] leaf_2m;
      bit [51:0] address;
      bit started;
      longint t0;
      int count;
      int waited;
      int status;
      start(CTX_BASE_MAIN);
      set_traffic(0, 25, 70, 10, 50, 100);
      response_delay_min = 2;
      response_delay_max = 10;
      for (int i = 0; i < 6; i++)
        inval_streams.push_back(new_stream(i % 2, 16'h0B00 + 16'(i), i[1], 20'h0_0B00 + 20'(i), i < 4 ? 12'h0B1 : 12'h0B2, 16'h0B00 + 16'(i)));
      leaf_2m = {9'h061, 9'h071, 9'h081, 9'h000};
      void'(map_large(12'h0B1, leaf_2m, 1));
      void'(map_large(12'h0B2, leaf_2m, 1));
      for (int k = 0; k < 12; k++) begin
        inval_pages.push_back({9'h061, 9'h071, 9'h082, 9'(k * 5)});
        void'(map_4k(12'h0B1, inval_pages[k]));
        void'(map_4k(12'h0B2, inval_pages[k]));
      end
      inval_pages.push_back({9'h061, 9'h071, 9'h081, 9'h033});
      inval_pages.push_back({9'h061, 9'h071, 9'h081, 9'h1C0});
      m = inval_streams[0];
      n = inval_streams[1];

      note("inval: each type racing hits, misses, fills and context fetches under a slow fabric");
      inval_traffic_on = 1;
      fork
        inval_traffic(30);
      join_none
      for (int round = 0; round < 8; round++) begin
        wait_clk(random.range(60, 160));
        change_acquire();
        case (round % 4)
          INV_PAGE: begin
            vpn = inval_pages[random.below(12)];
            remap(12'h0B1, vpn, 0);
            note($sformatf("inval: page %h moved, invalidating the page", vpn));
            invalidate_page(12'h0B1, vpn);
          end
          INV_ASID_ONLY: begin
            for (int k = 0; k < 3; k++)
              remap(12'h0B2, inval_pages[random.below(12)], 0);
            remap(12'h0B2, leaf_2m, 1);
            note("inval: three pages and a 2 MB leaf moved, invalidating the ASID");
            invalidate_asid(12'h0B2);
          end
          INV_CONTEXT: begin
            q = inval_streams[random.below(6)];
            q.domain = q.domain ^ 16'h8000;
            model.set_context(q.key(), 1'b1, q.root, q.asid, q.domain, 11'd0, 48'd0, cycle);
            note($sformatf("inval: domain of RID %h changed, invalidating its context", q.rid));
            invalidate_context(q);
          end
          default: begin
            remap(12'h0B1, leaf_2m, 1);
            q = inval_streams[random.below(6)];
            q.domain = q.domain ^ 16'h0400;
            model.set_context(q.key(), 1'b1, q.root, q.asid, q.domain, 11'd0, 48'd0, cycle);
            note("inval: a 2 MB leaf and a context changed, invalidating all");
            invalidate_all();
          end
        endcase
        change_lock = 0;
      end
      inval_traffic_on = 0;
      drain(20000, "invalidation races");

      note("inval: a context invalidated during its fetch");
      q = new_stream(0, 16'h0B21, 1'b1, 20'h0_0B21, 12'h0B1, 16'h0B21);
      address = model.context_address(q.key());
      hold_word(address);
      for (int k = 0; k < 3; k++)
        void'(send_stream(q, va_of(inval_pages[k])));
      wait_reads(address, 1, 1000, "context fetch");
      q.domain = 16'h1B21;
      model.set_context(q.key(), 1'b1, q.root, q.asid, q.domain, 11'd0, 48'd0, cycle);
      fork
        begin
          wait_clk(60);
          release_word(address);
        end
      join_none
      invalidate_context(q);
      for (int k = 0; k < 3; k++)
        void'(send_stream(q, va_of(inval_pages[k])));
      drain(4000, "context fetch and invalidation");

      note("inval: eight slots waiting for responses and a ninth stream waiting for a slot");
      set_traffic(0, 100, 100, 4, 12, 100);
      software_hold = 1;
      count = request_log.size();
      for (int j = 0; j < 9; j++) begin
        parked[j] = new_stream(j % 2, 16'h0B40 + 16'(j), j[1], 20'h0_0B40 + 20'(j), 12'h0B3, 16'h0B40 + 16'(j));
        void'(send_stream(parked[j], va_of({9'h071, 9'h081, 9'h091, 9'(j * 7)})));
        void'(send_stream(parked[j], va_of({9'h071, 9'h081, 9'h091, 9'(j * 7)})));
      end
      wait_until_requests(count + 8, 4000, "eight parked streams");
      wait_clk(50);
      t0 = cycle;
      invalidate_all();
      note($sformatf("inval: invalidate-all completed in %0d cycles with eight slots held", cycle - t0));
      if (cycle - t0 > 2000)
        fail("an invalidation waited on parked writes");
      software_hold = 0;
      drain(6000, "parked streams after the invalidation");

      note("inval: sixteen context misses and one more per port after invalidate-all");
      invalidate_all();
      for (int i = 0; i < 18; i++)
        fresh.push_back(new_stream(i % 2, 16'h0B60 + 16'(i), i[2], 20'h0_0B60 + 20'(i), 12'h0B1, 16'h0B60 + 16'(i)));
      foreach (fresh[i])
        void'(send_stream(fresh[i], va_of(inval_pages[i % 12])));
      drain(6000, "eighteen context misses");

      note("inval: an unmapped page written continuously must fault after its invalidation");
      r = inval_streams[2];
      vpn = inval_pages[5];
      page_action[{12'h0B1, vpn}] = ACT_FAIL;
      inval_traffic_on = 1;
      fork
        while (inval_traffic_on) begin
          if (rp_queue[0].size() < 2)
            void'(send_stream(r, va_of(vpn)));
          wait_clk(2);
        end
      join_none
      wait_clk(100);
      change_acquire();
      address = word(r, vpn, 1);
      model.set_table_word(address, 64'd0, 1'b0, cycle);
      invalidate_page(12'h0B1, vpn);
      change_lock = 0;
      t0 = cycle;
      count = model.left_by_status[FAULTED];
      wait_clk(300);
      inval_traffic_on = 0;
      drain(6000, "unmapped page");
      if (model.left_by_status[FAULTED] == count)
        fail("no write to the unmapped page faulted after its invalidation");

      inval_waits_for_walks();
      inval_waits_for_pipeline();
      sweep_merges();

      note("inval: INV_CMD while an invalidation is busy");
      reg_write(INV_ASID, 32'h0B1);
      model.inval_start();
      ahb_write(INV_CMD, INV_ASID_ONLY, status);
      if (status != AHB_OKAY)
        fail("first INV_CMD refused");
      ahb_write(INV_CMD, INV_ALL, status);
      if (status != AHB_ERROR)
        fail($sformatf("INV_CMD while busy got status %0d, expected ERROR", status));
      wait_status(2, 1'b0, 3000, "invalidation after a refused command");
      model.inval_done(cycle);
      check_counters("inval");
    endtask

    // Each of twelve writes on one port, left last on its held walk when the sweep ends, holds up the
    // invalidation. Entries of the pending buffer are taken in order, so every position is tried.
    task automatic inval_waits_for_walks();
      stream_def waiting [2][12];
      bit [35:0] pages [12];
      bit [51:0] leaves [12];
      bit [31:0] data;
      bit in_time;
      note("inval: an invalidation waits for a write left on its walk when the sweep ends, each of twelve on each port");
      set_traffic(0, 100, 100, 4, 12, 100);
      for (int p = 0; p < 2; p++)
        for (int j = 0; j < 12; j++) begin
          waiting[p][j] = new_stream(p, 16'h0B80 + 16'(p * 16 + j), j[0], 20'h0_0B80 + 20'(j), 12'h0B5, 16'h0B80 + 16'(j));
          void'(map_4k(12'h0B5, {9'h0B5, 9'(p * 16 + j), 9'(9'h041 + p * 16 + j), 9'h000}));
        end

      for (int p = 0; p < 2; p++)
        for (int last = 0; last < 12; last++) begin
          // Send one write per stream in order, each waiting on its own held leaf read
          for (int j = 0; j <= last; j++) begin
            pages[j] = {9'h0B5, 9'(p * 16 + j), 9'(9'h041 + p * 16 + j), 9'(1 + last)};
            leaves[j] = map_4k(12'h0B5, pages[j]);
            hold_word(leaves[j]);
            void'(send_stream(waiting[p][j], va_of(pages[j])));
          end
          for (int j = 0; j <= last; j++)
            wait_reads(leaves[j], 1, 1000, "held leaf read");

          // Move the last write's page, invalidate, and let every other walk end
          change_acquire();
          remap(12'h0B5, pages[last], 0);
          inval_begin(INV_ALL, 12'h0);
          change_lock = 0;
          for (int j = 0; j < last; j++)
            release_word(leaves[j]);

          // The sweep is over well before this, and the last write still waits on its walk
          wait_clk(500);
          reg_read(STATUS, data);
          if (!data[2])
            fail($sformatf("port %0d: invalidation completed while write %0d of %0d still waited on the walk it had when the sweep ended",
                           p, last + 1, last + 1));
          release_word(leaves[last]);
          inval_bounded(1500, "write left on its walk", in_time);
          if (in_time && stream_inside(waiting[p][last]))
            fail($sformatf("port %0d: a write that waited on a walk at the end of the sweep is still inside after the invalidation",
                           p));
          drain(3000, "write left on its walk");
        end
    endtask

    // A miss with no free walk entry holds B, R and T while an invalidation sweeps. Every walk entry
    // is held by a parked write or a replay, which are outside the drain set, so only the held stages
    // keep the invalidation busy. The write held in R looked up its page before the page moved.
    task automatic inval_waits_for_pipeline();
      stream_def parked [3];
      stream_def miss;
      stream_def hit;
      stream_def behind;
      bit [35:0] region;
      bit [35:0] page;
      bit [51:0] leaves [$];
      bit [51:0] replay_leaf;
      bit [31:0] data;
      bit in_time;
      int count;
      note("inval: an invalidation waits for writes held in B, R and T behind a miss with no free walk entry");
      set_traffic(0, 100, 100, 4, 12, 100);
      region = {9'h0B7, 9'h012, 9'h023, 9'h000};
      parked[0] = new_stream(1, 16'h0BC0, 1'b1, 20'h0_0BC0, 12'h0B7, 16'h0BC0);
      parked[1] = new_stream(0, 16'h0BC1, 1'b0, 20'h0, 12'h0B7, 16'h0BC1);
      parked[2] = new_stream(1, 16'h0BC2, 1'b1, 20'h0_0BC2, 12'h0B7, 16'h0BC2);
      miss = new_stream(0, 16'h0BC3, 1'b1, 20'h0_0BC3, 12'h0B7, 16'h0BC3);
      hit = new_stream(0, 16'h0BC4, 1'b0, 20'h0, 12'h0B7, 16'h0BC4);
      behind = new_stream(0, 16'h0BC5, 1'b1, 20'h0_0BC5, 12'h0B7, 16'h0BC5);

      // Cache the contexts, the upper table levels and the page that will move
      void'(map_4k(12'h0B7, region | 36'h040));
      void'(map_4k(12'h0B7, region | 36'h042));
      void'(map_4k(12'h0B7, {9'h0B7, 9'h012, 9'h060, 9'h041}));
      void'(send_stream(hit, va_of(region | 36'h040)));
      void'(send_stream(behind, va_of(region | 36'h040)));
      void'(send_stream(miss, va_of(region | 36'h042)));
      for (int k = 0; k < 3; k++)
        void'(send_stream(parked[k], va_of(region | 36'h042)));
      drain(3000, "warm-up for the held pipeline");

      // Park one stream with its page request unanswered
      software_hold = 1;
      count = request_log.size();
      void'(send_stream(parked[2], va_of(region | 36'h1F2)));
      wait_until_requests(count + 1, 2000, "first parked stream");

      // Hold eleven walks for two streams, then park both on a fault behind them. Each walk reaches
      // its leaf before the next miss, which would otherwise wait on it in its upper levels.
      for (int k = 1; k <= 11; k++) begin
        page = {9'h0B7, 9'h012, 9'(9'h030 + k), 9'h005};
        leaves.push_back(map_4k(12'h0B7, page));
        hold_word(leaves[k - 1]);
        void'(send_stream(parked[k <= 6 ? 0 : 1], va_of(page)));
        wait_reads(leaves[k - 1], 1, 1000, "held leaf read");
      end
      void'(send_stream(parked[0], va_of(region | 36'h1F0)));
      void'(send_stream(parked[1], va_of(region | 36'h1F1)));
      wait_until_requests(count + 3, 2000, "parked streams behind held walks");

      // Answer all three, so that the first replays into a twelfth held walk
      replay_leaf = word(parked[2], region | 36'h1F2, 1);
      hold_word(replay_leaf);
      software_hold = 0;
      wait_reads(replay_leaf, 2, 2000, "held leaf read of a replay");
      wait_clk(20);

      // A miss that finds no free walk entry, with a hit and another write behind it
      void'(send_stream(miss, va_of({9'h0B7, 9'h012, 9'h060, 9'h041})));
      void'(send_stream(hit, va_of(region | 36'h040)));
      void'(send_stream(behind, va_of(region | 36'h040)));
      wait_clk(60);
      if (!stream_inside(miss) || !stream_inside(hit) || !stream_inside(behind))
        fail("a write left behind a miss although every walk entry was held");

      // Move the hit's page and invalidate while the three writes are held
      change_acquire();
      remap(12'h0B7, region | 36'h040, 0);
      inval_begin(INV_ALL, 12'h0);
      change_lock = 0;
      wait_clk(600);
      reg_read(STATUS, data);
      if (!data[2])
        fail("invalidation completed while writes that were in B, R and T when its sweep ended were still held there");

      // Let every walk end, so that the three writes leave before completion
      foreach (leaves[k])
        release_word(leaves[k]);
      release_word(replay_leaf);
      inval_bounded(1500, "writes held in the pipeline", in_time);
      if (in_time && (stream_inside(miss) || stream_inside(hit) || stream_inside(behind)))
        fail("a write held in B, R or T when the sweep ended is still inside after the invalidation");
      drain(6000, "writes held in the pipeline");
    endtask

    // A stream writes one cached page every other cycle while an invalidation of all, of its page, and then
    // of its context runs, with 100-cycle table reads. The page or the context changes before each
    // command. The writes that miss during the sweep must share one fetch of the context and one walk of
    // the page, with at most one more fetch once STATUS bit 2 reads 0, after which the stream hits again.
    bit sweep_writing;
    int sweep_peak;

    task automatic sweep_merges();
      stream_def s;
      bit [35:0] page;
      bit [51:0] path [4];
      int        path_reads [4];
      int        kinds [3];
      string     names [3];
      longint    context_mark;
      longint    reads_mark;
      int        fetches;
      int        walks;
      int        during;
      int        after;
      int        later;
      string     twice;
      note("inval: a stream writing through an invalidation's sweep, one fetch and at most two walks for its writes");
      set_traffic(0, 100, 100, 4, 12, 100);
      s = new_stream(1, 16'h0BD0, 1'b1, 20'h0_0BD0, 12'h0BD, 16'h0BD0);
      page = {9'h0BD, 9'h013, 9'h024, 9'h035};
      void'(map_4k(12'h0BD, page));
      void'(send_stream(s, va_of(page)));
      drain(3000, "sweep warm-up");
      kinds = '{INV_ALL, INV_PAGE, INV_CONTEXT};
      names = '{"all", "page", "context"};
      set_traffic(0, 100, 100, 100, 100, 100);

      foreach (kinds[round]) begin
        // Write every other cycle, and watch the reads outstanding
        sweep_writing = 1;
        sweep_peak = 0;
        fork
          while (sweep_writing) begin
            void'(send_stream(s, va_of(page)));
            wait_clk(2);
          end
          while (sweep_writing) begin
            @(posedge clk);
            if (axi_outstanding > sweep_peak)
              sweep_peak = axi_outstanding;
          end
        join_none
        wait_clk(100);

        // Move the page or change the domain, then invalidate
        change_acquire();
        if (kinds[round] != INV_CONTEXT)
          remap(12'h0BD, page, 0);
        if (kinds[round] != INV_PAGE) begin
          s.domain = s.domain ^ 16'h0100;
          model.set_context(s.key(), 1'b1, s.root, s.asid, s.domain, 11'd0, 48'd0, cycle);
        end
        for (int level = 4; level >= 1; level--) begin
          path[level - 1] = word(s, page, level);
          path_reads[level - 1] = model.reads_of(path[level - 1]);
        end
        context_mark = model.context_reads;
        case (kinds[round])
          INV_ALL: invalidate_all();
          INV_PAGE: invalidate_page(12'h0BD, page);
          default: invalidate_context(s);
        endcase
        change_lock = 0;
        during = int'(model.context_reads - context_mark);
        wait_clk(400);
        after = int'(model.context_reads - context_mark) - during;
        reads_mark = model.reads_total;
        wait_clk(200);
        later = int'(model.reads_total - reads_mark);
        sweep_writing = 0;
        drain(3000, "writes through the sweep");
        note($sformatf("inval: %s, %0d context reads until STATUS bit 2 read 0, %0d in the 400 cycles after, at most %0d reads outstanding",
                       names[round], during, after, sweep_peak));

        // One fetch of a cleared context. A cleared path is walked once during the sweep, by a walk that
        // fills nothing, and at most once after it, so each of its entries is read once or twice.
        fetches = kinds[round] == INV_PAGE ? 0 : 1;
        walks = kinds[round] == INV_CONTEXT ? 0 : 2;
        if (during != fetches || after > fetches)
          fail($sformatf("invalidate %s: the written context was read %0d times until STATUS bit 2 read 0 and %0d times in the 400 cycles after, expected %0d until then and at most %0d after",
                         names[round], during, after, fetches, fetches));
        if (later != 0)
          fail($sformatf("invalidate %s: %0d table or context reads 400 to 600 cycles after completion, expected none",
                         names[round], later));
        if (sweep_peak > 2)
          fail($sformatf("invalidate %s: %0d reads outstanding for one stream's context and page, expected at most two, the sweep's walk and the one after it",
                         names[round], sweep_peak));
        twice = "";
        for (int level = 4; level >= 1; level--)
          if (model.reads_of(path[level - 1]) - path_reads[level - 1] > walks
              || model.reads_of(path[level - 1]) - path_reads[level - 1] < (walks > 0 ? 1 : 0))
            twice = {twice, $sformatf(" level %0d %0d times", level, model.reads_of(path[level - 1]) - path_reads[level - 1])};
        if (twice != "")
          fail($sformatf("invalidate %s: entries of the written page read%s, expected %0d to %0d each", names[round], twice,
                         walks > 0 ? 1 : 0, walks));
      end
      sweep_root_fill();
      set_traffic(0, 100, 100, 4, 12, 100);
    endtask

    // A page walk that starts during the sweep can take its root from a context read before the start,
    // so it must fill nothing. The first write of a new context waits on its context fetch while a page
    // invalidation of another page starts, then misses and walks during the sweep. After completion
    // the next write of the same page must walk again.
    task automatic sweep_root_fill();
      stream_def k;
      bit [35:0] fresh;
      bit [51:0] leaf;
      int reads_mark;
      int sweep_reads;
      int later_reads;
      note("inval: a page walk started during the sweep by a write whose context fetch began before it");
      k = new_stream(1, 16'h0BD1, 1'b0, 20'h0, 12'h0BE, 16'h0BD1);
      fresh = {9'h0BE, 9'h014, 9'h025, 9'h036};
      void'(map_4k(12'h0BE, fresh));
      leaf = word(k, fresh, 1);
      reads_mark = model.reads_of(leaf);
      set_traffic(0, 100, 100, 100, 100, 100);
      void'(send_stream(k, va_of(fresh)));
      invalidate_page(12'h0BD, {9'h0BD, 9'h1F3, 9'h1F4, 9'h1F5});
      drain(3000, "walk of the sweep");
      sweep_reads = model.reads_of(leaf) - reads_mark;
      void'(send_stream(k, va_of(fresh)));
      drain(3000, "write after the sweep");
      later_reads = model.reads_of(leaf) - reads_mark - sweep_reads;
      note($sformatf("inval: the leaf entry was read %0d times by the walk of the sweep and %0d times after completion",
                     sweep_reads, later_reads));
      if (sweep_reads != 1)
        fail($sformatf("the first write of a new context read its leaf entry %0d times through a page invalidation, expected once",
                       sweep_reads));
      if (later_reads != 1)
        fail($sformatf("a write after completion read the leaf entry %0d times, expected once, because the walk of the sweep must fill nothing",
                       later_reads));
    endtask

    task automatic test_sweep_merges();
      start(CTX_BASE_MAIN);
      sweep_merges();
      check_counters("sweep_merges");
    endtask

    // AXI error responses

    task automatic test_axi_error();
      stream_def c;
      stream_def d;
      stream_def e;
      bit [35:0] a_page;
      bit [35:0] b_page;
      bit [35:0] vpn;
      bit [51:0] address;
      longint mark;
      int count;
      start(CTX_BASE_MAIN);
      set_traffic(0, 100, 100, 4, 20, 100);
      interleave_percent = 70;
      c = new_stream(0, 16'h0C01, 1'b1, 20'h0_0C01, 12'h0C1, 16'h0C01);
      d = new_stream(1, 16'h0C02, 1'b0, 20'h0, 12'h0C1, 16'h0C02);

      note("axi_error: context read errors on each beat");
      for (int beat = 0; beat < 2; beat++) begin
        e = new_stream(beat, 16'h0C10 + 16'(beat), 1'b1, 20'h0_0C10 + 20'(beat), 12'h0C1, 16'h0C10);
        model.set_context_error(e.key(), beat, 1'b1, cycle);
        vpn = {9'h081, 9'h091, 9'h0A1, 9'(beat)};
        void'(map_4k(12'h0C1, vpn));
        count = request_log.size();
        for (int k = 0; k < 3; k++)
          void'(send_stream(e, va_of(vpn)));
        drain(3000, $sformatf("context error on beat %0d", beat));
        model.set_context_error(e.key(), beat, 1'b0, cycle);
        void'(send_stream(e, va_of(vpn)));
        drain(3000, "context after its error cleared");
        if (request_log.size() != count)
          fail("a bus error sent a page request");
      end

      note("axi_error: context entries with a reserved bit in either beat fault without a page request");
      for (int beat = 0; beat < 2; beat++) begin
        e = new_stream(beat, 16'h0C20 + 16'(beat), beat[0], 20'h0_0C20, 12'h0C1, 16'h0C20);
        if (beat == 0)
          model.set_context(e.key(), 1'b1, e.root, e.asid, e.domain, 11'h200, 48'd0, cycle);
        else
          model.set_context(e.key(), 1'b1, e.root, e.asid, e.domain, 11'd0, 48'h8000_0000_0000, cycle);
        count = request_log.size();
        mark = model.left_by_status[FAULTED];
        for (int k = 0; k < 2; k++)
          void'(send_stream(e, va_of({9'h081, 9'h091, 9'h0A1, 9'h000})));
        drain(3000, $sformatf("reserved bit in context beat %0d", beat));
        if (model.left_by_status[FAULTED] - mark != 2)
          fail($sformatf("%0d writes faulted on a reserved bit in context beat %0d, expected 2", model.left_by_status[FAULTED] - mark, beat));
        if (request_log.size() != count)
          fail("a context fault sent a page request");
      end

      note("axi_error: table read errors at each level");
      for (int level = 4; level >= 1; level--) begin
        vpn = {9'(9'h0A0 + level), 9'h091, 9'h0A1, 9'h0B1};
        void'(map_4k(12'h0C1, vpn));
        address = model.set_entry_error(c.root, {16'd0, vpn, 12'd0}, level, 1'b1, cycle);
        void'(send_stream(c, va_of(vpn)));
        void'(send_stream(d, va_of(vpn)));
        drain(3000, $sformatf("table error at level %0d", level));
        void'(model.set_entry_error(c.root, {16'd0, vpn, 12'd0}, level, 1'b0, cycle));
        void'(send_stream(c, va_of(vpn)));
        drain(3000, "table entry after its error cleared");
      end

      note("axi_error: a write merged into another page's walk does not take its bus error");
      a_page = {9'h0C1, 9'h011, 9'h021, 9'h031};
      b_page = {9'h0C1, 9'h011, 9'h022, 9'h032};
      void'(map_4k(12'h0C1, a_page));
      void'(map_4k(12'h0C1, b_page));
      void'(model.set_entry_error(c.root, {16'd0, a_page, 12'd0}, 2, 1'b1, cycle));
      set_traffic(0, 100, 100, 20, 24, 100);
      mark = model.reads_total;
      wait_ports_empty();
      void'(send_stream(c, va_of(a_page)));
      wait_clk(1);
      void'(send_stream(d, va_of(b_page)));
      drain(3000, "merged write and a bus error");
      expect_reads(mark, 5, "merged write and a bus error");
      expect_once(word(c, b_page, 2), "level 2 entry of the merged page");
      check_counters("axi_error");
    endtask

    // AHB-Lite registers and responses

    task automatic expect_read(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] data;
      reg_read(address, data);
      if (data != expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    task automatic expect_error(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size, string what);
      bit [31:0] rdata;
      int status;
      ahb_transfer(write, address, data, size, rdata, status);
      if (status != AHB_ERROR)
        fail($sformatf("%s: %s of %h with size %0d got status %0d, expected ERROR", what, write ? "write" : "read",
                       address, size, status));
    endtask

    // Drives one transfer with the given HTRANS and HSEL; the slave must ignore it.
    task automatic ahb_ignored(bit [11:0] address, bit [31:0] data, bit [1:0] trans, bit select);
      ahb_acquire();
      @(posedge hclk);
      ahb_hsel <= #0.1 select;
      ahb_htrans <= #0.1 trans;
      ahb_haddr <= #0.1 address;
      ahb_hwrite <= #0.1 1'b1;
      ahb_hsize <= #0.1 3'd2;
      @(posedge hclk);
      ahb_idle();
      ahb_hwdata <= #0.1 data;
      @(posedge hclk);
      if (!ahb_hreadyout || ahb_hresp)
        fail("AHB slave answered a transfer that was not its own");
      ahb_lock = 0;
    endtask

    // Write then read of one register back to back, the read's address phase in the write's data phase.
    task automatic ahb_write_read(bit [11:0] address, bit [31:0] data, output bit [31:0] rdata);
      ahb_acquire();
      @(posedge hclk);
      ahb_hsel <= #0.1 1'b1;
      ahb_htrans <= #0.1 2'b10;
      ahb_haddr <= #0.1 address;
      ahb_hwrite <= #0.1 1'b1;
      ahb_hsize <= #0.1 3'd2;
      @(posedge hclk);
      ahb_hwrite <= #0.1 1'b0;
      ahb_hwdata <= #0.1 data;
      do
        @(posedge hclk);
      while (!ahb_hready);
      ahb_idle();
      do
        @(posedge hclk);
      while (!ahb_hreadyout);
      rdata = ahb_hrdata;
      if (ahb_hresp)
        fail("pipelined read got ERROR");
      ahb_lock = 0;
    endtask

    // A write to this slave whose address phase waits on another slave's wait states
    task automatic ahb_after_other_slave(bit [11:0] address, bit [31:0] data);
      bit [31:0] rdata;
      int status;
      ahb_acquire();
      @(posedge hclk);
      ahb_hsel <= #0.1 1'b0;
      ahb_htrans <= #0.1 2'b10;
      ahb_haddr <= #0.1 12'h800;
      ahb_hwrite <= #0.1 1'b1;
      @(posedge hclk);
      other_slave_wait <= #0.1 1'b1;
      ahb_hsel <= #0.1 1'b1;
      ahb_haddr <= #0.1 address;
      ahb_hwdata <= #0.1 ~data;
      wait_hclk(3);
      other_slave_wait <= #0.1 1'b0;
      @(posedge hclk);
      ahb_idle();
      ahb_hwdata <= #0.1 data;
      do
        @(posedge hclk);
      while (!ahb_hreadyout);
      if (ahb_hresp)
        fail("write behind another slave's wait states got ERROR");
      ahb_lock = 0;
    endtask

    task automatic test_ahb();
      stream_def s;
      bit [11:0] names [$];
      bit [31:0] masks [$];
      bit [31:0] data;
      bit [31:0] value;
      longint low;
      longint released;
      int status;
      stream_def bad;
      power_on_reset();
      wait_clk(400);

      note("ahb: reset values");
      for (int a = 0; a < 24; a++)
        expect_read(12'(a * 4), 32'd0, "reset value");
      expect_read(12'hFFC, 32'd0, "unused address");

      note("ahb: read and write every register");
      names = '{CTRL, CTX_BASE_LO, CTX_BASE_HI, INV_RID, INV_PASID, INV_ASID, INV_PAGE_LO, INV_PAGE_HI};
      masks = '{32'h1, 32'hFFFF_F000, 32'h000F_FFFF, 32'h0001_FFFF, 32'h000F_FFFF, 32'h0000_0FFF, 32'hFFFF_FFFF, 32'h0000_000F};
      for (int pattern = 0; pattern < 3; pattern++)
        foreach (names[i]) begin
          value = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'hA5A5_5A5A ^ 32'(i) : 32'd0;
          reg_write(names[i], value);
          expect_read(names[i], value & masks[i], "register read-back");
        end
      reg_write(STATUS, 32'hFFFF_FFFF);
      for (int a = 12; a <= 16; a++)
        reg_write(12'(a * 4), 32'hFFFF_FFFF);
      reg_write(12'h028, 32'hFFFF_FFFF);
      reg_write(12'hFFC, 32'hFFFF_FFFF);
      reg_read(STATUS, data);
      if (data[31:3] != 0 || data[0] || data[2])
        fail($sformatf("STATUS reads %h with the core disabled and idle", data));
      for (int a = 12; a <= 16; a++)
        expect_read(12'(a * 4), 32'd0, "read-only counter after a write");
      expect_read(12'h028, 32'd0, "unused address after a write");
      expect_read(12'hFFC, 32'd0, "unused address after a write");

      note("ahb: configuration copy and the core enable");
      model.ctx_base = CTX_BASE_MAIN;
      reg_write(CTX_BASE_HI, {12'd0, CTX_BASE_MAIN[51:32]});
      reg_write(CTX_BASE_LO, {CTX_BASE_MAIN[31:12], 12'd0});
      reg_write(CTRL, 32'd1);
      reg_read(STATUS, data);
      if (!data[1])
        fail("STATUS bit 1 clear right after a configuration write");
      wait_status(1, 1'b0, 200, "configuration copy");
      wait_status(0, 1'b1, 400, "core ready");
      wait_ready(100);
      expect_read(INV_CMD, 32'd0, "write-only INV_CMD");

      note("ahb: ERROR responses for sizes and alignment");
      reg_write(INV_ASID, 32'h123);
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          expect_error(1'b0, CTRL, 0, 3'(size), "size");
          expect_error(1'b1, INV_ASID, 32'h456, 3'(size), "size");
        end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(1'b0, INV_ASID + 12'(offset), 0, 3'd2, "alignment");
        expect_error(1'b1, INV_ASID + 12'(offset), 32'h789, 3'd2, "alignment");
      end
      expect_read(INV_ASID, 32'h123, "register after refused writes");
      expect_read(CTRL, 32'd1, "CTRL after refused reads");

      note("ahb: transfers that are not for the slave, pipelined and waited transfers");
      ahb_ignored(INV_ASID, 32'h0AA, 2'b10, 1'b0);
      ahb_ignored(INV_ASID, 32'h0BB, 2'b00, 1'b1);
      ahb_ignored(INV_ASID, 32'h0CC, 2'b01, 1'b1);
      expect_read(INV_ASID, 32'h123, "register after ignored transfers");
      ahb_write_read(INV_PAGE_LO, 32'h1357_9BDF, data);
      if (data != 32'h1357_9BDF)
        fail($sformatf("pipelined read after a write returned %h", data));
      ahb_after_other_slave(INV_RID, 32'h0001_2345);
      expect_read(INV_RID, 32'h0001_2345, "write held by another slave");

      note("ahb: counter reads under traffic");
      s = new_stream(0, 16'h0D01, 1'b1, 20'h0_0D01, 12'h0D1, 16'h0D01);
      bad = new_stream(1, 16'h0D02, 1'b0, 20'h0, 12'h0D1, 16'h0D02);
      void'(map_4k(12'h0D1, {9'h091, 9'h0A1, 9'h0B1, 9'h0C1}));
      for (int n = 0; n < 120; n++) begin
        void'(send_stream(s, va_of({9'h091, 9'h0A1, 9'h0B1, 9'h0C1})));
        void'(send_stream(bad, {16'h8000 | 16'(n), 48'(random.next())}));
      end
      for (int n = 0; n < 6; n++) begin
        low = model.count_fault;
        ahb_read(FAULT_COUNT, data, status);
        if (status != AHB_OKAY || data < 32'(low) || data > 32'(model.count_fault))
          fail($sformatf("FAULT_COUNT read %0d (status %0d) during traffic, outside %0d to %0d", data, status, low, model.count_fault));
      end
      drain(4000, "counter reads under traffic");
      check_counters("after traffic");

      note("ahb: INV_CMD while busy");
      model.inval_start();
      ahb_write(INV_CMD, INV_ALL, status);
      if (status != AHB_OKAY)
        fail("INV_CMD refused while idle");
      reg_read(STATUS, data);
      if (!data[2])
        fail("STATUS bit 2 clear right after INV_CMD");
      ahb_write(INV_CMD, INV_ALL, status);
      if (status != AHB_ERROR)
        fail($sformatf("INV_CMD while busy got status %0d", status));
      wait_status(2, 1'b0, 3000, "invalidation");
      model.inval_done(cycle);

      note("ahb: accesses while rst_n is asserted");
      for (int which = 0; which < 3; which++) begin
        fork
          core_reset(released);
          begin
            wait_hclk(6);
            case (which)
              0: begin
                ahb_read(FAULT_COUNT, data, status);
                if (status != AHB_ERROR)
                  fail($sformatf("counter read during rst_n got status %0d", status));
              end
              1: begin
                ahb_write(INV_CMD, INV_ALL, status);
                if (status != AHB_ERROR)
                  fail($sformatf("INV_CMD write during rst_n got status %0d", status));
              end
              default: begin
                reg_read(STATUS, data);
                if (data[0])
                  fail("STATUS bit 0 set during rst_n");
                reg_write(INV_ASID, 32'h321);
              end
            endcase
          end
        join
        wait_ready(1200);
      end
      expect_read(INV_ASID, 32'h321, "register write during rst_n");
      void'(send_stream(s, va_of({9'h091, 9'h0A1, 9'h0B1, 9'h0C1})));
      drain(2000, "after rst_n");
      check_counters("ahb");
    endtask

    // Resets

    // Asserts rst_n between clock edges for exactly the minimum length.
    task automatic core_reset(output longint released);
      #(0.37);
      rst_n = 0;
      #(64.0);
      rst_n = 1;
      released = cycle;
    endtask

    // Asserts ahb_hresetn on an hclk edge for exactly 16 periods.
    task automatic ahb_reset(bit write_first, bit read_first, output int status, output bit [31:0] data);
      @(posedge hclk);
      ahb_hresetn <= #0.1 1'b0;
      ahb_idle();
      ahb_enable = 0;
      wait_hclk(15);
      @(posedge hclk);
      ahb_hresetn <= #0.1 1'b1;
      status = AHB_OKAY;
      data = 0;
      if (write_first || read_first) begin
        ahb_acquire();
        ahb_drive_transfer(write_first, INV_ASID, 32'h5A5, 3'd2, data, status);
        ahb_lock = 0;
      end
    endtask

    task automatic stop_traffic();
      inval_traffic_on = 0;
      wait_clk(2);
    endtask

    function stream_def sweep_stream(bit [51:0] base_a, bit [51:0] base_b);
      stream_def t;
      bit [51:0] keep;
      t = new_stream(0, 16'h0E01, 1'b1, 20'h0_0E01, 12'h0E1, 16'h0E01);
      keep = model.ctx_base;
      model.ctx_base = base_b;
      model.set_context(t.key(), 1'b1, t.root, t.asid, 16'h1E01, 11'd0, 48'd0, cycle);
      model.ctx_base = keep;
      void'(map_4k(12'h0E1, {9'h0E1, 9'h0E2, 9'h0E3, 9'h0E4}));
      return t;
    endfunction

    task automatic reset_world();
      for (int i = 0; i < 4; i++)
        inval_streams.push_back(new_stream(i % 2, 16'h0F00 + 16'(i), i[1], 20'h0_0F00 + 20'(i), 12'h0F1, 16'h0F00 + 16'(i)));
      for (int k = 0; k < 12; k++) begin
        inval_pages.push_back({9'h0F1, 9'h0F2, 9'h0F3, 9'(k * 3)});
        void'(map_4k(12'h0F1, inval_pages[k]));
      end
      inval_pages.push_back({9'h0F1, 9'h0F2, 9'h0F3, 9'h1F0});
      inval_pages.push_back({16'h0001, 20'h0});
    endtask

    // Writes INV_CMD from the first hclk after rst_n ends until it is taken, then waits for it.
    task automatic inval_after_reset(longint released);
      int status;
      int refused;
      refused = 0;
      model.inval_start();
      ahb_write(INV_CMD, INV_ALL, status);
      while (status == AHB_ERROR && refused < 16) begin
        refused++;
        ahb_write(INV_CMD, INV_ALL, status);
      end
      note($sformatf("reset_core: INV_CMD refused %0d times after rst_n, then status %0d, %0d cycles after the release",
                     refused, status, cycle - released));
      if (status != AHB_OKAY)
        fail($sformatf("INV_CMD still refused %0d transfers after rst_n ended", refused));
      wait_status(2, 1'b0, 400, "invalidation started during the tag sweep");
      model.inval_done(cycle);
      model.close_open(cycle);
    endtask

    // Asserts rst_n with test_mode high; the raw pin must clear the core within a cycle.
    task automatic test_mode_reset();
      @(negedge clk);
      test_mode = 1'b1;
      #(0.2);
      rst_n = 0;
      @(posedge clk);
      @(posedge clk);
      #(0.1);
      if (rp0_req_ready || rp1_req_ready || prs_ready || axi_rready)
        fail($sformatf("a ready output is high two cycles into rst_n in test mode (rp %b%b, prs %b, axi_r %b)",
                       rp0_req_ready, rp1_req_ready, prs_ready, axi_rready));
      if (fab0_valid || fab1_valid || axi_arvalid || prq_valid)
        fail("a valid output is high two cycles into rst_n in test mode");
      #(64.0);
      rst_n = 1;
      wait_clk(4);
      test_mode = 1'b0;
      wait_ready(1200);
    endtask

    task automatic test_reset_core();
      stream_def t;
      longint before_read;
      bit [31:0] data;
      bit [31:0] values [5];
      bit [51:0] base;
      longint released;
      int status;
      bit [63:0] response;
      start(CTX_BASE_MAIN);
      set_traffic(5, 80, 80, 4, 30, 80);
      reset_world();

      note("reset_core: rst_n in mid-traffic, then an access in the first cycle after it");
      inval_traffic_on = 1;
      fork
        inval_traffic(20);
      join_none
      wait_clk(500);
      inval_traffic_on = 0;
      fork
        core_reset(released);
        begin
          wait_hclk(6);
          ahb_read(FAULT_COUNT, data, status);
          if (status != AHB_ERROR)
            fail($sformatf("counter read during rst_n got status %0d", status));
        end
      join
      void'(send_stream(inval_streams[0], va_of(inval_pages[0])));
      void'(send_stream(inval_streams[1], va_of(inval_pages[1])));
      response = '0;
      response[2:0] = 3'd3;
      response[20:5] = inval_streams[0].rid;
      prs_queue.push_back(response);
      inval_after_reset(released);
      wait_ready(1200);
      drain(3000, "first writes after rst_n");
      if (model.count_unmatched != 1)
        fail("the response offered in the first cycle after rst_n was not taken once");
      check_counters("after rst_n");

      note("reset_core: rst_n started in each cycle of a configuration handshake");
      t = sweep_stream(CTX_BASE_MAIN, CTX_BASE_OTHER);
      for (int k = 0; k < 44; k++) begin
        base = k % 2 ? CTX_BASE_MAIN : CTX_BASE_OTHER;
        fork
          reg_write(CTX_BASE_LO, {base[31:12], 12'd0});
          begin
            wait_clk(k);
            core_reset(released);
          end
        join
        reg_write(CTX_BASE_HI, {12'd0, base[51:32]});
        model.ctx_base = base;
        wait_ready(1200);
        void'(send_stream(t, va_of({9'h0E1, 9'h0E2, 9'h0E3, 9'h0E4})));
        drain(1500, $sformatf("configuration sweep, reset %0d cycles in", k));
      end

      note("reset_core: rst_n started in each cycle around an invalidation handshake");
      for (int k = -20; k < 32; k++) begin
        fork
          begin
            wait_clk(k < 0 ? -k : 0);
            model.inval_start();
            ahb_write(INV_CMD, INV_ALL, status);
          end
          begin
            wait_clk(k < 24 ? (k > 0 ? k : 0) : 24 + (k - 24) * 40);
            core_reset(released);
          end
        join
        wait_status(2, 1'b0, 400, $sformatf("invalidation cut by rst_n %0d cycles in", k));
        model.inval_done(cycle);
        model.close_open(cycle);
        wait_ready(1200);
        void'(send_stream(t, va_of({9'h0E1, 9'h0E2, 9'h0E3, 9'h0E4})));
        drain(1500, $sformatf("invalidation sweep, reset %0d cycles in", k));
      end
      invalidate_all();

      note("reset_core: rst_n with test_mode high reaches the core without the synchronizer");
      test_mode_reset();
      void'(send_stream(t, va_of({9'h0E1, 9'h0E2, 9'h0E3, 9'h0E4})));
      drain(1500, "after a reset in test mode");

      note("reset_core: rst_n started in each cycle of a counter read");
      for (int k = 0; k < 44; k++) begin
        void'(send_stream(t, {16'h4000, 48'(random.next())}));
        drain(1000, "fault before the counter read");
        before_read = model.count_fault;
        fork
          begin
            ahb_read(FAULT_COUNT, data, status);
            if (!(status == AHB_ERROR || (status == AHB_OKAY && data == 32'(before_read))))
              fail($sformatf("counter read cut by rst_n %0d cycles in: status %0d value %0d", k, status, data));
          end
          begin
            wait_clk(k);
            core_reset(released);
          end
        join
        wait_ready(1200);
        void'(send_stream(t, {16'h4000, 48'(random.next())}));
        void'(send_stream(t, va_of({9'h0E1, 9'h0E2, 9'h0E3, 9'h0E4})));
        drain(1000, "after the counter read sweep");
        read_counters(values, status);
        if (status != AHB_OKAY || values[0] != 32'(model.count_fault) || values[3] != 0)
          fail($sformatf("counters after rst_n %0d cycles into a read: status %0d faults %0d, expected %0d",
                         k, status, values[0], model.count_fault));
      end
      check_counters("reset_core");
    endtask

    task automatic test_reset_ahb();
      stream_def t;
      longint accepted;
      bit [31:0] data;
      bit [31:0] values [5];
      bit [51:0] base;
      longint count;
      int status;
      start(CTX_BASE_MAIN);
      set_traffic(5, 80, 80, 4, 30, 80);
      reset_world();

      note("reset_ahb: ahb_hresetn in mid-traffic, with a write and a read in the first cycle after it");
      inval_traffic_on = 1;
      fork
        inval_traffic(20);
      join_none
      wait_clk(300);
      count = fab_count[0] + fab_count[1];
      ahb_reset(1'b1, 1'b0, status, data);
      if (status != AHB_OKAY)
        fail($sformatf("write in the first cycle after ahb_hresetn got status %0d", status));
      expect_read(INV_ASID, 32'h5A5, "write in the first cycle after ahb_hresetn");
      if (fab_count[0] + fab_count[1] == count)
        fail("no write left the unit during ahb_hresetn");
      expect_read(CTRL, 32'd0, "CTRL after ahb_hresetn");
      expect_read(CTX_BASE_LO, 32'd0, "CTX_BASE_LO after ahb_hresetn");
      count = fab_count[0] + fab_count[1];
      accepted = accepted_count[0] + accepted_count[1];
      wait_clk(200);
      if (fab_count[0] + fab_count[1] == count || accepted_count[0] + accepted_count[1] == accepted)
        fail("the core stopped translating after ahb_hresetn without a configuration write");

      note("reset_ahb: ahb_hresetn while an invalidation runs, with a read in the first cycle after it");
      model.inval_start();
      ahb_write(INV_CMD, INV_ALL, status);
      ahb_reset(1'b0, 1'b1, status, data);
      if (status != AHB_OKAY || data != 0)
        fail($sformatf("read in the first cycle after ahb_hresetn got status %0d value %h", status, data));
      wait_clk(800);
      count = fab_count[0] + fab_count[1];
      accepted = accepted_count[0] + accepted_count[1];
      wait_clk(200);
      if (fab_count[0] + fab_count[1] == count || accepted_count[0] + accepted_count[1] == accepted)
        fail("the core stopped translating after an invalidation cut by ahb_hresetn");
      stop_traffic();
      drain(4000, "traffic across ahb_hresetn");
      wait_clk(600);
      model.inval_done(cycle);
      model.close_open(cycle);
      configure(CTX_BASE_MAIN, 1'b1);
      wait_ready(400);
      check_counters("after ahb_hresetn");

      note("reset_ahb: ahb_hresetn started in each cycle of a configuration handshake");
      t = sweep_stream(CTX_BASE_MAIN, CTX_BASE_OTHER);
      for (int k = 0; k < 14; k++) begin
        base = k % 2 ? CTX_BASE_MAIN : CTX_BASE_OTHER;
        fork
          begin
            ahb_write(CTX_BASE_LO, {base[31:12], 12'd0}, status);
          end
          begin
            wait_hclk(k);
            ahb_reset(1'b0, 1'b0, status, data);
          end
        join
        configure(base, 1'b1);
        invalidate_all();
        wait_ready(400);
        void'(send_stream(t, va_of({9'h0E1, 9'h0E2, 9'h0E3, 9'h0E4})));
        drain(1500, $sformatf("configuration sweep, reset %0d hclk in", k));
      end

      note("reset_ahb: ahb_hresetn started in each cycle of a counter read");
      for (int k = 0; k < 12; k++) begin
        void'(send_stream(t, {16'h4000, 48'(random.next())}));
        drain(1000, "fault before the counter read");
        fork
          ahb_read(FAULT_COUNT, data, status);
          begin
            wait_hclk(k);
            ahb_reset(1'b0, 1'b0, status, data);
          end
        join
        read_counters(values, status);
        if (status != AHB_OKAY || values[0] != 32'(model.count_fault))
          fail($sformatf("FAULT_COUNT after ahb_hresetn %0d hclk into a read: status %0d value %0d, expected %0d",
                         k, status, values[0], model.count_fault));
      end
      configure(CTX_BASE_MAIN, 1'b1);
      wait_ready(400);
      check_counters("reset_ahb");
    endtask

    task automatic both_resets(int ahb_lag_hclk, int core_lag_hclk, bit access_first);
      int status;
      bit [31:0] data;
      fork
        begin
          wait_hclk(core_lag_hclk);
          #(0.37);
          rst_n = 0;
          #(64.0);
          rst_n = 1;
        end
        begin
          wait_hclk(ahb_lag_hclk);
          ahb_reset(access_first, 1'b0, status, data);
          if (access_first && status != AHB_OKAY)
            fail("write in the first cycle after both resets got ERROR");
        end
      join
    endtask

    task automatic test_reset_both();
      stream_def t;
      bit [31:0] data;
      int status;
      note("reset_both: both resets at their minimum length from a random start state");
      rst_n = 0;
      ahb_hresetn = 0;
      ahb_idle();
      ahb_hsize <= #0.1 3'd2;
      #(0.2);
      fork
        begin
          #(64.0);
          rst_n = 1;
        end
        begin
          wait_hclk(15);
          @(posedge hclk);
          ahb_hresetn <= #0.1 1'b1;
          ahb_acquire();
          ahb_drive_transfer(1'b1, INV_ASID, 32'h5A5, 3'd2, data, status);
          ahb_lock = 0;
          if (status != AHB_OKAY)
            fail("write in the first cycle after power-on reset got ERROR");
          expect_read(INV_ASID, 32'h5A5, "write in the first cycle after power-on reset");
        end
      join
      model.ctx_base = CTX_BASE_MAIN;
      reset_world();
      void'(send_stream(inval_streams[0], va_of(inval_pages[0])));
      configure(CTX_BASE_MAIN, 1'b1);
      wait_ready(1200);
      drain(2000, "first write after power-on");
      check_counters("after power-on");
      set_traffic(5, 80, 80, 4, 30, 80);

      note("reset_both: both resets together and overlapping in mid-traffic");
      for (int variant = 0; variant < 3; variant++) begin
        inval_traffic_on = 1;
        fork
          inval_traffic(20);
        join_none
        wait_clk(300);
        fork
          both_resets(variant == 1 ? 6 : 0, variant == 2 ? 6 : 0, variant == 0);
          stop_traffic();
        join
        configure(CTX_BASE_MAIN, 1'b1);
        wait_ready(1200);
        for (int i = 0; i < 4; i++)
          void'(send_stream(inval_streams[i], va_of(inval_pages[i])));
        drain(2000, $sformatf("both resets, variant %0d", variant));
        check_counters("after both resets");
      end

      note("reset_both: both resets started in each cycle of a configuration handshake");
      t = sweep_stream(CTX_BASE_MAIN, CTX_BASE_OTHER);
      for (int k = 0; k < 40; k++) begin
        fork
          ahb_write(CTX_BASE_LO, {CTX_BASE_MAIN[31:12], 12'd0}, status);
          begin
            wait_clk(k);
            both_resets(0, 0, 1'b0);
          end
        join
        configure(k % 2 ? CTX_BASE_MAIN : CTX_BASE_OTHER, 1'b1);
        wait_ready(1200);
        void'(send_stream(t, va_of({9'h0E1, 9'h0E2, 9'h0E3, 9'h0E4})));
        drain(1500, $sformatf("both resets %0d cycles into a handshake", k));
      end
      check_counters("reset_both");
    endtask

    // Invalidations timed against held walks

    task automatic inval_begin(int kind, bit [11:0] asid);
      int status;
      bit [31:0] data;
      reg_write(INV_ASID, {20'd0, asid});
      model.inval_start();
      ahb_write(INV_CMD, kind, status);
      if (status != AHB_OKAY)
        fail($sformatf("INV_CMD type %0d got status %0d", kind, status));
      reg_read(STATUS, data);
      if (!data[2])
        fail("STATUS bit 2 clear right after an INV_CMD write");
    endtask

    // Polls STATUS bit 2 for at most limit cycles; done is 0 when the invalidation is still busy.
    task automatic inval_end(longint limit, output bit done);
      bit [31:0] data;
      longint deadline;
      deadline = cycle + limit;
      do
        reg_read(STATUS, data);
      while (data[2] && cycle < deadline);
      done = !data[2];
      if (done) begin
        model.inval_done(cycle);
        model.close_open(cycle);
      end
    endtask

    // Fails when the invalidation outlasts limit, then lets everything go and waits for it.
    task automatic inval_bounded(longint limit, string what, output bit in_time);
      bit done;
      longint t0;
      t0 = cycle;
      inval_end(limit, done);
      in_time = done;
      if (done) begin
        note($sformatf("%s: invalidation completed %0d cycles later", what, cycle - t0));
        return;
      end
      fail($sformatf("%s: invalidation still busy %0d cycles later", what, cycle - t0));
      software_hold = 0;
      axi_hold.delete();
      inval_end(20000, done);
      if (!done)
        fail($sformatf("%s: invalidation never completed", what));
    endtask

    function bit [51:0] unmap_leaf(stream_def s, bit [35:0] vpn);
      return model.set_entry(s.root, {16'd0, vpn, 12'd0}, 1, 64'd0, cycle);
    endfunction

    task automatic expect_busy(string what);
      bit [31:0] data;
      reg_read(STATUS, data);
      if (data[2])
        note($sformatf("%s: invalidation still busy, its sweep over", what));
      else
        note($sformatf("%s: invalidation already complete, so this case did not reach its hazard", what));
    endtask

    // A write of the drain set that parks after the sweep (fault 31)
    task automatic review_drain_parks();
      stream_def s;
      bit [35:0] warm;
      bit [35:0] vpn;
      bit [51:0] address;
      int count;
      bit in_time;
      note("review: a write waiting on a walk when the sweep ends parks; the invalidation does not wait for its response");
      s = new_stream(0, 16'h0A31, 1'b1, 20'h0_0A31, 12'h0A3, 16'h0A31);
      warm = {9'h041, 9'h051, 9'h061, 9'h000};
      void'(map_4k(12'h0A3, warm));
      isolated(s, warm, 5, "drain and park warm-up");
      vpn = {9'h041, 9'h051, 9'h061, 9'h071};
      address = unmap_leaf(s, vpn);
      hold_word(address);
      software_hold = 1;
      count = request_log.size();
      void'(send_stream(s, va_of(vpn)));
      void'(send_stream(s, va_of(warm)));
      wait_reads(address, 1, 1000, "walk of the unmapped page");
      inval_begin(INV_ASID_ONLY, 12'h0A3);
      wait_clk(1500);
      expect_busy("drain and park");
      release_word(address);
      wait_until_requests(count + 1, 1000, "page request of the write that parked");
      inval_bounded(1500, "write parked after the sweep", in_time);
      if (in_time && !stream_inside(s))
        fail("the parked writes left before their page response");
      software_hold = 0;
      drain(3000, "write parked after the sweep");
    endtask

    // Writes that wait for a slot, or park, after the sweep (fault 33)
    task automatic review_drain_slot_wait();
      stream_def held [8];
      stream_def waiting;
      stream_def late;
      bit [35:0] warm;
      bit [35:0] vpn;
      bit [51:0] address;
      int count;
      bit in_time;
      note("review: eight slots held, one stream waiting for a slot and one more faulting after the sweep");
      warm = {9'h042, 9'h052, 9'h062, 9'h000};
      void'(map_4k(12'h0A4, warm));
      for (int j = 0; j < 8; j++) begin
        held[j] = new_stream(j % 2, 16'h0A40 + 16'(j), j[1], 20'h0_0A40 + 20'(j), 12'h0A4, 16'h0A40 + 16'(j));
        void'(send_stream(held[j], va_of(warm)));
      end
      waiting = new_stream(0, 16'h0A48, 1'b1, 20'h0_0A48, 12'h0A4, 16'h0A48);
      late = new_stream(1, 16'h0A49, 1'b0, 20'h0, 12'h0A4, 16'h0A49);
      void'(send_stream(waiting, va_of(warm)));
      void'(send_stream(late, va_of(warm)));
      drain(3000, "slot wait warm-up");
      software_hold = 1;
      count = request_log.size();
      for (int j = 0; j < 8; j++) begin
        vpn = {9'h042, 9'h052, 9'h062, 9'(9'h010 + j)};
        void'(unmap_leaf(held[j], vpn));
        void'(send_stream(held[j], va_of(vpn)));
      end
      wait_until_requests(count + 8, 3000, "eight held slots");
      vpn = {9'h042, 9'h052, 9'h062, 9'h020};
      address = unmap_leaf(waiting, vpn);
      void'(send_stream(waiting, va_of(vpn)));
      void'(send_stream(waiting, va_of(warm)));
      wait_reads(address, 1, 1000, "walk of the stream that waits for a slot");
      vpn = {9'h042, 9'h052, 9'h062, 9'h021};
      address = unmap_leaf(late, vpn);
      hold_word(address);
      void'(send_stream(late, va_of(vpn)));
      wait_reads(address, 1, 1000, "walk of the late stream");
      wait_clk(100);
      inval_begin(INV_ALL, 12'h0);

      // Send writes of a waiting, a parked and a walking stream during the sweep
      wait_clk(60);
      void'(send_stream(waiting, va_of(warm)));
      void'(send_stream(held[0], va_of(warm)));
      void'(send_stream(late, va_of(warm)));
      wait_clk(1400);
      expect_busy("slot wait");
      release_word(address);
      wait_clk(100);
      if (request_log.size() != count + 8)
        fail($sformatf("%0d page requests with eight slots held, expected 8", request_log.size() - count));
      inval_bounded(1500, "writes waiting for a slot after the sweep", in_time);
      software_hold = 0;
      drain(8000, "writes waiting for a slot after the sweep");
    endtask

    // A replay in stage T when the sweep ends goes back to its descriptor entry, to wait on its own
    // walk or, with refault set, on a page request for its own page
    task automatic review_drain_replay(bit refault);
      stream_def s;
      stream_def filler;
      bit [11:0] asid;
      bit [8:0] top;
      bit [35:0] warm;
      bit [35:0] head;
      bit [35:0] slot_page;
      bit [35:0] pages [$];
      bit [51:0] holds [$];
      bit [51:0] address;
      bit [127:0] request;
      int index;
      int walks;
      int last;
      int steady;
      int reads_before;
      int count;
      bit in_time;
      string what;
      if (refault)
        what = "replay back in its descriptor entry for a new page request";
      else
        what = "replay back in its descriptor entry for its walk";
      note({"review: a replay held in T by a full walk table when the sweep ends; ", what});
      asid = refault ? 12'h0A8 : 12'h0A5;
      top = refault ? 9'h0E8 : 9'h0E7;
      s = new_stream(0, 16'h0A51 + 16'(refault), 1'b1, 20'h0_0A51, asid, 16'h0A51);
      filler = new_stream(1, 16'h0A61 + 16'(refault), 1'b0, 20'h0, 12'h0A6, 16'h0A61);
      warm = {9'h043, 9'h053, 9'h063, 9'h000};
      void'(map_4k(asid, warm));
      void'(map_4k(12'h0A6, {top, 9'h1FF, 9'h012, 9'h000}));
      void'(send_stream(s, va_of(warm)));
      void'(send_stream(filler, va_of({top, 9'h1FF, 9'h012, 9'h000})));
      drain(3000, "replay warm-up");
      head = {9'h043, 9'h053, 9'h063, 9'h072};
      address = unmap_leaf(s, head);
      page_action[{asid, head}] = ACT_IGNORE;
      if (refault) begin
        // Park the head while its walk is held, behind a younger write that faults elsewhere
        slot_page = {9'h043, 9'h054, 9'h063, 9'h073};
        void'(unmap_leaf(s, slot_page));
        page_action[{asid, slot_page}] = ACT_IGNORE;
        hold_word(address);
        count = request_log.size();
        void'(send_stream(s, va_of(head)));
        wait_reads(address, 1, 1000, "walk of the older write");
        void'(send_stream(s, va_of(slot_page)));
        wait_until_requests(count + 1, 2000, "page request of the younger write");
        request = request_log[request_log.size() - 1];
        expect_request(request_log.size() - 1, s.rid, slot_page, 0, 1, "page request of the younger write");
        release_word(address);
        wait_clk(100);
      end else begin
        slot_page = head;
        fault_and_wait(s, head, 2000, "replay page", index);
        request = request_log[index];
      end

      // Fill the walk table from port 1, one walk per 1 GB region
      for (int k = 0; k < 24; k++) begin
        pages.push_back({top, 9'(k), 9'h012, 9'h034});
        holds.push_back(map_4k(12'h0A6, pages[k]));
        hold_word(holds[k]);
      end
      foreach (pages[k])
        void'(send_stream(filler, va_of(pages[k])));
      last = 0;
      steady = 0;
      while (steady < 200) begin
        @(posedge clk);
        walks = 0;
        foreach (holds[k])
          if (model.reads_of(holds[k]) > 0)
            walks++;
        steady = walks == last ? steady + 1 : 0;
        last = walks;
      end
      note($sformatf("review: %0d walks held on port 1", walks));
      if (walks < 12)
        fail($sformatf("port 1 holds only %0d walks, fewer than the 12 walk entries", walks));

      // Answer the fault; the head's replay misses and waits in T for a walk entry
      void'(map_4k(asid, slot_page));
      reads_before = model.reads_of(address);
      respond(request, 0);
      wait_clk(80);
      if (model.reads_of(address) != reads_before)
        fail($sformatf("the replay found a walk entry with %0d walks held", walks));
      inval_begin(INV_ASID_ONLY, asid);
      wait_clk(1500);
      expect_busy(what);

      // Free one entry for the replay, keep it waiting, then let the fillers go
      if (!refault)
        hold_word(address);
      count = request_log.size();
      release_word(holds[0]);
      wait_reads(address, reads_before + 1, 1000, "walk of the replay");
      if (refault) begin
        wait_until_requests(count + 1, 1000, "page request of the replayed write");
        expect_request(count, s.rid, head, 0, 1, "page request of the replayed write");
      end
      for (int k = 1; k < holds.size(); k++)
        release_word(holds[k]);
      inval_bounded(1500, what, in_time);
      if (refault) begin
        if (in_time && !stream_inside(s))
          fail("the replayed writes left before their second page response");
        void'(map_4k(asid, head));
        respond(request_log[count], 0);
      end else
        release_word(address);
      page_action.delete({asid, head});
      page_action.delete({asid, slot_page});
      drain(6000, what);
    endtask

    // Replays whose context fetch fails (fault 32, R2-3)
    task automatic review_replay_context(bit bus_error);
      stream_def s;
      stream_def other;
      bit [35:0] warm;
      bit [35:0] vpn;
      bit [51:0] address;
      bit [127:0] request;
      longint faulted;
      longint errors;
      int index;
      int reads_before;
      string how;
      if (bus_error)
        how = "read gets an error response";
      else
        how = "was removed";
      note($sformatf("review: parked replays whose context %s, with a write of that context waiting on port 1", how));
      s = new_stream(0, 16'h0A71 + 16'(bus_error), 1'b1, 20'h0_0A71, 12'h0A7, 16'h0A71);
      other = new_stream(1, s.rid, s.pv, s.pasid, 12'h0A7, 16'h0A71);
      warm = {9'h044, 9'h054, 9'h064, 9'h000};
      void'(map_4k(12'h0A7, warm));
      void'(send_stream(s, va_of(warm)));
      void'(send_stream(other, va_of(warm)));
      drain(3000, "context replay warm-up");
      vpn = {9'h044, 9'h054, 9'h064, 9'(9'h070 + bus_error)};
      void'(unmap_leaf(s, vpn));
      page_action[{12'h0A7, vpn}] = ACT_IGNORE;
      fault_and_wait(s, vpn, 2000, "context replay page", index);
      request = request_log[index];
      void'(send_stream(s, va_of(warm)));
      void'(send_stream(s, va_of(warm)));
      wait_clk(50);

      // Break the context and drop it from the cache
      change_acquire();
      void'(map_4k(12'h0A7, vpn));
      if (bus_error)
        model.set_context_error(s.key(), 1, 1'b1, cycle);
      else
        model.set_context(s.key(), 1'b0, s.root, s.asid, s.domain, 11'd0, 48'd0, cycle);
      invalidate_context(s);
      change_lock = 0;

      // Hold the fetch so that the replay and the other port's write meet on it
      address = model.context_address(s.key());
      reads_before = model.reads_of(address);
      hold_word(address);
      faulted = model.left_by_status[FAULTED];
      errors = model.left_by_status[BUS_ERROR];
      void'(send_stream(other, va_of(warm)));
      wait_reads(address, reads_before + 1, 1000, "context fetch of the waiting write");
      respond(request, 0);
      wait_clk(60);
      release_word(address);
      drain(3000, "replays with a failing context");
      if (bus_error) begin
        if (model.left_by_status[BUS_ERROR] - errors != 4)
          fail($sformatf("%0d writes left with bus error after the context read failed, expected 4",
                         model.left_by_status[BUS_ERROR] - errors));
        model.set_context_error(s.key(), 1, 1'b0, cycle);
      end else if (model.left_by_status[FAULTED] - faulted != 4)
        fail($sformatf("%0d writes left faulted after their context was removed, expected 4",
                       model.left_by_status[FAULTED] - faulted));
      note($sformatf("review: context fetched %0d times for four writes", model.reads_of(address) - reads_before));
      page_action.delete({12'h0A7, vpn});
    endtask

    // Cases of the second design review

    task automatic test_review();
      stream_def sa;
      stream_def sb;
      stream_def c;
      stream_def s1;
      stream_def s2;
      bit [35:0] a_page;
      bit [35:0] b_page;
      bit [35:0] vpn;
      bit [51:0] address;
      bit [127:0] request;
      bit [63:0] response;
      longint mark;
      int count;
      int index;
      int waited;
      start(CTX_BASE_MAIN);
      set_traffic(0, 100, 100, 4, 16, 100);
      sa = new_stream(0, 16'h0A01, 1'b1, 20'h0_0A01, 12'h0A1, 16'h0A01);
      sb = new_stream(1, 16'h0A02, 1'b0, 20'h0, 12'h0A1, 16'h0A02);
      void'(map_4k(12'h0A1, {9'h011, 9'h011, 9'h011, 9'h011}));
      void'(send_stream(sa, va_of({9'h011, 9'h011, 9'h011, 9'h011})));
      void'(send_stream(sb, va_of({9'h011, 9'h011, 9'h011, 9'h011})));
      drain(2000, "review warm-up");

      note("review: a write merged into another page's walk does not take its fault");
      a_page = {9'h021, 9'h031, 9'h041, 9'h051};
      b_page = {9'h021, 9'h031, 9'h042, 9'h052};
      void'(map_4k(12'h0A1, b_page));
      set_traffic(0, 100, 100, 20, 24, 100);
      software_hold = 1;
      count = request_log.size();
      mark = model.reads_total;
      wait_ports_empty();
      void'(send_stream(sa, va_of(a_page)));
      wait_clk(1);
      void'(send_stream(sb, va_of(b_page)));
      wait_until_requests(count + 1, 2000, "merged page fault");
      wait_clk(200);
      if (stream_inside(sb))
        fail("the mapped page B did not leave while A's fault waits for its response");
      if (requests_of(sb.rid) != 0)
        fail("the mapped page B got a page request from A's walk");
      expect_reads(mark, 5, "A's walk and B's own walk from the walk cache");
      software_hold = 0;
      drain(3000, "merged page fault");
      void'(send_stream(sa, va_of({9'h021, 9'h031, 9'h043, 9'h053})));
      void'(send_stream(sa, va_of({9'h021, 9'h031, 9'h042, 9'h052})));
      drain(3000, "same-stream variant");
      set_traffic(0, 100, 100, 4, 16, 100);

      note("review: a replay after its context changed uses the new context");
      c = new_stream(0, 16'h0A10, 1'b1, 20'h0_0A10, 12'h0A1, 16'h0A10);
      vpn = {9'h031, 9'h041, 9'h051, 9'h061};
      void'(map_4k(12'h0A1, {9'h031, 9'h041, 9'h051, 9'h000}));
      void'(map_4k(12'h0A2, vpn));
      page_action[{12'h0A1, vpn}] = ACT_IGNORE;
      fault_and_wait(c, vpn, 2000, "replay after context change", index);
      request = request_log[index];
      change_acquire();
      c.asid = 12'h0A2;
      c.root = root_of(12'h0A2);
      c.domain = 16'h8A10;
      model.set_context(c.key(), 1'b1, c.root, c.asid, c.domain, 11'd0, 48'd0, cycle);
      invalidate_context(c);
      change_lock = 0;
      respond(request, 0);
      drain(3000, "replay after context change");

      note("review: a replay that merges into a walk older than its response");
      s1 = new_stream(0, 16'h0A21, 1'b0, 20'h0, 12'h0A1, 16'h0A21);
      s2 = new_stream(1, 16'h0A22, 1'b1, 20'h0_0A22, 12'h0A1, 16'h0A22);
      void'(send_stream(s1, va_of({9'h011, 9'h011, 9'h011, 9'h011})));
      void'(send_stream(s2, va_of({9'h011, 9'h011, 9'h011, 9'h011})));
      drain(2000, "pre-response warm-up");
      vpn = {9'h011, 9'h011, 9'h011, 9'h0A9};
      address = word(s1, vpn, 1);
      page_action[{12'h0A1, vpn}] = ACT_IGNORE;
      fault_and_wait(s1, vpn, 2000, "pre-response walk", index);
      request = request_log[index];
      hold_word(address);
      count = model.reads_of(address);
      void'(send_stream(s2, va_of(vpn)));
      wait_reads(address, count + 1, 1000, "second walk of the page");
      change_acquire();
      void'(map_4k(12'h0A1, vpn));
      change_lock = 0;
      respond(request, 0);
      waited = 0;
      while (response_log.size() == 0 || response_log[response_log.size() - 1][2:0] != request[75:73]) begin
        @(posedge clk);
        if (++waited > 2000)
          break;
      end
      wait_clk(40);
      release_word(address);
      page_action.delete({12'h0A1, vpn});
      drain(4000, "pre-response walk");
      check_counters("review cases");

      review_drain_parks();
      review_drain_slot_wait();
      review_drain_replay(1'b0);
      review_drain_replay(1'b1);
      review_replay_context(1'b0);
      review_replay_context(1'b1);
      check_counters("review");
    endtask

    // Measures the write rate of one port on warm hits with its link ready.
    task automatic hit_rate(stream_def s, bit [35:0] pages [$], real least, string what);
      longint t0;
      longint n0;
      real rate;
      foreach (pages[k])
        void'(send_stream(s, va_of(pages[k])));
      drain(2000, what);
      for (int n = 0; n < 150; n++)
        void'(send_stream(s, va_of(pages[n % pages.size()])));
      wait_clk(30);
      t0 = cycle;
      n0 = accepted_count[s.port];
      wait_clk(100);
      rate = real'(accepted_count[s.port] - n0) / real'(cycle - t0);
      note($sformatf("%s: port %0d takes %0.2f hits per cycle", what, s.port, rate));
      if (rate < least)
        fail($sformatf("%s: port %0d takes %0.2f hits per cycle, expected at least %0.2f", what, s.port, rate, least));
      drain(2000, what);
    endtask

    // Writes of the drain set that park after the sweep

    // Sends a write whose leaf read is held and a hit of its stream behind it, then invalidates the
    // stream's ASID and waits until the sweep is over. Both writes are in the pending buffer when the
    // sweep ends, so the invalidation must still be busy.
    task automatic park_after_sweep(stream_def s, bit [35:0] warm, bit [35:0] vpn, string what, output bit [51:0] address);
      bit [31:0] data;
      address = unmap_leaf(s, vpn);
      hold_word(address);
      void'(send_stream(s, va_of(vpn)));
      void'(send_stream(s, va_of(warm)));
      wait_reads(address, 1, 1000, {what, ", leaf read"});
      wait_clk(20);
      inval_begin(INV_ASID_ONLY, s.asid);

      // Wait out the sweep, two cycles for each of the 256 walk-cache sets
      wait_clk(1500);
      reg_read(STATUS, data);
      if (!data[2])
        fail($sformatf("%s: invalidation completed while a write of the drain set still waited on its walk", what));
      else
        note($sformatf("%s: sweep over, invalidation busy with the write on its walk", what));
    endtask

    // Polls STATUS bit 2 after the write has parked or gone to wait for a slot, and fails when the
    // invalidation still waits for it
    task automatic expect_completion(longint since, string what, output bit done);
      inval_end(1000, done);
      if (done)
        note($sformatf("%s: invalidation seen complete %0d cycles after the walk ended", what, cycle - since));
      else
        fail($sformatf("%s: invalidation still busy %0d cycles after the walk ended; a write that parks or waits for a slot must leave the drain set",
                       what, cycle - since));
    endtask

    task automatic test_drain_park();
      stream_def s;
      stream_def x;
      stream_def held [8];
      bit [35:0] warm;
      bit [35:0] vpn;
      bit [51:0] address;
      int count;
      int responses;
      longint released;
      bit done;
      start(CTX_BASE_MAIN);
      set_traffic(0, 100, 100, 4, 12, 100);

      note("drain_park: a write parks after the sweep, its page response held until the invalidation completes");
      s = new_stream(0, 16'h0E11, 1'b1, 20'h0_0E11, 12'h0E1, 16'h0E11);
      warm = {9'h0E1, 9'h011, 9'h021, 9'h000};
      void'(map_4k(12'h0E1, warm));
      isolated(s, warm, 5, "drain_park warm-up");
      software_hold = 1;
      count = request_log.size();
      vpn = {9'h0E1, 9'h011, 9'h021, 9'h031};
      park_after_sweep(s, warm, vpn, "write granted a slot", address);
      release_word(address);
      released = cycle;
      wait_until_requests(count + 1, 1000, "page request of the write that parked");
      expect_request(count, s.rid, vpn, 0, 1, "page request of the write that parked");
      expect_completion(released, "write granted a slot", done);
      if (writes_inside(s) != 2)
        fail($sformatf("%0d of the two parked writes are inside before their page response", writes_inside(s)));
      software_hold = 0;
      if (!done) begin
        inval_end(20000, done);
        if (!done)
          fail("write granted a slot: invalidation never completed");
      end
      drain(4000, "write granted a slot");

      note("drain_park: a write waits for a slot after the sweep, with all eight slots held");
      warm = {9'h0E2, 9'h012, 9'h022, 9'h000};
      void'(map_4k(12'h0E2, warm));
      void'(map_4k(12'h0E3, warm));
      for (int j = 0; j < 8; j++) begin
        held[j] = new_stream(j % 2, 16'h0E20 + 16'(j), j[1], 20'h0_0E20 + 20'(j), 12'h0E2, 16'h0E20 + 16'(j));
        void'(send_stream(held[j], va_of(warm)));
      end
      x = new_stream(1, 16'h0E31, 1'b0, 20'h0, 12'h0E3, 16'h0E31);
      void'(send_stream(x, va_of(warm)));
      drain(3000, "slot wait warm-up");

      // Hold every slot on an unanswered page request
      software_hold = 1;
      count = request_log.size();
      for (int j = 0; j < 8; j++) begin
        vpn = {9'h0E2, 9'h012, 9'h022, 9'(9'h040 + j)};
        void'(unmap_leaf(held[j], vpn));
        void'(send_stream(held[j], va_of(vpn)));
      end
      wait_until_requests(count + 8, 3000, "eight held slots");

      vpn = {9'h0E2, 9'h012, 9'h022, 9'h050};
      park_after_sweep(x, warm, vpn, "write left waiting for a slot", address);
      release_word(address);
      released = cycle;
      wait_clk(200);
      if (request_log.size() != count + 8)
        fail($sformatf("%0d page requests with all eight slots held, expected 8", request_log.size() - count));
      expect_completion(released, "write left waiting for a slot", done);
      if (writes_inside(x) != 2)
        fail($sformatf("%0d of the two writes waiting for a slot are inside while every slot is held", writes_inside(x)));
      responses = response_log.size();
      software_hold = 0;
      if (!done) begin
        inval_end(20000, done);
        if (!done)
          fail("write left waiting for a slot: invalidation never completed");
      end

      // The waiting stream gets a slot only after a response frees one
      wait_until_requests(count + 9, 6000, "page request of the stream that waited for a slot");
      expect_request(count + 8, x.rid, vpn, 0, 1, "page request of the stream that waited for a slot");
      if (response_log.size() == responses)
        fail("the stream that waited got its page request before any slot was answered");
      drain(8000, "write left waiting for a slot");
      check_counters("drain_park");
    endtask

    // Eight slots held and a ninth stream's candidate waiting

    task automatic test_slots_full();
      stream_def all [9];
      stream_def waiting;
      stream_def granted;
      stream_def bystander;
      bit [35:0] warm;
      bit [35:0] page;
      bit [35:0] vpn;
      bit [51:0] address;
      bit [127:0] request;
      bit [7:0] groups;
      int count;
      int group;
      int owner;
      int waited;
      int steady;
      int waiting_count;
      longint accepted;
      longint taken;
      logic ready;
      start(CTX_BASE_MAIN);
      set_traffic(0, 100, 100, 4, 12, 100);
      warm = {9'h0F1, 9'h021, 9'h031, 9'h000};
      void'(map_4k(12'h0F1, warm));
      for (int j = 0; j < 9; j++) begin
        all[j] = new_stream(j % 2, 16'h0F10 + 16'(j), j[1], 20'h0_0F10 + 20'(j), 12'h0F1, 16'h0F10 + 16'(j));
        void'(send_stream(all[j], va_of(warm)));
      end
      drain(3000, "slots_full warm-up");

      note("slots_full: seven streams fault and hold their slots");
      software_hold = 1;
      count = request_log.size();
      for (int j = 0; j < 7; j++) begin
        vpn = {9'h0F1, 9'h021, 9'h031, 9'(9'h010 + j)};
        void'(unmap_leaf(all[j], vpn));
        void'(send_stream(all[j], va_of(vpn)));
        void'(send_stream(all[j], va_of(warm)));
      end
      wait_until_requests(count + 7, 3000, "seven held slots");

      // Streams 7 (port 1) and 8 (port 0) wait on one walk, so both ask when it faults
      note("slots_full: two streams of two ports fault on one walk with one slot left");
      page = {9'h0F1, 9'h021, 9'h031, 9'h020};
      address = unmap_leaf(all[7], page);
      hold_word(address);
      send_pair(all[8], va_of(page), all[7], va_of(page));
      void'(send_stream(all[7], va_of(warm)));
      void'(send_stream(all[8], va_of(warm)));
      wait_reads(address, 1, 1000, "leaf read of the shared page");
      wait_clk(50);
      release_word(address);
      wait_until_requests(count + 8, 2000, "eighth slot");
      wait_clk(300);
      if (request_log.size() != count + 8)
        fail($sformatf("%0d page requests with seven slots held and two streams on one fault, expected 8",
                       request_log.size() - count));
      if (model.reads_of(address) != 1)
        fail($sformatf("the shared page was walked %0d times, expected once", model.reads_of(address)));
      groups = '0;
      for (int i = count; i < request_log.size() && i < count + 8; i++)
        groups[request_log[i][75:73]] = 1'b1;
      if (groups != 8'hFF)
        fail($sformatf("the eight page requests use groups %b, expected all eight", groups));
      if (requests_of(all[7].rid) + requests_of(all[8].rid) != 1) begin
        fail($sformatf("streams on the shared fault got %0d and %0d page requests, expected one between them",
                       requests_of(all[7].rid), requests_of(all[8].rid)));
        software_hold = 0;
        drain(12000, "slots_full");
        return;
      end
      granted = requests_of(all[7].rid) == 1 ? all[7] : all[8];
      waiting = requests_of(all[7].rid) == 1 ? all[8] : all[7];
      note($sformatf("slots_full: rid %h took the eighth slot, rid %h waits on port %0d", granted.rid, waiting.rid, waiting.port));
      if (writes_inside(waiting) != 2)
        fail($sformatf("%0d of the two writes of the waiting stream are inside", writes_inside(waiting)));

      // Flood the waiting stream's port until it stalls, while the other port keeps translating
      note("slots_full: the waiting stream floods its port while every slot is held");
      bystander = new_stream(1 - waiting.port, 16'h0F30, 1'b1, 20'h0_0F30, 12'h0F1, 16'h0F30);
      taken = accepted_count[waiting.port];
      for (int n = 0; n < 40; n++)
        void'(send_stream(waiting, va_of(warm)));
      for (int n = 0; n < 20; n++)
        void'(send_stream(bystander, va_of(warm)));
      accepted = taken;
      steady = 0;
      waited = 0;
      while (steady < 200 && waited < 4000) begin
        @(posedge clk);
        waited++;
        steady = accepted_count[waiting.port] == accepted ? steady + 1 : 0;
        accepted = accepted_count[waiting.port];
      end
      ready = waiting.port == 0 ? rp0_req_ready : rp1_req_ready;
      waiting_count = writes_inside(waiting);
      note($sformatf("slots_full: port %0d took %0d of 40 writes and stalled, %0d writes of the stream inside",
                     waiting.port, accepted - taken, waiting_count));
      if (queued(waiting.port) == 0)
        fail($sformatf("port %0d took all 40 writes of a stream that waits for a slot", waiting.port));
      else if (ready)
        fail($sformatf("port %0d ready is high with a write offered after %0d idle cycles", waiting.port, steady));
      if (waiting_count != 2 + int'(accepted - taken))
        fail($sformatf("%0d writes of the waiting stream are inside, expected %0d; some left before the stream had a slot",
                       waiting_count, 2 + int'(accepted - taken)));
      if (stream_inside(bystander))
        fail($sformatf("%0d writes of another stream on port %0d did not leave while the slots were full",
                       writes_inside(bystander), bystander.port));
      if (request_log.size() != count + 8)
        fail($sformatf("%0d page requests while every slot was held, expected 8", request_log.size() - count));
      for (int j = 0; j < 9; j++)
        if (all[j] != waiting && writes_inside(all[j]) != 2)
          fail($sformatf("rid %h: %0d of its two parked writes are inside before its page response",
                         all[j].rid, writes_inside(all[j])));

      // Answer the slots; the waiting stream takes the first one that frees
      note("slots_full: responses free the slots");
      software_hold = 0;
      wait_until_requests(count + 9, 6000, "page request of the waiting stream");
      if (request_log.size() > count + 8) begin
        request = request_log[count + 8];
        expect_request(count + 8, waiting.rid, page, 0, 1, "page request of the waiting stream");
        group = request[75:73];
        owner = -1;
        for (int i = count; i < count + 8; i++)
          if (request_log[i][75:73] == 3'(group))
            owner = i;
        for (int j = 0; j < 9; j++)
          if (owner >= 0 && all[j].rid == request_log[owner][51:36] && stream_inside(all[j]))
            fail($sformatf("group %0d went to rid %h while %0d writes of rid %h, its previous stream, were inside",
                           group, waiting.rid, writes_inside(all[j]), all[j].rid));
      end
      drain(12000, "slots_full");
      for (int j = 0; j < 9; j++)
        if (requests_of(all[j].rid) != 1)
          fail($sformatf("rid %h got %0d page requests, expected one", all[j].rid, requests_of(all[j].rid)));
      check_counters("slots_full");
    endtask

    // Responses that name a held slot with another stream

    // Holds all eight slots on unanswered page requests, then sends each slot refusals that carry its
    // group index with another RID, PASID or PV. None of them may match, so every parked write stays
    // inside until the software answers its own request.
    task automatic foreign_responses();
      stream_def held [8];
      bit [35:0] warm;
      bit [35:0] vpn;
      bit [127:0] request;
      bit [63:0] response;
      bit [7:0] groups;
      bit [31:0] unmatched_before;
      bit [31:0] unmatched_after;
      int count;
      int waited;
      warm = {9'h111, 9'h011, 9'h021, 9'h000};
      void'(map_4k(12'h111, warm));
      for (int j = 0; j < 8; j++) begin
        held[j] = new_stream(j % 2, 16'h1101 + 16'(j), 1'b1, 20'h1_1101 + 20'(j), 12'h111, 16'h1101 + 16'(j));
        void'(send_stream(held[j], va_of(warm)));
      end
      drain(3000, "foreign responses warm-up");

      note("response_match: eight streams fault and hold every slot");
      software_hold = 1;
      count = request_log.size();
      for (int j = 0; j < 8; j++) begin
        vpn = {9'h111, 9'h011, 9'h021, 9'(9'h040 + j)};
        void'(unmap_leaf(held[j], vpn));
        void'(send_stream(held[j], va_of(vpn)));
        void'(send_stream(held[j], va_of(warm)));
      end
      wait_until_requests(count + 8, 3000, "eight held slots");
      groups = '0;
      for (int i = count; i < request_log.size(); i++)
        groups[request_log[i][75:73]] = 1'b1;
      if (groups != 8'hFF)
        fail($sformatf("the eight page requests use groups %b, expected all eight", groups));

      // Send each group a refusal with one field of its stream changed
      note("response_match: each slot gets refusals with its group and another RID, PASID or PV");
      reg_read(UNMATCHED_COUNT, unmatched_before);
      for (int i = count; i < count + 8 && i < request_log.size(); i++) begin
        request = request_log[i];
        for (int field = 0; field < 3; field++) begin
          response = '0;
          response[2:0] = request[75:73];
          response[4:3] = 2'd2;
          response[20:5] = request[51:36];
          response[40:21] = request[71:52];
          response[41] = request[72];
          case (field)
            0: response[20:5] = response[20:5] ^ 16'h8000;
            1: response[40:21] = response[40:21] ^ 20'h8_0000;
            default: response[41] = !response[41];
          endcase
          prs_queue.push_back(response);
        end
      end
      waited = 0;
      while (prs_queue.size() > 0 && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      wait_clk(100);
      reg_read(UNMATCHED_COUNT, unmatched_after);
      if (unmatched_after - unmatched_before != 32'd24)
        fail($sformatf("UNMATCHED_COUNT rose by %0d over 24 refusals that named another stream",
                       unmatched_after - unmatched_before));
      for (int j = 0; j < 8; j++)
        if (writes_inside(held[j]) != 2)
          fail($sformatf("rid %h: %0d of its two parked writes are inside after refusals that named another stream",
                         held[j].rid, writes_inside(held[j])));
      check_counters("foreign responses");

      // Answer each slot with its own stream
      note("response_match: the software answers each slot");
      software_hold = 0;
      drain(6000, "foreign responses");
      for (int j = 0; j < 8; j++)
        if (requests_of(held[j].rid) != 1)
          fail($sformatf("rid %h got %0d page requests, expected one", held[j].rid, requests_of(held[j].rid)));
    endtask

    task automatic test_response_match();
      start(CTX_BASE_MAIN);
      set_traffic(0, 100, 100, 4, 12, 100);
      foreign_responses();
      check_counters("response_match");
    endtask

    // Slots replaying together while their streams keep writing

    function int queued_of(stream_def s);
      int count;
      count = rp_valid[s.port] && rp_header[s.port][79:64] == s.rid ? 1 : 0;
      foreach (rp_queue[s.port][i])
        if (rp_queue[s.port][i][79:64] == s.rid)
          count++;
      return count;
    endfunction

    // Keeps four writes queued on each port, taken in turn from the port's streams
    task automatic keep_writing(stream_def streams [7], bit [35:0] pages [2], ref int sent [7], ref int turn [2]);
      int j;
      for (int p = 0; p < 2; p++)
        while (rp_queue[p].size() < 4) begin
          do
            turn[p] = (turn[p] + 1) % 7;
          while (streams[turn[p]].port != p);
          j = turn[p];
          void'(send_stream(streams[j], va_of(pages[p])));
          sent[j]++;
        end
    endtask

    // Parks seven streams in slots 0 to 6 and answers them together. Each has a long parked list and
    // keeps writing, so that every one of the seven slots replays without pause until its list ends.
    // The order of the slots is free, but none of them may be passed over for as long as the others go
    // on. The window of 300 cycles is about fifteen times the replay period of a slot and ends before
    // any list does.
    task automatic replay_turns();
      stream_def parked [7];
      bit [35:0] warm [2];
      bit [35:0] vpn;
      int sent [7];
      int left [7];
      int gone [7];
      int turn [2];
      int count;
      string counts;
      turn = '{0, 0};

      // Give each port its own bank, so that the replays of the two ports never meet in B
      for (int p = 0; p < 2; p++) begin
        warm[p] = {9'h121, 9'h011, 9'h021, 9'(p)};
        void'(map_4k(12'h121, warm[p]));
      end
      for (int j = 0; j < 7; j++) begin
        parked[j] = new_stream(j % 2, 16'h1201 + 16'(j), j[1], 20'h1_1201 + 20'(j), 12'h121, 16'h1201 + 16'(j));
        void'(send_stream(parked[j], va_of(warm[j % 2])));
        sent[j] = 1;
      end
      drain(3000, "replay turns warm-up");

      // Fault one stream at a time, so that each takes the lowest free slot
      note("replay_turns: seven streams fault in turn and hold slots 0 to 6");
      software_hold = 1;
      for (int j = 0; j < 7; j++) begin
        count = request_log.size();
        vpn = {9'h121, 9'h011, 9'h021, 9'(9'h040 + j)};
        void'(unmap_leaf(parked[j], vpn));
        void'(send_stream(parked[j], va_of(vpn)));
        sent[j]++;
        wait_until_requests(count + 1, 2000, "slot of a parked stream");
        if (request_log.size() > count && request_log[count][75:73] != 3'(j))
          note($sformatf("replay_turns: rid %h holds group %0d", parked[j].rid, request_log[count][75:73]));
      end

      // Build a long list behind each stream
      for (int n = 0; n < 32; n++)
        for (int j = 0; j < 7; j++) begin
          void'(send_stream(parked[j], va_of(warm[j % 2])));
          sent[j]++;
        end
      wait_ports_empty();
      wait_clk(100);
      for (int j = 0; j < 7; j++)
        if (writes_inside(parked[j]) != sent[j] - 1)
          fail($sformatf("rid %h: %0d of %0d writes are inside before its page response", parked[j].rid,
                         writes_inside(parked[j]), sent[j] - 1));

      // Answer all seven and let the first replays start
      note("replay_turns: all seven answered while every stream keeps writing");
      software_hold = 0;
      for (int n = 0; n < 100; n++) begin
        keep_writing(parked, warm, sent, turn);
        @(posedge clk);
      end

      // Count the writes of each stream that leave in the window
      for (int j = 0; j < 7; j++)
        left[j] = sent[j] - writes_inside(parked[j]) - queued_of(parked[j]);
      for (int n = 0; n < 300; n++) begin
        keep_writing(parked, warm, sent, turn);
        @(posedge clk);
      end
      counts = "";
      for (int j = 0; j < 7; j++) begin
        gone[j] = sent[j] - writes_inside(parked[j]) - queued_of(parked[j]) - left[j];
        counts = {counts, $sformatf(" %0d", gone[j])};
      end
      note($sformatf("replay_turns: writes left in 300 cycles by the streams of slots 0 to 6:%s", counts));
      for (int j = 0; j < 7; j++) begin
        if (gone[j] == 0)
          fail($sformatf("rid %h: no write left in 300 cycles while %0d of its writes were parked and the other slots replayed",
                         parked[j].rid, writes_inside(parked[j])));

        // Check that the window ended with parked writes left, since the ingress registers hold two
        if (writes_inside(parked[j]) <= 2)
          fail($sformatf("rid %h: its parked list ended within the window, so the slots did not all replay throughout",
                         parked[j].rid));
      end
      drain(8000, "replay turns");
    endtask

    task automatic test_replay_turns();
      start(CTX_BASE_MAIN);
      set_traffic(0, 100, 100, 4, 12, 100);
      replay_turns();
      check_counters("replay_turns");
    endtask

    task automatic run_test();
      case (test_name)
        "workload": test_workload();
        "miss": test_miss();
        "order": test_order();
        "fault": test_fault();
        "inval": test_inval();
        "axi_error": test_axi_error();
        "ahb": test_ahb();
        "reset_core": test_reset_core();
        "reset_ahb": test_reset_ahb();
        "reset_both": test_reset_both();
        "review": test_review();
        "backpressure": test_backpressure();
        "drain_park": test_drain_park();
        "slots_full": test_slots_full();
        "response_match": test_response_match();
        "replay_turns": test_replay_turns();
        "slot_free": test_slot_free();
        "region_walks": test_region_walks();
        "region_bursts": test_region_bursts();
        "sweep_merges": test_sweep_merges();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
