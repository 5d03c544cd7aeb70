// ---------------------------------------------------------------------------
// vtu_tb_pkg.sv    Testbench types, helpers and stimulus generators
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
  // Address map of the tests
  // -------------------------------------------------------------------------

  // Range attribute bits
  localparam bit [5:0] RNG_V   = 6'h01;
  localparam bit [5:0] RNG_R   = 6'h02;
  localparam bit [5:0] RNG_W   = 6'h04;
  localparam bit [5:0] RNG_X   = 6'h08;
  localparam bit [5:0] RNG_U   = 6'h10;
  localparam bit [5:0] RNG_DEV = 6'h20;

  // Regions, as VAs
  localparam bit [47:0] VA_RANGE0   = 48'h0000_0010_0000;   // entry 0, 1 MB, rw user
  localparam bit [47:0] VA_RANGE1   = 48'h0000_0001_0000;   // entry 1, 64 KB, rw user
  localparam bit [47:0] VA_RDONLY   = 48'h0000_0020_0000;   // entry 2, 256 KB, read-only user
  localparam bit [47:0] VA_DEVICE   = 48'h0000_0030_0000;   // entry 3, device, supervisor
  localparam bit [47:0] VA_XONLY    = 48'h0000_0040_0000;   // entry 4, execute-only user
  localparam bit [47:0] VA_SUPER    = 48'h0000_0050_0000;   // entry 8, supervisor rw
  localparam bit [47:0] VA_TOP      = 48'hFFFF_FFF0_0000;   // entry 6, top of the VA space
  localparam bit [47:0] VA_WORK     = 48'h0000_0100_0000;   // entry 9, 16 MB, workload
  localparam bit [47:0] VA_WALK     = 48'h0000_0080_0000;   // walker, mixed pages and faults
  localparam bit [47:0] VA_GLOBAL   = 48'h0000_0090_0000;   // walker, global pages
  localparam bit [47:0] VA_CLEAN    = 48'h0000_0200_0000;   // walker, rw user, after VA_WORK
  localparam bit [47:0] VA_SWAP     = 48'h0000_0060_0000;   // entry 10 and walker, for entry writes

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

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  // Kept in a class so that the simulator compiles each generator once
  // instead of once for every place that calls it.
  class vtu_stimulus;

    function bit [39:0] walk_ppn(bit [35:0] vpn, int asid);
      return 40'h0A_0000_0000 + 40'(vpn) * 40'd3 + (40'(asid) << 26);
    endfunction

    function pte_t make_pte(bit [39:0] ppn, bit r, bit w, bit x, bit u, bit g = 0, bit device = 0);
      pte_t p;
      p.ppn    = ppn;
      p.r      = r;
      p.w      = w;
      p.x      = x;
      p.u      = u;
      p.g      = g;
      p.device = device;
      p.fault  = 0;
      return p;
    endfunction

    function desc_t make_desc(bit store, bit strided, bit [47:0] base, bit [47:0] stride,
                              int vl, int vstart, int eew, int nf = 0, bit fof = 0,
                              int asid = 1, bit user = 1, bit mxr = 0, bit sum = 0);
      desc_t d;
      d.tag     = 0;
      d.store   = store;
      d.strided = strided;
      d.base_va = base;
      d.stride  = strided ? stride : 48'h0;
      d.vl      = vl;
      d.vstart  = vstart;
      d.eew     = 2'(eew);
      d.nf      = 3'(nf);
      d.fof     = fof;
      d.asid    = 16'(asid);
      d.user    = user;
      d.mxr     = mxr;
      d.sum     = sum;
      return d;
    endfunction

    function bit [47:0] random_stride(int size);
      case ($urandom_range(12))
        0:       return 48'h0;
        1:       return 48'h1;
        2:       return 48'(size);
        3:       return -48'(size);
        4:       return 48'(2 * size);
        5:       return 48'd64;
        6:       return 48'd512;
        7:       return 48'd800;
        8:       return 48'd1016;
        9:       return 48'd4096;
        10:      return -48'd4096;
        11:      return -48'(int'($urandom_range(200)) + 1);
        default: return 48'($urandom_range(3000)) - 48'd1500;
      endcase
    endfunction

    function bit [47:0] random_base(int region);
      case (region)
        0:       return VA_RANGE0 + 48'($urandom_range(32'hF_FFFF));
        1:       return VA_WALK + 48'($urandom_range(32'hF_FFFF));
        2:       return VA_GLOBAL + 48'($urandom_range(32'h3_FFFF));
        3:       return VA_RDONLY + 48'($urandom_range(32'h3_FFFF));
        4:       return VA_DEVICE + 48'($urandom_range(32'hFFFF));
        5:       return VA_XONLY + 48'($urandom_range(32'hFFFF));
        6:       return VA_SUPER + 48'($urandom_range(32'hFFFF));
        7:       return 48'hFFFF_FFFF_F000 + 48'($urandom_range(32'hFFF));
        8:       return 48'h0000_0001_FE00 + 48'($urandom_range(32'h1FF));
        default: return VA_CLEAN + 48'($urandom_range(32'hF_FFFF));
      endcase
    endfunction

    function desc_t random_desc(int walk_weight = 20);
      desc_t d;
      int    pick   = $urandom_range(99);
      int    region;
      int    eew    = $urandom_range(3);
      int    nf     = ($urandom_range(3) == 0) ? $urandom_range(7) : 0;
      int    size   = (nf + 1) << eew;
      int    vl;
      int    vstart = 0;
      bit    strided = $urandom_range(1);

      if (pick < walk_weight)
        region = ($urandom_range(3) == 0) ? 2 : 1;
      else begin
        case ($urandom_range(19))
          0, 1:    region = 3;
          2:       region = 4;
          3:       region = 5;
          4:       region = 6;
          5:       region = 7;
          6, 7:    region = 8;
          8:       region = 9;
          default: region = 0;
        endcase
      end

      case ($urandom_range(9))
        0:       vl = ($urandom_range(3) == 0) ? 0 : $urandom_range(8);
        1, 2:    vl = 256;
        default: vl = $urandom_range(256);
      endcase
      case ($urandom_range(9))
        0:       vstart = $urandom_range(255);
        1, 2:    vstart = (vl > 0) ? $urandom_range(vl - 1) : 0;
        default: vstart = 0;
      endcase
      // Long walks are slow: keep page-crossing ops on the walker short
      if ((region == 1 || region == 2 || region == 9) && strided && vl > 64)
        vl = 64;

      d = make_desc($urandom_range(9) < 4, strided, random_base(region), random_stride(size), vl, vstart,
                    eew, nf, $urandom_range(9) < 3, 1 + $urandom_range(2),
                    $urandom_range(9) < 7, $urandom_range(4) == 0, $urandom_range(2) == 0);
      return d;
    endfunction

    function desc_t workload_desc(int k);
      bit [47:0] page_base = VA_WORK + 48'(($urandom_range(255)) * 4096);
      int        vstart    = ($urandom_range(4) == 0) ? 8 * $urandom_range(2) : 0;
      int        vl        = ($urandom_range(3) == 0) ? 64 + $urandom_range(192) : 256;
      case (k % 12)
        0:  return make_desc(0, 1, page_base, 48'd800, 256, 0, 3);
        1:  return make_desc(1, 1, page_base, 48'd1016, 256, 0, 3);
        2:  return make_desc(0, 0, page_base + 48'($urandom_range(4095)), 0, vl, vstart, $urandom_range(3), $urandom_range(3));
        3:  return make_desc(1, 1, page_base + 48'($urandom_range(511) * 8), 48'd512, vl, vstart, 3);
        4:  return make_desc(0, 1, page_base + 48'h4_0000, -48'd800, 256, 0, 3);
        5:  return make_desc(0, 0, page_base, 0, vl, vstart, 3, 7);
        6:  return make_desc(1, 1, page_base + 48'($urandom_range(4095)), 48'd24, vl, vstart, 2, 1);
        7:  return make_desc(0, 1, page_base, 48'd1016, 256, 0, 3);
        8:  return make_desc(0, 1, page_base + 48'($urandom_range(4095)), 48'd64, vl, vstart, $urandom_range(3));
        9:  return make_desc(0, 0, page_base + 48'($urandom_range(4095)), 0, vl, vstart, 0);
        10: return make_desc(1, 1, page_base, 48'd800, 256, 0, 3);
        default: return make_desc(0, 1, page_base + 48'h8_0000, -48'd1016, 256, 0, 3);
      endcase
    endfunction

    // Overlapping, stride 0 and negative strides with split elements
    function desc_t workload_any_stride_desc(int k);
      bit [47:0] page_base = VA_WORK + 48'(($urandom_range(255)) * 4096);
      int        vstart    = ($urandom_range(4) == 0) ? 8 * $urandom_range(2) : 0;
      int        vl        = ($urandom_range(3) == 0) ? 64 + $urandom_range(192) : 256;
      case (k % 10)
        0:  return make_desc(0, 1, page_base + 48'($urandom_range(511) * 8), 48'd0, 256, 0, 3);
        1:  return make_desc(k % 3 == 0, 1, page_base + 48'hFFC, 48'd0, vl, vstart, 3);
        2:  return make_desc(0, 1, page_base + 48'hF80, 48'd1, 256, 0, 3);
        3:  return make_desc(0, 1, page_base + 48'hC00 + 48'($urandom_range(255)), 48'd8, vl, vstart, 2, 3);
        4:  return make_desc(0, 1, page_base + 48'h4_0FFC, -48'd64, 256, 0, 3);
        5:  return make_desc(1, 1, page_base + 48'h4_0004, -48'd8, vl, vstart, 3);
        6:  return make_desc(0, 1, page_base + 48'hFF0, 48'd0, vl, vstart, 3, 3);
        7:  return make_desc(1, 1, page_base + 48'h4_0100 + 48'($urandom_range(255)), -48'd3, 256, 0, 2);
        8:  return make_desc(0, 1, page_base + 48'h4_0FE0 + 48'($urandom_range(31)), -48'd40, vl, vstart, 3, 7);
        default: return make_desc(0, 1, page_base + 48'hFE0 + 48'($urandom_range(31)), 48'd24, 256, 0, 2, 7);
      endcase
    endfunction

    // With eleven lanes A ends its last group with three runs: element 11
    // split from the page held since group 0 onto a new page, and a further
    // new page at element 18. B behind it is overlapping, so its first packet
    // brings two runs.
    function void spill_pair(int variant, bit [47:0] page_base, int lanes, output desc_t a, output desc_t b);
      a = make_desc(variant % 2, 1, page_base + 48'h600, 48'd600, 22, 0, 3, 7);
      case (variant % 3)
        0:       b = make_desc(0, 1, page_base + 48'h8_0FFC, 48'd0, 16, 0, 3);
        1:       b = make_desc(0, 1, page_base + 48'h8_0FFA, 48'd1, 16, 0, 3);
        default: b = make_desc(1, 1, page_base + 48'h8_0FFC, 48'd0, lanes, 0, 3);
      endcase
    endfunction

  endclass

endpackage
