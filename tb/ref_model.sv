// Tsumebite-IOMMU reference model
package tsumebite_ref_pkg;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam bit [1:0] TRANSLATED = 2'd0;
  localparam bit [1:0] FAULTED = 2'd1;
  localparam bit [1:0] BUS_ERROR = 2'd2;

  // Writes of a stream still parked behind a refused response are judged
  // this long after the last of them left.
  localparam longint SLOT_MARGIN = 48;

  // A walk may go on after its writes were parked and refused, so a table read may serve a write
  // that left up to this long ago.
  localparam longint RECENT = 3000;

  typedef struct packed {
    bit [1:0]  status;
    bit [51:0] address;
    bit [15:0] domain;
    bit [11:0] asid;
    bit [1:0]  size;
    bit        table_fault;
    bit [1:0]  reason;
    bit [1:0]  level;
  } outcome_t;

  // Deterministic generator, independent of process order
  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned count);
      return count == 0 ? 0 : next() % count;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  class word_history;
    bit [63:0] value[$];
    bit        error[$];
    longint    from[$];
    longint    till[$];
  endclass

  class write_record;
    int         port;
    bit [63:0]  va;
    bit [15:0]  rid;
    bit         pv;
    bit [19:0]  pasid;
    bit [15:0]  handle;
    bit [9:0]   length;
    bit         no_snoop;
    bit [37:0]  stream;
    longint     arrival;
    longint     window_start;
    longint     first_valid;
    longint     leave;
    bit         must_fault;
    bit         may_fault;
    bit         may_refault;
    bit         parked;
    bit         released_early;
    bit         in_ingress;
    longint     port_order;
    bit [35:0]  refault_page;
    bit [127:0] result;
    int         serial;

    function bit [35:0] page();
      return va[47:12];
    endfunction

    function bit [36:0] context_key();
      return {rid, pv, pv ? pasid : 20'd0};
    endfunction

    function string describe();
      return $sformatf("write #%0d port %0d rid %h pv %0d pasid %h va %h handle %h (arrived %0d)",
                       serial, port, rid, pv, pasid, va, handle, arrival);
    endfunction
  endclass

  class stream_def;
    int        port;
    bit [15:0] rid;
    bit        pv;
    bit [19:0] pasid;
    bit [11:0] asid;
    bit [15:0] domain;
    bit [39:0] root;

    function bit [36:0] key();
      return {rid, pv, pv ? pasid : 20'd0};
    endfunction
  endclass

  class stream_state;
    bit [37:0]   key;
    write_record writes[$];
    bit          bound;
    int          group;
    bit [35:0]   slot_page;
    bit          fail_open;
    bit          forced_left;
    longint      fail_response;
    longint      fail_last_leave;
    bit          success_open;
    longint      success_last_leave;
  endclass

  class iommu_model;

    // Memory image
    bit [63:0]   memory [bit [48:0]];
    bit          memory_error [bit [48:0]];
    word_history history [bit [48:0]];
    bit          open_words [bit [48:0]];

    // Page tables and contexts
    bit [51:0]   ctx_base;
    bit [39:0]   table_next;
    int          table_level [bit [39:0]];
    bit [39:0]   table_root [bit [39:0]];
    bit [35:0]   table_prefix [bit [39:0]];
    bit [39:0]   asid_root [int];
    bit          pointer_write;
    rng          random;

    // Writes inside the unit
    stream_state streams [bit [37:0]];
    write_record by_handle0 [bit [15:0]];
    write_record by_handle1 [bit [15:0]];
    int          inside_count;
    longint      port_accepts [2];
    write_record recently_left [$];
    int          serial;
    longint      left_count;
    longint      left_by_status [4];

    // Page request slots
    bit          slot_waiting [8];
    bit [37:0]   slot_stream [8];
    bit [35:0]   slot_page [8];
    longint      slot_time [8];

    // Counters as the unit must report them
    longint      count_fault;
    longint      count_bus_error;
    longint      count_request;
    longint      count_response;
    longint      count_unmatched;

    // Walk tracking by ARID
    bit          ar_busy [32];
    bit [51:0]   ar_address [32];
    bit          ar_context [32];
    int          ar_level [32];
    bit          ar_exempt [32];
    bit          ar_counted [32];
    bit          ar_continue [32];
    bit [39:0]   ar_next_table [32];
    int          busy_words [bit [51:0]];
    int          read_count [bit [51:0]];
    bit          pointer_seen [bit [39:0]];
    longint      reads_total;
    longint      context_reads;
    bit          inval_active;
    longint      inval_done_time;

    // Field choices where the interface leaves a value open
    bit          address_fault_context;
    bit          forced_fault_context;

    int          errors;
    int          error_limit;
    bit          verbose;

    function new(bit [63:0] seed);
      random = new(seed ^ 64'h5eed_0f_a11);
      table_next = 40'h9_8765_4000;
      ctx_base = 0;
      pointer_write = 1;
      error_limit = 30;
      inval_done_time = -1000;
      clear_core();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("BENCH FAIL %s", text);
    endfunction

    // Memory image with its history

    function bit [63:0] read_now(bit [51:0] address);
      return memory.exists(address[51:3]) ? memory[address[51:3]] : 64'd0;
    endfunction

    function bit error_now(bit [51:0] address);
      return memory_error.exists(address[51:3]) ? memory_error[address[51:3]] : 1'b0;
    endfunction

    function void legal_words(bit [51:0] address, longint t0, longint t1, ref bit [63:0] values[$], ref bit errs[$]);
      word_history h;
      values.delete();
      errs.delete();
      if (history.exists(address[51:3])) begin
        h = history[address[51:3]];
        foreach (h.value[i])
          if (h.from[i] <= t1 && h.till[i] >= t0) begin
            values.push_back(h.value[i]);
            errs.push_back(h.error[i]);
          end
      end
      if (values.size() == 0) begin
        values.push_back(read_now(address));
        errs.push_back(error_now(address));
      end
    endfunction

    // A cached old value stays legal till an invalidation that covers it completes.
    function void set_word(bit [51:0] address, bit [63:0] value, bit error, bit old_cached, longint now);
      word_history h;
      int last;
      if (!history.exists(address[51:3])) begin
        h = new;
        h.value.push_back(read_now(address));
        h.error.push_back(error_now(address));
        h.from.push_back(0);
        h.till.push_back(NEVER);
        history[address[51:3]] = h;
      end
      h = history[address[51:3]];
      last = h.value.size() - 1;
      if (old_cached && !h.error[last])
        open_words[address[51:3]] = 1;
      else
        h.till[last] = now;
      h.value.push_back(value);
      h.error.push_back(error);
      h.from.push_back(now);
      h.till.push_back(NEVER);
      memory[address[51:3]] = value;
      memory_error[address[51:3]] = error;
    endfunction

    function void close_open(longint now);
      word_history h;
      foreach (open_words[key]) begin
        h = history[key];
        for (int i = 0; i < h.value.size() - 1; i++)
          if (h.till[i] == NEVER)
            h.till[i] = now;
      end
      open_words.delete();
    endfunction

    function int open_count();
      return open_words.size();
    endfunction

    // Table entries

    static function bit reserved_set(bit [63:0] entry, int level);
      if (entry[6:2] != 0 || entry[11:8] != 0 || entry[63:52] != 0)
        return 1;
      if ((level == 4 || level == 1) && entry[7])
        return 1;
      if (level == 3 && entry[7] && entry[29:12] != 0)
        return 1;
      if (level == 2 && entry[7] && entry[20:12] != 0)
        return 1;
      return 0;
    endfunction

    static function bit is_leaf(bit [63:0] entry, int level);
      return level == 1 || ((level == 3 || level == 2) && entry[7]);
    endfunction

    static function bit [63:0] table_entry(bit [39:0] page, bit leaf, bit write);
      return {12'd0, page, 4'd0, leaf, 5'd0, write, 1'b1};
    endfunction

    static function bit [8:0] index_of(bit [63:0] va, int level);
      case (level)
        4: return va[47:39];
        3: return va[38:30];
        2: return va[29:21];
        default: return va[20:12];
      endcase
    endfunction

    static function bit [35:0] prefix_of(bit [35:0] vpn, int level);
      bit [35:0] mask;
      mask = level >= 4 ? 36'd0 : ~((36'd1 << (9 * level)) - 36'd1);
      return vpn & mask;
    endfunction

    function bit cached_entry(bit [51:0] address, bit [63:0] entry);
      int level;
      level = table_level.exists(address[51:12]) ? table_level[address[51:12]] : 0;
      if (level == 0)
        return entry[0];
      return entry[0] && !reserved_set(entry, level);
    endfunction

    function void set_table_word(bit [51:0] address, bit [63:0] value, bit error, longint now);
      set_word(address, value, error, cached_entry(address, read_now(address)), now);
    endfunction

    function bit [39:0] new_table(int level, bit [39:0] root, bit [35:0] vpn);
      bit [39:0] page;
      page = table_next;
      table_next = table_next + 40'd1 + (random.chance(30) ? 40'd1 : 40'd0);
      table_level[page] = level;
      table_root[page] = level == 4 ? page : root;
      table_prefix[page] = prefix_of(vpn, level);
      return page;
    endfunction

    function bit [39:0] new_root(int asid);
      bit [39:0] root;
      root = new_table(4, 0, 0);
      asid_root[asid] = root;
      return root;
    endfunction

    function bit [51:0] entry_address(bit [39:0] table_page, bit [63:0] va, int level);
      return {table_page, 12'd0} + {40'd0, index_of(va, level), 3'd0};
    endfunction

    // Returns the table of the level, creating pointers on the way down; 0 when a leaf stands above it.
    function bit [39:0] table_for(bit [39:0] root, bit [63:0] va, int level, bit create, longint now);
      bit [39:0] page;
      bit [51:0] address;
      bit [63:0] entry;
      page = root;
      for (int l = 4; l > level; l--) begin
        address = entry_address(page, va, l);
        entry = read_now(address);
        if (!entry[0] || reserved_set(entry, l) || is_leaf(entry, l) || error_now(address)) begin
          if (!create)
            return 0;
          entry = table_entry(new_table(l - 1, root, va[47:12]), 1'b0, pointer_write | random.chance(50));
          set_table_word(address, entry, 1'b0, now);
        end
        page = entry[51:12];
      end
      return page;
    endfunction

    // Maps the page of va with a leaf of size 0 (4 KB), 1 (2 MB) or 2 (1 GB).
    function bit [51:0] map_page(bit [39:0] root, bit [63:0] va, int size, bit [39:0] page, bit write, longint now);
      bit [39:0] table_page;
      bit [51:0] address;
      bit [39:0] leaf_page;
      table_page = table_for(root, va, size + 1, 1'b1, now);
      address = entry_address(table_page, va, size + 1);
      leaf_page = size == 2 ? {page[39:18], 18'd0} : size == 1 ? {page[39:9], 9'd0} : page;
      set_table_word(address, table_entry(leaf_page, size != 0, write), 1'b0, now);
      return address;
    endfunction

    function bit [51:0] set_entry(bit [39:0] root, bit [63:0] va, int level, bit [63:0] value, longint now);
      bit [39:0] table_page;
      bit [51:0] address;
      table_page = table_for(root, va, level, 1'b1, now);
      address = entry_address(table_page, va, level);
      set_table_word(address, value, error_now(address), now);
      return address;
    endfunction

    function bit [51:0] set_entry_error(bit [39:0] root, bit [63:0] va, int level, bit error, longint now);
      bit [39:0] table_page;
      bit [51:0] address;
      table_page = table_for(root, va, level, 1'b1, now);
      address = entry_address(table_page, va, level);
      set_table_word(address, read_now(address), error, now);
      return address;
    endfunction

    function bit [51:0] word_of(bit [39:0] root, bit [63:0] va, int level);
      bit [39:0] table_page;
      table_page = table_for(root, va, level, 1'b0, 0);
      return table_page == 0 ? 52'd0 : entry_address(table_page, va, level);
    endfunction

    // Contexts

    function bit [51:0] context_address(bit [36:0] key);
      return ctx_base + {11'd0, key, 4'd0};
    endfunction

    function void set_context(bit [36:0] key, bit present, bit [39:0] root, bit [11:0] asid, bit [15:0] domain,
                              bit [10:0] reserved_low, bit [47:0] reserved_high, longint now);
      bit [51:0] address;
      bit        cached;
      address = context_address(key);
      cached = read_now(address) & 64'd1;
      set_word(address, {asid, root, reserved_low, present}, error_now(address), cached, now);
      set_word(address + 52'd8, {reserved_high, domain}, error_now(address + 52'd8), cached, now);
    endfunction

    function void set_context_error(bit [36:0] key, int beat, bit error, longint now);
      bit [51:0] address;
      address = context_address(key) + (beat == 1 ? 52'd8 : 52'd0);
      set_word(address, read_now(address), error, read_now(context_address(key)) & 64'd1, now);
    endfunction

    // Outcomes

    function outcome_t plain(bit [1:0] status, write_record w, bit [15:0] domain, bit [11:0] asid);
      outcome_t o;
      o = '0;
      o.status = status;
      o.address = w.va[51:0];
      o.domain = domain;
      o.asid = asid;
      return o;
    endfunction

    function outcome_t table_fault(write_record w, bit [15:0] domain, bit [11:0] asid, int reason, int level);
      outcome_t o;
      o = plain(FAULTED, w, domain, asid);
      o.table_fault = 1;
      o.reason = reason[1:0];
      o.level = 2'(level - 1);
      return o;
    endfunction

    function outcome_t translation(write_record w, bit [63:0] entry, int level, bit [15:0] domain, bit [11:0] asid);
      outcome_t o;
      bit [39:0] page;
      o = plain(TRANSLATED, w, domain, asid);
      page = level == 3 ? {entry[51:30], w.va[29:12]} : level == 2 ? {entry[51:21], w.va[20:12]} : entry[51:12];
      o.address = {page, w.va[11:0]};
      o.size = 2'(level - 1);
      return o;
    endfunction

    static function void add(ref outcome_t outs[$], input outcome_t o);
      foreach (outs[i])
        if (outs[i] == o)
          return;
      outs.push_back(o);
    endfunction

    function void walk(write_record w, bit [39:0] root, bit [11:0] asid, bit [15:0] domain,
                       longint t0, longint t1, ref outcome_t outs[$]);
      bit [39:0] tables[$];
      int        levels[$];
      bit [63:0] values[$];
      bit        errs[$];
      bit [39:0] table_page;
      int        level;
      bit [63:0] entry;
      tables.push_back(root);
      levels.push_back(4);
      while (tables.size() > 0) begin
        table_page = tables.pop_front();
        level = levels.pop_front();
        legal_words(entry_address(table_page, w.va, level), t0, t1, values, errs);
        foreach (values[i]) begin
          entry = values[i];
          if (errs[i])
            add(outs, plain(BUS_ERROR, w, domain, asid));
          else if (!entry[0])
            add(outs, table_fault(w, domain, asid, 0, level));
          else if (reserved_set(entry, level))
            add(outs, table_fault(w, domain, asid, 2, level));
          else if (is_leaf(entry, level)) begin
            if (!entry[1])
              add(outs, table_fault(w, domain, asid, 1, level));
            else
              add(outs, translation(w, entry, level, domain, asid));
          end else begin
            tables.push_back(entry[51:12]);
            levels.push_back(level - 1);
          end
        end
      end
    endfunction

    // Every outcome that a lookup of w between t0 and t1 may legally give
    function void compute(write_record w, longint t0, longint t1, ref outcome_t outs[$]);
      bit [51:0] address;
      bit [63:0] beat0[$];
      bit [63:0] beat1[$];
      bit        error0[$];
      bit        error1[$];
      outs.delete();
      if (w.va[63:48] != 0) begin
        address_fault(w, t0, t1, outs);
        return;
      end
      address = context_address(w.context_key());
      legal_words(address, t0, t1, beat0, error0);
      legal_words(address + 52'd8, t0, t1, beat1, error1);
      foreach (beat0[i])
        foreach (beat1[j]) begin
          if (error0[i] || error1[j])
            add(outs, plain(BUS_ERROR, w, 0, 0));
          else if (!beat0[i][0] || beat0[i][11:1] != 0 || beat1[j][63:16] != 0)
            add(outs, plain(FAULTED, w, 0, 0));
          else
            walk(w, beat0[i][51:12], beat0[i][63:52], beat1[j][15:0], t0, t1, outs);
        end
    endfunction

    // Domain and ASID that a faulted write carries when no walk decided it
    function void context_choices(write_record w, longint t0, longint t1, bit use_context, ref outcome_t outs[$]);
      bit [51:0] address;
      bit [63:0] beat0[$];
      bit [63:0] beat1[$];
      bit        error0[$];
      bit        error1[$];
      add(outs, plain(FAULTED, w, 0, 0));
      if (!use_context)
        return;
      address = context_address(w.context_key());
      legal_words(address, t0, t1, beat0, error0);
      legal_words(address + 52'd8, t0, t1, beat1, error1);
      foreach (beat0[i])
        foreach (beat1[j])
          if (!error0[i] && !error1[j] && beat0[i][0] && beat0[i][11:1] == 0 && beat1[j][63:16] == 0)
            add(outs, plain(FAULTED, w, beat1[j][15:0], beat0[i][63:52]));
    endfunction

    function void address_fault(write_record w, longint t0, longint t1, ref outcome_t outs[$]);
      context_choices(w, t0, t1, address_fault_context, outs);
    endfunction

    function void forced_fault(write_record w, longint t0, longint t1, ref outcome_t outs[$]);
      context_choices(w, t0, t1, forced_fault_context, outs);
    endfunction

    static function bit [127:0] header_of(write_record w, outcome_t o);
      return {o.size, w.pv, o.asid, o.status, w.no_snoop, w.length, w.handle, o.domain, w.rid, o.address};
    endfunction

    static function string header_text(bit [127:0] h);
      return $sformatf("status %0d addr %h rid %h domain %h handle %h len %0d ns %0d asid %h pv %0d size %0d",
                       h[112:111], h[51:0], h[67:52], h[83:68], h[99:84], h[109:100], h[110], h[124:113], h[125], h[127:126]);
    endfunction

    // Streams and writes

    function void clear_core();
      streams.delete();
      by_handle0.delete();
      by_handle1.delete();
      inside_count = 0;
      for (int g = 0; g < 8; g++) begin
        slot_waiting[g] = 0;
        slot_stream[g] = 0;
        slot_page[g] = 0;
        slot_time[g] = 0;
      end
      count_fault = 0;
      count_bus_error = 0;
      count_request = 0;
      count_response = 0;
      count_unmatched = 0;
      for (int id = 0; id < 32; id++) begin
        ar_busy[id] = 0;
        ar_continue[id] = 0;
        ar_exempt[id] = 0;
        ar_counted[id] = 0;
      end
      busy_words.delete();
      recently_left.delete();
      port_accepts[0] = 0;
      port_accepts[1] = 0;
      inval_active = 0;
    endfunction

    // The core reset drops every write inside and empties every cache.
    function void reset_core(longint now);
      clear_core();
      close_open(now);
    endfunction

    function stream_state stream_of(bit [37:0] key);
      stream_state s;
      if (!streams.exists(key)) begin
        s = new;
        s.key = key;
        streams[key] = s;
      end
      return streams[key];
    endfunction

    static function bit [37:0] stream_key(int port, bit [15:0] rid, bit pv, bit [19:0] pasid);
      return {port[0], rid, pv, pv ? pasid : 20'd0};
    endfunction

    function write_record find(int port, bit [15:0] handle);
      if (port == 0)
        return by_handle0.exists(handle) ? by_handle0[handle] : null;
      return by_handle1.exists(handle) ? by_handle1[handle] : null;
    endfunction

    function bit has_flag_inside(stream_state s, int which);
      foreach (s.writes[i])
        if ((which == 0 && (s.writes[i].must_fault || s.writes[i].may_fault)) ||
            (which == 1 && s.writes[i].may_refault) || (which == 2 && s.writes[i].parked))
          return 1;
      return 0;
    endfunction

    function write_record accept(int port, bit [127:0] header, longint now);
      write_record w;
      stream_state s;
      w = new;
      w.port = port;
      w.va = header[63:0];
      w.rid = header[79:64];
      w.pasid = header[99:80];
      w.pv = header[100];
      w.handle = header[116:101];
      w.length = header[126:117];
      w.no_snoop = header[127];
      w.stream = stream_key(port, w.rid, w.pv, w.pasid);
      w.arrival = now;
      w.window_start = now;
      w.first_valid = -1;
      w.serial = serial++;
      w.port_order = port_accepts[port]++;
      s = stream_of(w.stream);
      if (s.fail_open && (has_flag_inside(s, 0) || now <= s.fail_last_leave + SLOT_MARGIN))
        w.may_fault = 1;
      if (s.success_open && (has_flag_inside(s, 1) || now <= s.success_last_leave + SLOT_MARGIN)) begin
        w.may_refault = 1;
        w.refault_page = s.slot_page;
      end
      if (find(port, w.handle) != null)
        fail($sformatf("bench reused handle %h on port %0d", w.handle, port));
      if (port == 0)
        by_handle0[w.handle] = w;
      else
        by_handle1[w.handle] = w;
      s.writes.push_back(w);
      inside_count++;
      return w;
    endfunction

    function string flags_text(write_record w, stream_state s);
      string text;
      text = "";
      if (w.must_fault)
        text = {text, " refused"};
      if (w.may_fault)
        text = {text, " maybe-refused"};
      if (w.parked)
        text = {text, " replayed"};
      if (w.released_early)
        text = {text, " maybe-released"};
      if (w.in_ingress)
        text = {text, " maybe-in-ingress"};
      if (s.forced_left)
        text = {text, " after-refused"};
      return text == "" ? "" : {"; flags", text};
    endfunction

    function void mark_first_valid(int port, bit [127:0] header, longint now);
      write_record w;
      w = find(port, header[99:84]);
      if (w != null && w.first_valid < 0)
        w.first_valid = now;
    endfunction

    // A translated header left on link port
    function write_record leave(int port, bit [127:0] header, longint now);
      write_record w;
      stream_state s;
      outcome_t outs[$];
      outcome_t forced[$];
      bit [127:0] legal[$];
      int kind[$];
      int matched;
      w = find(port, header[99:84]);
      if (w == null) begin
        fail($sformatf("cycle %0d: fab%0d header with handle %h matches no write inside: %s",
                       now, port, header[99:84], header_text(header)));
        return null;
      end
      s = streams[w.stream];
      if (s.writes[0] != w)
        fail($sformatf("cycle %0d: fab%0d %s left ahead of older %s of its stream",
                       now, port, w.describe(), s.writes[0].describe()));
      if (w.must_fault) begin
        forced_fault(w, w.window_start, now, forced);
        foreach (forced[i]) begin
          legal.push_back(header_of(w, forced[i]));
          kind.push_back(2);
        end
      end else begin
        compute(w, w.window_start, now, outs);
        foreach (outs[i])
          if (!outs[i].table_fault) begin
            legal.push_back(header_of(w, outs[i]));
            kind.push_back(0);
          end else if (w.may_refault && w.page() == w.refault_page) begin
            legal.push_back(header_of(w, outs[i]));
            kind.push_back(1);
          end
        if (w.may_fault && s.fail_open) begin
          forced_fault(w, w.window_start, now, forced);
          foreach (forced[i]) begin
            legal.push_back(header_of(w, forced[i]));
            kind.push_back(2);
          end
        end
      end
      if (w.in_ingress || (w.released_early && !(w.must_fault && s.forced_left))) begin
        compute(w, w.arrival, now, outs);
        foreach (outs[i])
          if (!outs[i].table_fault) begin
            legal.push_back(header_of(w, outs[i]));
            kind.push_back(3);
          end
      end
      if (verbose)
        $display("[%0d] leave fab%0d %s: %s%s", now, port, w.describe(), header_text(header), flags_text(w, s));
      // Prefer the refused reading when a forced fault and the write's own fault look alike.
      matched = -1;
      foreach (legal[i])
        if (legal[i] == header && (matched < 0 || kind[i] == 2))
          matched = i;
      if (matched < 0) begin
        fail($sformatf("cycle %0d: fab%0d %s left with %s%s", now, port, w.describe(), header_text(header), flags_text(w, s)));
        if (errors <= error_limit) begin
          foreach (legal[i])
            $display("  legal: %s", header_text(legal[i]));
          if (legal.size() == 0)
            $display("  legal: none, the write must not leave yet (a page request is due first)");
        end
      end
      if (matched >= 0 && kind[matched] == 2) begin
        s.fail_last_leave = now;
        s.forced_left = 1;
      end
      else if (s.fail_open && w.arrival > s.fail_response)
        s.fail_open = 0;
      if (w.may_refault)
        s.success_last_leave = now;
      case (header[112:111])
        FAULTED: count_fault++;
        BUS_ERROR: count_bus_error++;
        default: ;
      endcase
      left_by_status[header[112:111]]++;
      left_count++;
      w.leave = now;
      w.result = header;
      foreach (s.writes[i])
        if (s.writes[i] == w) begin
          s.writes.delete(i);
          break;
        end
      if (port == 0)
        by_handle0.delete(w.handle);
      else
        by_handle1.delete(w.handle);
      inside_count--;
      recently_left.push_back(w);
      while (recently_left.size() > 0 && recently_left[0].leave < now - RECENT)
        void'(recently_left.pop_front());
      return w;
    endfunction

    function bit slot_held(stream_state s);
      if (!s.bound)
        return 0;
      if (slot_waiting[s.group] && slot_stream[s.group] == s.key)
        return 1;
      return has_flag_inside(s, 2);
    endfunction

    function bit faults_on(write_record w, longint now, bit [11:0] asid, bit [15:0] domain, int reason, int level);
      outcome_t outs[$];
      compute(w, w.window_start, now, outs);
      foreach (outs[i])
        if (outs[i].table_fault && outs[i].asid == asid && outs[i].domain == domain &&
            outs[i].reason == reason && outs[i].level == level)
          return 1;
      return 0;
    endfunction

    function bit only_faults_elsewhere(write_record w, longint now, bit [35:0] page);
      outcome_t outs[$];
      compute(w, w.window_start, now, outs);
      if (w.page() == page)
        return 0;
      foreach (outs[i])
        if (!outs[i].table_fault)
          return 0;
      return 1;
    endfunction

    function void page_request(bit [127:0] message, longint now, output int port_found);
      bit [35:0] page;
      bit [15:0] rid;
      bit [19:0] pasid;
      bit        pv;
      int        group;
      bit [11:0] asid;
      bit [15:0] domain;
      int        reason;
      int        level;
      stream_state s;
      stream_state chosen;
      string     why;
      bit        ok;
      page = message[35:0];
      rid = message[51:36];
      pasid = message[71:52];
      pv = message[72];
      group = message[75:73];
      asid = message[87:76];
      domain = message[103:88];
      reason = message[105:104];
      level = message[107:106];
      port_found = -1;
      count_request++;
      if (message[127:108] != 0)
        fail($sformatf("cycle %0d: page request reserved bits %h are not zero", now, message[127:108]));
      if (!pv && pasid != 0)
        fail($sformatf("cycle %0d: page request with PV clear carries PASID %h", now, pasid));
      if (slot_waiting[group])
        fail($sformatf("cycle %0d: page request with group %0d, which still waits for its response", now, group));
      why = "no write of the stream inside faults on that page";
      chosen = null;
      for (int port = 0; port < 2 && chosen == null; port++) begin
        if (!streams.exists(stream_key(port, rid, pv, pasid)))
          continue;
        s = streams[stream_key(port, rid, pv, pasid)];
        if (slot_held(s)) begin
          if (s.group != group) begin
            why = $sformatf("the stream holds group %0d", s.group);
            continue;
          end
          if (slot_waiting[s.group]) begin
            why = "the stream's page request has not been answered";
            continue;
          end
        end
        ok = 0;
        foreach (s.writes[i])
          if (s.writes[i].page() == page && faults_on(s.writes[i], now, asid, domain, reason, level)) begin
            ok = 1;
            break;
          end else if (slot_held(s) && only_faults_elsewhere(s.writes[i], now, s.slot_page)) begin
            why = $sformatf("an older parked write (%s) faults on another page first", s.writes[i].describe());
            break;
          end
        if (ok) begin
          chosen = s;
          port_found = port;
        end
      end
      if (chosen == null) begin
        fail($sformatf("cycle %0d: page request page %h rid %h pv %0d pasid %h group %0d asid %h domain %h reason %0d level %0d: %s",
                       now, page, rid, pv, pasid, group, asid, domain, reason, level + 1, why));
        return;
      end
      chosen.bound = 1;
      chosen.group = group;
      chosen.slot_page = page;
      slot_waiting[group] = 1;
      slot_stream[group] = chosen.key;
      slot_page[group] = page;
      slot_time[group] = now;
    endfunction

    // Returns 1 when the response matched its slot.
    // A write that may have been released to its egress queue before the fault keeps its own result.
    function bit could_finish(write_record w, longint till);
      outcome_t outs[$];
      compute(w, w.arrival, till, outs);
      foreach (outs[i])
        if (!outs[i].table_fault)
          return 1;
      return 0;
    endfunction

    function bit page_response(bit [63:0] message, longint now);
      int group;
      int code;
      bit [37:0] key;
      stream_state s;
      write_record w;
      group = message[2:0];
      code = message[4:3];
      count_response++;
      key = slot_stream[group];
      if (!slot_waiting[group] || key[36:21] != message[20:5] || key[20] != message[41] || key[19:0] != message[40:21]) begin
        count_unmatched++;
        return 0;
      end
      slot_waiting[group] = 0;
      s = streams[key];
      foreach (s.writes[i]) begin
        w = s.writes[i];
        if (w.arrival < slot_time[group] && !w.parked && !w.must_fault && could_finish(w, slot_time[group]))
          w.released_early = 1;
        // The ingress register and its two-entry skid hold the youngest writes of a port; a write still
        // there is held until the slot frees and then looked up as usual, or parks if it passed first.
        if (code != 0 && port_accepts[w.port] - w.port_order <= 3)
          w.in_ingress = 1;
        if (code == 0) begin
          w.window_start = now;
          w.may_refault = 1;
          w.parked = port_accepts[w.port] - w.port_order > 3;
          w.refault_page = s.slot_page;
        end else
          w.must_fault = 1;
      end
      s.forced_left = 0;
      if (code == 0) begin
        s.success_open = 1;
        s.success_last_leave = now;
      end else begin
        s.fail_open = 1;
        s.fail_response = now;
        s.fail_last_leave = now;
      end
      return 1;
    endfunction

    // Walks seen on the AXI read channel

    function bit key_waiting(bit [36:0] key);
      for (int port = 0; port < 2; port++)
        if (streams.exists({port[0], key}) && streams[{port[0], key}].writes.size() > 0)
          return 1;
      foreach (recently_left[i])
        if (recently_left[i].context_key() == key)
          return 1;
      return 0;
    endfunction

    function bit needs_word(write_record w, bit [39:0] page, bit [35:0] region, int shift);
      bit [39:0] roots[$];
      if (w.va[63:48] != 0 || (w.va[47:12] >> shift) != region)
        return 0;
      roots_of(w.context_key(), roots);
      foreach (roots[r])
        if (roots[r] == table_root[page])
          return 1;
      return 0;
    endfunction

    function void roots_of(bit [36:0] key, ref bit [39:0] roots[$]);
      bit [51:0] address;
      word_history h;
      roots.delete();
      address = context_address(key);
      if (history.exists(address[51:3])) begin
        h = history[address[51:3]];
        foreach (h.value[i])
          if (h.value[i][0])
            roots.push_back(h.value[i][51:12]);
      end else if (read_now(address) & 64'd1)
        roots.push_back(read_now(address) >> 12);
    endfunction

    function bit table_read_wanted(bit [39:0] page, bit [8:0] index, int level);
      bit [35:0] region;
      int shift;
      shift = 9 * (level - 1);
      region = (table_prefix[page] >> shift) | {27'd0, index};
      foreach (streams[key])
        foreach (streams[key].writes[i])
          if (needs_word(streams[key].writes[i], page, region, shift))
            return 1;
      foreach (recently_left[i])
        if (needs_word(recently_left[i], page, region, shift))
          return 1;
      return 0;
    endfunction

    function void axi_address(int id, bit [51:0] address, bit [7:0] length, longint now);
      bit [51:0] offset;
      bit [39:0] page;
      int level;
      if (ar_busy[id])
        fail($sformatf("cycle %0d: ARID %0d issued again while its read is outstanding", now, id));
      if (!ar_continue[id])
        ar_exempt[id] = inval_active || now <= inval_done_time + 64;
      else if (inval_active)
        ar_exempt[id] = 1;
      level = 0;
      ar_context[id] = 0;
      if (length == 1) begin
        ar_context[id] = 1;
        context_reads++;
        offset = address - ctx_base;
        if (ar_continue[id])
          fail($sformatf("cycle %0d: ARID %0d began a context read before reading the table its last read pointed to", now, id));
        if (address[3:0] != 0 || offset[51:41] != 0)
          fail($sformatf("cycle %0d: context read at %h is no entry of the context table at %h", now, address, ctx_base));
        else if (!key_waiting(offset[40:4]))
          fail($sformatf("cycle %0d: context read at %h for RID %h PV %0d PASID %h, which no write inside or lately left needs",
                         now, address, offset[40:25], offset[24], offset[23:4]));
      end else if (length == 0) begin
        page = address[51:12];
        if (address[2:0] != 0 || !table_level.exists(page)) begin
          fail($sformatf("cycle %0d: table read at %h is not an entry of any page table", now, address));
          level = 1;
        end else begin
          level = table_level[page];
          if (ar_continue[id] && page != ar_next_table[id])
            fail($sformatf("cycle %0d: ARID %0d read %h instead of following its pointer to table %h", now, id, address, ar_next_table[id]));
          else if (!ar_continue[id] && level != 4 && !pointer_seen.exists(page))
            fail($sformatf("cycle %0d: walk began at level %0d table %h, which no earlier read pointed to", now, level, page));
          if (!table_read_wanted(page, address[11:3], level))
            fail($sformatf("cycle %0d: level %0d read at %h, which no write inside or lately left needs", now, level, address));
        end
      end else
        fail($sformatf("cycle %0d: ARLEN %0d", now, length));
      ar_counted[id] = 0;
      if (!ar_exempt[id] && (ar_context[id] || level <= 3)) begin
        if (busy_words.exists(address) && busy_words[address] > 0)
          fail($sformatf("cycle %0d: %s at %h read by a second walk while the first is in flight",
                         now, ar_context[id] ? "context entry" : $sformatf("level %0d entry", level), address));
        busy_words[address] = busy_words.exists(address) ? busy_words[address] + 1 : 1;
        ar_counted[id] = 1;
      end
      if (read_count.exists(address))
        read_count[address]++;
      else
        read_count[address] = 1;
      reads_total++;
      ar_busy[id] = 1;
      ar_address[id] = address;
      ar_level[id] = level;
    endfunction

    function void axi_done(int id, bit [63:0] data, bit error);
      int level;
      if (ar_counted[id])
        busy_words[ar_address[id]]--;
      ar_counted[id] = 0;
      ar_busy[id] = 0;
      level = ar_level[id];
      if (!ar_context[id] && !error && level > 1 && data[0] && !reserved_set(data, level) && !is_leaf(data, level)) begin
        ar_continue[id] = 1;
        ar_next_table[id] = data[51:12];
        pointer_seen[data[51:12]] = 1;
      end else
        ar_continue[id] = 0;
    endfunction

    function void inval_start();
      inval_active = 1;
      for (int id = 0; id < 32; id++)
        if (ar_busy[id] || ar_continue[id]) begin
          ar_exempt[id] = 1;
          if (ar_counted[id]) begin
            busy_words[ar_address[id]]--;
            ar_counted[id] = 0;
          end
        end
    endfunction

    function void inval_done(longint now);
      inval_active = 0;
      inval_done_time = now;
    endfunction

    function int reads_of(bit [51:0] address);
      return read_count.exists(address) ? read_count[address] : 0;
    endfunction

    function void list_inside(int limit);
      int shown;
      shown = 0;
      foreach (streams[key])
        foreach (streams[key].writes[i])
          if (shown++ < limit)
            $display("  inside: %s%s", streams[key].writes[i].describe(),
                     streams[key].writes[i].must_fault ? " refused" : streams[key].writes[i].parked ? " replayed" : "");
      for (int g = 0; g < 8; g++)
        if (slot_waiting[g])
          $display("  group %0d waits for a response (page %h, since %0d)", g, slot_page[g], slot_time[g]);
    endfunction

  endclass

endpackage
