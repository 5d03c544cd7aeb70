// ---------------------------------------------------------------------------
// vtu_front_pkg.sv    Types of the front end and translation path
// ---------------------------------------------------------------------------

package vtu_front_pkg;

  // -------------------------------------------------------------------------
  // Queue word
  // -------------------------------------------------------------------------
  // Bits 0 to 147 are the descriptor as received. The fields above them are
  // computed beside the input register and stored with it.

  typedef struct packed {
    logic [2:0]  spare;
    logic        overlap;
    logic [15:0] divide_m;
    logic [2:0]  page_end_low;
    logic [12:0] to_page_end_units;
    logic        sum;
    logic        mxr;
    logic        user;
    logic [15:0] asid;
    logic        fof;
    logic [2:0]  nf;
    logic [1:0]  eew;
    logic [7:0]  vstart;
    logic [8:0]  vl;
    logic [47:0] stride;
    logic [47:0] base_va;
    logic        strided;
    logic        store;
    logic [7:0]  tag;
  } queue_word_t;

  // Reciprocal ceil(2^16 / (nf + 1)), exact for a dividend of 13 bits
  function automatic logic [15:0] divide_constant(input logic [2:0] nf);
    logic [15:0] result;
    result = '0;
    for (int i = 1; i < 8; i++) begin
      if (nf == 3'(i)) begin
        result = 16'((65536 + i) / (i + 1));
      end
    end
    return result;
  endfunction

  // -------------------------------------------------------------------------
  // Operation fields carried with every item
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  tag;
    logic        store;
    logic        user;
    logic        mxr;
    logic        sum;
    logic        fof;
    logic        overlap;
    logic        descend;
    logic [7:0]  vstart;
    logic [5:0]  size_m1;
    logic [12:0] step;
    logic [15:0] asid;
  } op_info_t;

  // -------------------------------------------------------------------------
  // Packet contents
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [1:0]  page;
    logic [7:0]  first;
    logic [7:0]  last;
    logic [5:0]  head;
    logic [5:0]  tail;
    logic [47:0] va;
  } piece_t;

  typedef struct packed {
    logic [39:0] ppn;
    logic        r;
    logic        w;
    logic        x;
    logic        u;
    logic        device;
    logic        fault;
  } xlate_t;

  typedef struct packed {
    logic              op_first;
    logic              op_end;
    logic              op_empty;
    piece_t [2:0]      pc;
    logic [1:0]        hd_valid;
    logic [3:0]        hd_page;
  } packet_t;

  // Where a packet is cut when the page of one lookup port misses the range
  // TLB: the run of that port, and the start of the cut element's piece on
  // the run before it. That piece ends where the run before ends.
  typedef struct packed {
    logic [1:0]  run;
    logic        second;
    logic        whole;
    logic [7:0]  elem;
    logic [5:0]  prev_tail;
    logic [5:0]  head;
    logic [47:0] va;
  } cut_t;

  // -------------------------------------------------------------------------
  // Item on the page TLB path
  // -------------------------------------------------------------------------
  // second_cut is the cut at the second lookup port's run. It holds only for
  // an item that entered the path whole, as second_cut_ok marks.

  typedef struct packed {
    op_info_t          op;
    packet_t           pkt;
    logic [1:0]        tr_valid;
    xlate_t [1:0]      tr;
    logic [1:0]        lookup;
    logic [1:0]        bank;
    logic              paired;
    logic [1:0][35:0]  vpn;
    cut_t              second_cut;
    logic              second_cut_ok;
  } long_item_t;

  typedef struct packed {
    op_info_t          op;
    packet_t           pkt;
    logic [1:0]        tr_valid;
    xlate_t [1:0]      tr;
    logic [1:0]        pending;
    logic [1:0]        stale;
    logic [1:0][35:0]  vpn;
    cut_t              second_cut;
    logic              second_cut_ok;
  } long_entry_t;

endpackage
