// ---------------------------------------------------------------------------
// vtu_ref_op.sv    Expected outcome of one operation
// ---------------------------------------------------------------------------

package vtu_ref_op_pkg;

  import vtu_tb_pkg::*;

  class vtu_ref_op;

    desc_t     desc;
    int        size;
    bit        overlapping;
    bit        walk_down;
    int        accept_edge;
    int        min_version;

    // Pieces of elements vstart to vl' - 1, by element and then in walk order
    piece_t    pieces[$];
    bit        covered[$];
    int        first_piece[int];
    int        vl_eff;

    // Report
    bit        report_expected;
    bit        report_seen;
    trim_t     report;

    // Progress
    int        first_seg_edge;
    int        last_seg_edge;
    int        last_piece_sent;
    int        segments;

    // Figure conditions
    bit        faulted;
    bit        first_range_hit;
    bit        first_range_miss;
    bit        negative_split;
    bit        all_range_hit;
    bit        groups_ok;
    int        pages_touched;
    int        last_group_pages;
    int        cycles_expected;
    bit        isolated;
    int        stalls_at_accept;
    int        stalls_at_first;
    bit [35:0] first_pages[$];
    bit        first_walked;

    function new(desc_t d, int at_edge);
      desc            = d;
      size            = elem_size(d.eew, d.nf);
      overlapping     = is_overlapping(d);
      walk_down       = d.strided && d.stride[47];
      accept_edge     = at_edge;
      min_version     = 0;
      vl_eff          = d.vl;
      report_expected = 0;
      report_seen     = 0;
      report          = '{default: 0};
      first_seg_edge  = -1;
      last_seg_edge   = -1;
      last_piece_sent = -1;
      segments        = 0;
      faulted         = 0;
      first_range_hit  = 1;
      first_range_miss = 1;
      negative_split   = 0;
      all_range_hit   = 1;
      groups_ok       = 1;
      pages_touched   = 0;
      last_group_pages = 0;
      cycles_expected = 0;
      isolated        = 0;
      first_walked    = 0;
    endfunction

    function void add_piece(int elem, bit [35:0] vpn, int head, int tail, bit [47:0] va);
      piece_t p;
      p.elem = elem;
      p.vpn  = vpn;
      p.head = head;
      p.tail = tail;
      p.va   = va;
      if (!first_piece.exists(elem))
        first_piece[elem] = pieces.size();
      pieces.push_back(p);
      covered.push_back(0);
    endfunction

    // Drop element elem and everything after it
    function void cut(int elem);
      while (pieces.size() > 0 && pieces[pieces.size() - 1].elem >= elem) begin
        if (first_piece.exists(pieces[pieces.size() - 1].elem))
          first_piece.delete(pieces[pieces.size() - 1].elem);
        void'(pieces.pop_back());
        void'(covered.pop_back());
      end
      vl_eff = elem;
    endfunction

    function int piece_with_head(int elem, int head);
      if (!first_piece.exists(elem))
        return -1;
      for (int j = first_piece[elem]; j < pieces.size() && pieces[j].elem == elem; j++)
        if (pieces[j].head == head)
          return j;
      return -1;
    endfunction

    function int piece_on_page(int elem, bit [35:0] vpn);
      if (!first_piece.exists(elem))
        return -1;
      for (int j = first_piece[elem]; j < pieces.size() && pieces[j].elem == elem; j++)
        if (pieces[j].vpn == vpn)
          return j;
      return -1;
    endfunction

    function int missing_pieces();
      int n = 0;
      foreach (covered[j])
        if (!covered[j])
          n++;
      return n;
    endfunction

  endclass

endpackage
