// ---------------------------------------------------------------------------
// vtu_ref_model.sv    Reference model and scoreboard
// ---------------------------------------------------------------------------

package vtu_ref_model_pkg;

  import vtu_tb_pkg::*;
  import vtu_ref_op_pkg::*;

  class vtu_ref_model;

    int        lanes;
    int        error_count;
    int        error_limit;

    // -----------------------------------------------------------------------
    // Configuration
    // -----------------------------------------------------------------------

    // Range registers: 64 words (four per entry) for every version. A version
    // is added when a write is issued; ops may see any version from the one
    // committed at their accept up to the latest issued.
    bit [31:0] range_word[int];
    int        latest_version;
    int        committed_version;
    bit [31:0] ctrl;

    // Walker page table
    pte_t      global_pte[bit [35:0]];
    pte_t      asid_pte[bit [51:0]];

    // -----------------------------------------------------------------------
    // Scoreboard state
    // -----------------------------------------------------------------------

    vtu_ref_op pending[$];
    vtu_ref_op history[$];
    bit        keep_history;
    int        ops_accepted;
    int        ops_completed;
    int        segments_seen;
    int        empty_segments;
    int        reports_seen;
    int        seg_stalls;
    bit        walk_open;
    bit [51:0] walk_key;
    int        last_complete_edge;

    function new(int lanes);
      this.lanes         = lanes;
      error_count        = 0;
      error_limit        = 40;
      latest_version     = 0;
      committed_version  = 0;
      ctrl               = 0;
      keep_history       = 0;
      ops_accepted       = 0;
      ops_completed      = 0;
      segments_seen      = 0;
      empty_segments     = 0;
      reports_seen       = 0;
      seg_stalls         = 0;
      walk_open          = 0;
      walk_key           = 0;
      last_complete_edge = -1;
      for (int k = 0; k < 64; k++)
        range_word[k] = 0;
    endfunction

    function void error(string text);
      error_count++;
      if (error_count <= error_limit)
        $display("ERROR %0t ps: %s", $time, text);
    endfunction

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    function bit [31:0] word(int version, int index);
      return range_word[version * 64 + index];
    endfunction

    static function bit [31:0] range_mask(int index);
      return (index % 4 == 3) ? 32'h0000_0F3F : 32'hFFFF_FFFF;
    endfunction

    static function bit [31:0] strobe_mask(bit [3:0] strb);
      return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    endfunction

    static function bit is_range(int addr);
      return addr >= 'h100 && addr < 'h200;
    endfunction

    // A write has been issued on the bus
    function void write_issued(int addr, bit [31:0] data, bit [3:0] strb);
      int index;
      bit [31:0] mask;
      addr = addr & 'hFFC;
      if (addr == 'h000) begin
        mask = strobe_mask(strb) & 32'h0000_00FF;
        ctrl = (ctrl & ~mask) | (data & mask);
      end
      if (!is_range(addr))
        return;
      index = (addr - 'h100) >> 2;
      for (int k = 0; k < 64; k++)
        range_word[(latest_version + 1) * 64 + k] = word(latest_version, k);
      latest_version++;
      mask = strobe_mask(strb) & range_mask(index);
      range_word[latest_version * 64 + index] = (word(latest_version, index) & ~mask) | (data & mask);
    endfunction

    // Its response came back, so it has taken effect
    function void write_done();
      committed_version = latest_version;
    endfunction

    function bit [31:0] read_value(int addr, output bit [1:0] resp);
      addr = addr & 'hFFC;
      resp = 0;
      if (addr == 'h000)
        return ctrl;
      if (addr == 'h008)
        return 0;
      if (is_range(addr))
        return word(latest_version, (addr - 'h100) >> 2);
      resp = 2;
      return 0;
    endfunction

    static function bit address_valid(int addr);
      addr = addr & 'hFFC;
      return addr == 'h000 || addr == 'h004 || addr == 'h008 || is_range(addr);
    endfunction

    // -----------------------------------------------------------------------
    // Translation
    // -----------------------------------------------------------------------

    function void set_pte(bit [15:0] asid, bit [35:0] vpn, pte_t pte);
      if (pte.g)
        global_pte[vpn] = pte;
      else
        asid_pte[{asid, vpn}] = pte;
    endfunction

    function void clear_pte(bit [15:0] asid, bit [35:0] vpn);
      if (global_pte.exists(vpn))
        global_pte.delete(vpn);
      if (asid_pte.exists({asid, vpn}))
        asid_pte.delete({asid, vpn});
    endfunction

    // What the walker answers
    function pte_t walk(bit [35:0] vpn, bit [15:0] asid);
      pte_t pte;
      if (global_pte.exists(vpn))
        return global_pte[vpn];
      if (asid_pte.exists({asid, vpn}))
        return asid_pte[{asid, vpn}];
      pte       = '{default: 0};
      pte.fault = 1;
      return pte;
    endfunction

    function int range_entry(int version, bit [35:0] vpn);
      bit [31:0] block = vpn[35:4];
      for (int n = 0; n < 16; n++) begin
        bit [31:0] attr = word(version, n * 4 + 3);
        if (attr[0] && word(version, n * 4) <= block && block <= word(version, n * 4 + 1))
          return n;
      end
      return -1;
    endfunction

    function xlate_t translate(int version, bit [35:0] vpn, bit [15:0] asid);
      xlate_t    x;
      pte_t      pte;
      int        n = range_entry(version, vpn);
      bit [35:0] offset;
      bit [35:0] high;
      x = '{default: 0};
      if (n >= 0) begin
        bit [31:0] attr = word(version, n * 4 + 3);
        offset      = {attr[11:8], word(version, n * 4 + 2)};
        high        = 36'(vpn[35:4]) + offset;
        x.range_hit = 1;
        x.ppn       = {high, vpn[3:0]};
        x.r         = attr[1];
        x.w         = attr[2];
        x.x         = attr[3];
        x.u         = attr[4];
        x.device    = attr[5];
        return x;
      end
      pte      = walk(vpn, asid);
      x.fault  = pte.fault;
      x.ppn    = pte.ppn;
      x.r      = pte.r;
      x.w      = pte.w;
      x.x      = pte.x;
      x.u      = pte.u;
      x.device = pte.device;
      return x;
    endfunction

    static function bit permitted(xlate_t x, desc_t d);
      bit access    = d.store ? x.w : (x.r | (x.x & d.mxr));
      bit privilege = d.user ? x.u : (!x.u | d.sum);
      return access && privilege;
    endfunction

    function bit range_hit(bit [35:0] vpn);
      return range_entry(committed_version, vpn) >= 0;
    endfunction

    // -----------------------------------------------------------------------
    // Walker port
    // -----------------------------------------------------------------------

    function void walk_requested(bit [35:0] vpn, bit [15:0] asid);
      walk_open = 1;
      walk_key  = {asid, vpn};
      foreach (pending[k])
        if (pending[k].first_seg_edge < 0 && pending[k].desc.asid == asid && vpn inside {pending[k].first_pages})
          pending[k].first_walked = 1;
    endfunction

    function void walk_answered();
      walk_open = 0;
    endfunction

    // -----------------------------------------------------------------------
    // Operation accept
    // -----------------------------------------------------------------------

    function vtu_ref_op accept(desc_t d, int at_edge);
      vtu_ref_op op = new(d, at_edge);
      bit        page_seen[bit [35:0]];
      bit        group_page[bit [95:0]];
      int        group_new[int];
      bit        is_new[$];

      op.min_version      = committed_version;
      op.stalls_at_accept = seg_stalls;
      op.isolated         = (pending.size() == 0) && (last_complete_edge < at_edge);

      // Pieces, the higher page of a split element first for a negative stride
      for (int i = d.vstart; i < d.vl; i++) begin
        bit [47:0] va   = elem_va(d, i);
        bit [47:0] last = va + 48'(op.size - 1);
        if (va[47:12] == last[47:12]) begin
          op.add_piece(i, va[47:12], 0, op.size - 1, va);
        end else begin
          int split = 4096 - int'(va[11:0]);
          if (op.walk_down)
            op.add_piece(i, last[47:12], split, op.size - 1, {last[47:12], 12'h000});
          op.add_piece(i, va[47:12], 0, split - 1, va);
          if (!op.walk_down)
            op.add_piece(i, last[47:12], split, op.size - 1, {last[47:12], 12'h000});
        end
      end

      // Pages of element vstart, and a walk of one of them already in flight
      foreach (op.pieces[j])
        if (op.pieces[j].elem == d.vstart) begin
          op.first_pages.push_back(op.pieces[j].vpn);
          if (walk_open && walk_key == {d.asid, op.pieces[j].vpn})
            op.first_walked = 1;
        end

      // New pages and groups, for the throughput figures. A page is new for
      // an element when the element before it does not touch it; groups of
      // lanes elements count from vstart.
      for (int j = 0; j < op.pieces.size(); j++) begin
        int  elem  = op.pieces[j].elem;
        int  group = (elem - d.vstart) / lanes;
        bit  old   = 0;
        for (int k = j - 1; k >= 0 && op.pieces[k].elem >= elem - 1; k--)
          if (op.pieces[k].elem == elem - 1 && op.pieces[k].vpn == op.pieces[j].vpn)
            old = 1;
        if (!page_seen.exists(op.pieces[j].vpn)) begin
          page_seen[op.pieces[j].vpn] = 1;
          op.pages_touched++;
        end
        if (op.pieces[j].head != 0 && d.strided && d.stride[47])
          op.negative_split = 1;
        is_new.push_back(!old);
        if (!old && !group_page.exists({32'(group), 28'h0, op.pieces[j].vpn})) begin
          group_page[{32'(group), 28'h0, op.pieces[j].vpn}] = 1;
          group_new[group] = group_new.exists(group) ? group_new[group] + 1 : 1;
          if (group_new[group] > 2)
            op.groups_ok = 0;
        end
      end

      // Pages of the last group, one run each in a regular operation
      if (d.strided && d.vl > d.vstart) begin
        int        last_group = (d.vl - 1 - d.vstart) / lanes;
        bit [35:0] last_pages[$];
        foreach (op.pieces[j])
          if ((op.pieces[j].elem - d.vstart) / lanes == last_group && !(op.pieces[j].vpn inside {last_pages}))
            last_pages.push_back(op.pieces[j].vpn);
        op.last_group_pages = last_pages.size();
      end

      // A group with more than two new pages is cut in element order into
      // sub-groups as long as they can be with at most two new pages each,
      // never parting the two pages of one element. One cycle a sub-group.
      if (d.vl <= d.vstart) begin
        op.cycles_expected = 0;
      end else if (d.strided) begin
        bit [35:0] held[$];
        int        group = -1;
        int        j     = 0;
        while (j < op.pieces.size()) begin
          int        elem = op.pieces[j].elem;
          bit [35:0] fresh[$];
          for (; j < op.pieces.size() && op.pieces[j].elem == elem; j++)
            if (is_new[j] && !(op.pieces[j].vpn inside {held}))
              fresh.push_back(op.pieces[j].vpn);
          if ((elem - d.vstart) / lanes != group || held.size() + fresh.size() > 2) begin
            group = (elem - d.vstart) / lanes;
            held.delete();
            op.cycles_expected++;
          end
          foreach (fresh[k])
            held.push_back(fresh[k]);
        end
      end else begin
        op.cycles_expected = (op.pages_touched + 1) / 2;
      end

      // First faulting piece, by element and then in walk order
      foreach (op.pieces[j]) begin
        xlate_t x     = translate(committed_version, op.pieces[j].vpn, d.asid);
        int     cause = x.fault ? 1 : (permitted(x, d) ? 0 : 2);
        if (op.pieces[j].elem == d.vstart) begin
          if (!x.range_hit)
            op.first_range_hit = 0;
          if (x.range_hit)
            op.first_range_miss = 0;
        end
        if (!x.range_hit)
          op.all_range_hit = 0;
        if (cause != 0) begin
          op.faulted         = 1;
          op.report_expected = 1;
          op.report.tag       = d.tag;
          op.report.exception = !(d.fof && op.pieces[j].elem > d.vstart);
          op.report.vl        = op.pieces[j].elem;
          op.report.va        = op.pieces[j].va;
          op.report.cause     = cause;
          op.cut(op.pieces[j].elem);
          break;
        end
      end

      pending.push_back(op);
      ops_accepted++;
      return op;
    endfunction

    // -----------------------------------------------------------------------
    // Segment check
    // -----------------------------------------------------------------------

    function void check_segment(seg_t s, int slot, int at_edge);
      vtu_ref_op op;
      string     where;

      segments_seen++;
      if (pending.size() == 0) begin
        error($sformatf("segment tag %0d in slot %0d with no operation outstanding", s.tag, slot));
        return;
      end
      op    = pending[0];
      where = $sformatf("op tag %0d segment %0d (elements %0d..%0d, pa %h, slot %0d)",
                        op.desc.tag, op.segments, s.first_elem, s.last_elem, s.pa, slot);
      if (s.tag != op.desc.tag) begin
        error($sformatf("segment tag %0d, expected op tag %0d next (accept order)", s.tag, op.desc.tag));
        return;
      end
      if (op.first_seg_edge < 0) begin
        op.first_seg_edge  = at_edge;
        op.stalls_at_first = seg_stalls;
      end
      op.segments++;

      if (s.lanes == 0) begin
        empty_segments++;
        if (!s.last)
          error({where, ": empty lane mask on a segment that is not the last"});
        if (s.pa != 0 || s.first_elem != 0 || s.last_elem != 0 || s.head != 0 || s.tail != 0 || s.device)
          error({where, ": empty segment with fields not zero"});
      end else begin
        check_pieces(op, s, where);
      end

      if (s.last)
        complete(op, at_edge);
    endfunction

    function void check_pieces(vtu_ref_op op, seg_t s, string where);
      int        a = s.first_elem;
      int        b = s.last_elem;
      int        ja;
      bit [35:0] page;
      bit [31:0] lanes_expected = 0;
      bit        translated = 0;
      xlate_t    x;

      if (b < a) begin
        error({where, ": last element before first"});
        return;
      end
      if (a < op.desc.vstart || b >= op.vl_eff) begin
        error($sformatf("%s: elements outside %0d..%0d", where, op.desc.vstart, op.vl_eff - 1));
        return;
      end
      ja = op.piece_with_head(a, s.head);
      if (ja < 0) begin
        error($sformatf("%s: element %0d has no piece starting at byte %0d", where, a, s.head));
        return;
      end
      page = op.pieces[ja].vpn;

      // Order within the operation: pieces are listed by element and then
      // in walk order, so the first pieces of the segments must rise
      if (ja <= op.last_piece_sent)
        error($sformatf("%s: out of order after the segment from element %0d on page %h",
                        where, op.pieces[op.last_piece_sent].elem, op.pieces[op.last_piece_sent].vpn));
      op.last_piece_sent = ja;

      // Translation of the page, in any version the op may have seen
      for (int v = op.min_version; v <= latest_version && !translated; v++) begin
        x = translate(v, page, op.desc.asid);
        if (!x.fault && {x.ppn, op.pieces[ja].va[11:0]} == s.pa && x.device == s.device)
          translated = 1;
      end
      if (!translated) begin
        x = translate(latest_version, page, op.desc.asid);
        error($sformatf("%s: page %h gives pa %h device %0d, expected pa %h device %0d",
                        where, page, s.pa, s.device, {x.ppn, op.pieces[ja].va[11:0]}, x.device));
      end

      // Pieces covered
      for (int e = a; e <= b; e++) begin
        int j = op.piece_on_page(e, page);
        lanes_expected[e % lanes] = 1;
        if (j < 0) begin
          error($sformatf("%s: element %0d does not touch page %h", where, e, page));
          continue;
        end
        if (op.covered[j])
          error($sformatf("%s: piece of element %0d on page %h sent twice", where, e, page));
        op.covered[j] = 1;
        if (e == b && op.pieces[j].tail != s.tail)
          error($sformatf("%s: tail %0d, expected %0d", where, s.tail, op.pieces[j].tail));
      end
      if (s.lanes != lanes_expected)
        error($sformatf("%s: lanes %b, expected %b", where, s.lanes, lanes_expected));
    endfunction

    function void complete(vtu_ref_op op, int at_edge);
      foreach (op.covered[j])
        if (!op.covered[j]) begin
          error($sformatf("op tag %0d closed without the piece of element %0d on page %h (%0d missing)",
                          op.desc.tag, op.pieces[j].elem, op.pieces[j].vpn, op.missing_pieces()));
          break;
        end
      if (op.report_expected && !op.report_seen)
        error($sformatf("op tag %0d closed before its report (exception %0d vl %0d va %h cause %0d)",
                        op.desc.tag, op.report.exception, op.report.vl, op.report.va, op.report.cause));
      op.last_seg_edge   = at_edge;
      last_complete_edge = at_edge;
      void'(pending.pop_front());
      ops_completed++;
      if (keep_history)
        history.push_back(op);
    endfunction

    // -----------------------------------------------------------------------
    // Report check
    // -----------------------------------------------------------------------

    function void check_trim(trim_t t, int at_edge);
      vtu_ref_op op;
      reports_seen++;
      foreach (pending[k])
        if (pending[k].desc.tag == t.tag && op == null)
          op = pending[k];
      if (op == null) begin
        error($sformatf("report for tag %0d, which has no outstanding operation", t.tag));
        return;
      end
      if (!op.report_expected) begin
        error($sformatf("op tag %0d: report (exception %0d vl %0d va %h cause %0d) for an operation without a fault",
                        t.tag, t.exception, t.vl, t.va, t.cause));
        return;
      end
      if (op.report_seen)
        error($sformatf("op tag %0d: second report", t.tag));
      op.report_seen = 1;
      if (t.exception != op.report.exception || t.vl != op.report.vl || t.va != op.report.va || t.cause != op.report.cause)
        error($sformatf("op tag %0d: report exception %0d vl %0d va %h cause %0d, expected %0d %0d %h %0d",
                        t.tag, t.exception, t.vl, t.va, t.cause,
                        op.report.exception, op.report.vl, op.report.va, op.report.cause));
    endfunction

    // -----------------------------------------------------------------------
    // Core domain reset
    // -----------------------------------------------------------------------

    function void core_reset();
      pending.delete();
      for (int k = 0; k < 64; k++)
        range_word[(latest_version + 1) * 64 + k] = 0;
      latest_version++;
      committed_version = latest_version;
      ctrl              = 0;
    endfunction

    // -----------------------------------------------------------------------
    // Figures
    // -----------------------------------------------------------------------

    // Latency: kind 0 every page of element vstart on a range hit, kind 1
    // every page of it missing the range TLB and found in the page TLB. A
    // walk for a later element does not take an operation out of kind 1.
    // The two pages of a split element are adjacent, so they always sit in
    // different banks.
    function int latency_figure(int kind, output int count);
      int worst = -1;
      count = 0;
      foreach (history[k]) begin
        vtu_ref_op op = history[k];
        bit eligible = op.isolated && !op.faulted && op.pieces.size() > 0 && op.first_seg_edge >= 0
                       && op.stalls_at_first == op.stalls_at_accept;
        if (kind == 0)
          eligible = eligible && op.first_range_hit;
        else
          eligible = eligible && op.first_range_miss && !op.first_walked;
        if (eligible) begin
          count++;
          if (op.first_seg_edge - op.accept_edge > worst)
            worst = op.first_seg_edge - op.accept_edge;
        end
      end
      return worst;
    endfunction

    // Strided pairs counted by kind of A: overlapping, stride 0, negative
    // stride with split elements, and a last group of three runs with an
    // overlapping B behind it
    int        class_count[4];
    int        class_worst[4];

    // Throughput excess: kind 0 strided of any stride, 1 unit-stride
    function int extra_figure(int kind, output int count);
      int worst = -100000;
      count = 0;
      foreach (class_count[c]) begin
        class_count[c] = 0;
        class_worst[c] = -100000;
      end
      for (int k = 0; k + 1 < history.size(); k++) begin
        vtu_ref_op a = history[k];
        vtu_ref_op b = history[k + 1];
        bit eligible = !a.faulted && !b.faulted && a.pieces.size() > 0 && b.pieces.size() > 0
                       && a.all_range_hit && b.first_range_hit
                       && b.accept_edge < a.first_seg_edge
                       && a.stalls_at_first == b.stalls_at_first;
        if (kind == 0)
          eligible = eligible && a.desc.strided && a.groups_ok;
        else
          eligible = eligible && !a.desc.strided;
        if (eligible) begin
          int extra = (b.first_seg_edge - a.first_seg_edge) - a.cycles_expected;
          bit is_class[4];
          count++;
          if (extra > worst)
            worst = extra;
          is_class[0] = a.overlapping;
          is_class[1] = a.desc.strided && a.desc.stride == 0;
          is_class[2] = a.negative_split;
          is_class[3] = a.last_group_pages > 2 && b.overlapping;
          foreach (is_class[c])
            if (is_class[c]) begin
              class_count[c]++;
              if (extra > class_worst[c])
                class_worst[c] = extra;
            end
        end
      end
      return worst;
    endfunction

  endclass

  // -------------------------------------------------------------------------
  // Page TLB replacement
  // -------------------------------------------------------------------------

  // Entries of both banks by the replacement rule: a fill takes the lowest
  // free way of its set, else the way named by the set's pointer, and sets
  // the pointer to the way after it. A flush clears the valid bits only.
  class vtu_ref_page_tlb;

    bit        valid[256][4];
    bit [35:0] vpn[256][4];
    bit [15:0] asid[256][4];
    bit        global_page[256][4];
    int        filled_at[256][4];
    bit [1:0]  pointer[256];
    int        fills;

    function new();
      fills = 0;
      foreach (valid[s, w]) begin
        valid[s][w]       = 0;
        vpn[s][w]         = 0;
        asid[s][w]        = 0;
        global_page[s][w] = 0;
        filled_at[s][w]   = 0;
      end
      foreach (pointer[s])
        pointer[s] = 0;
    endfunction

    // Bank in bit 0, set in bits 7 to 1
    static function int set_of(bit [35:0] page);
      return int'(page[7:0]);
    endfunction

    function void flush();
      foreach (valid[s, w])
        valid[s][w] = 0;
    endfunction

    function bit hit(bit [35:0] page, bit [15:0] page_asid);
      int s = set_of(page);
      for (int w = 0; w < 4; w++)
        if (valid[s][w] && vpn[s][w] == page && (global_page[s][w] || asid[s][w] == page_asid))
          return 1;
      return 0;
    endfunction

    function void fill(bit [35:0] page, bit [15:0] page_asid, bit g);
      int s   = set_of(page);
      int way = pointer[s];
      for (int w = 3; w >= 0; w--)
        if (!valid[s][w])
          way = w;
      valid[s][way]       = 1;
      vpn[s][way]         = page;
      asid[s][way]        = page_asid;
      global_page[s][way] = g;
      filled_at[s][way]   = fills++;
      pointer[s]          = 2'(way + 1);
    endfunction

    // Look a page up and fill it on a miss; 1 when it is walked
    function bit access(bit [35:0] page, bit [15:0] page_asid, bit g = 0);
      if (hit(page, page_asid))
        return 0;
      fill(page, page_asid, g);
      return 1;
    endfunction

    // Valid pages of the set that holds a page, newest fill first
    function void held(bit [35:0] page, ref bit [35:0] pages[$]);
      int s = set_of(page);
      int order[$];
      pages.delete();
      for (int w = 0; w < 4; w++)
        if (valid[s][w])
          order.push_back(w);
      order.rsort() with (filled_at[s][item]);
      foreach (order[k])
        pages.push_back(vpn[s][order[k]]);
    endfunction

  endclass

endpackage
