// ---------------------------------------------------------------------------
// vtu_tb_pkg.sv    Testbench types and helper functions
// ---------------------------------------------------------------------------

package vtu_tb_pkg;

  // -------------------------------------------------------------------------
  // Transactions
  // -------------------------------------------------------------------------

  typedef struct {
    bit [7:0]  tag;
    bit        store;
    bit        strided;
    bit [47:0] base_va;
    bit [47:0] stride;
    int        vl;
    int        vstart;
    bit [1:0]  eew;
    bit [2:0]  nf;
    bit        fof;
    bit [15:0] asid;
    bit        user;
    bit        mxr;
    bit        sum;
  } desc_t;

  typedef struct {
    int        elem;
    bit [35:0] vpn;
    int        head;
    int        tail;
    bit [47:0] va;
  } piece_t;

  typedef struct {
    bit [39:0] ppn;
    bit        r;
    bit        w;
    bit        x;
    bit        u;
    bit        g;
    bit        device;
    bit        fault;
  } pte_t;

  typedef struct {
    bit        fault;
    bit        range_hit;
    bit [39:0] ppn;
    bit        r;
    bit        w;
    bit        x;
    bit        u;
    bit        device;
  } xlate_t;

  typedef struct {
    bit [7:0]  tag;
    bit [51:0] pa;
    int        first_elem;
    int        last_elem;
    bit [31:0] lanes;
    int        head;
    int        tail;
    bit        last;
    bit        device;
  } seg_t;

  typedef struct {
    bit [7:0]  tag;
    bit        exception;
    int        vl;
    bit [47:0] va;
    int        cause;
  } trim_t;

  // -------------------------------------------------------------------------
  // Element geometry
  // -------------------------------------------------------------------------

  function automatic int elem_size(bit [1:0] eew, bit [2:0] nf);
    return (int'(nf) + 1) * (1 << eew);
  endfunction

  function automatic bit [47:0] elem_va(desc_t d, int i);
    if (d.strided)
      return d.base_va + 48'(i) * d.stride;
    return d.base_va + 48'(i * elem_size(d.eew, d.nf));
  endfunction

  function automatic bit [47:0] abs48(bit [47:0] v);
    return v[47] ? -v : v;
  endfunction

  function automatic bit is_overlapping(desc_t d);
    return d.strided && (abs48(d.stride) < 48'(elem_size(d.eew, d.nf)));
  endfunction

  function automatic string desc_text(desc_t d);
    return $sformatf("tag %0d %s %s base %h stride %0d vl %0d vstart %0d eew %0d nf %0d fof %0d asid %0d u/mxr/sum %0d%0d%0d",
                     d.tag, d.store ? "store" : "load", d.strided ? "strided" : "unit",
                     d.base_va, $signed(d.stride), d.vl, d.vstart, 1 << d.eew, d.nf, d.fof,
                     d.asid, d.user, d.mxr, d.sum);
  endfunction

endpackage
