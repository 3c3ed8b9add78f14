// Directed port tests of l1d

module l1d_extra_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Every page maps to another page colour (VA[12] differs from PA[12]), so the fills of the
  // replacement run also take the snoop array's search of the other colour.
  localparam logic [7:0] ASID = 8'h3c;
  localparam logic [19:0] PAGE_FLIP = 20'h5a5a5;

  // snoop types
  localparam logic [3:0] READ_SHARED = 4'b0001;
  localparam logic [3:0] READ_UNIQUE = 4'b0111;

  // a cycle that never comes
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  string test_name = "replacement";
  real period_ns = 8.70;
  real ring_period_ns = 40.0;
  longint max_cycles = 200000;
  int error_count = 0;
  string step_name = "setup";

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;

  // load pipes
  logic [1:0] ld_req_valid = '0;
  logic [1:0] ld_req_ready;
  logic [1:0][31:0] ld_req_vaddr = '0;
  logic [1:0][7:0] ld_req_asid = '0;
  logic [1:0][3:0] ld_req_tag = '0;
  logic [1:0] ld_rsp_valid;
  logic [1:0][3:0] ld_rsp_tag;
  logic [1:0][63:0] ld_rsp_data;
  logic [1:0] ld_rsp_err;

  // store port
  logic st_req_valid = 1'b0;
  logic st_req_ready;
  logic [31:0] st_req_vaddr = '0;
  logic [63:0] st_req_data = '0;
  logic [7:0] st_req_be = '0;
  logic st_idle;
  logic st_err_valid;
  logic [1:0] st_err_code;
  logic [31:0] st_err_addr;

  // MMU port
  logic mmu_req_valid;
  logic mmu_req_ready = 1'b0;
  logic [19:0] mmu_req_vpn;
  logic [7:0] mmu_req_asid;
  logic mmu_req_write;
  logic mmu_rsp_valid = 1'b0;
  logic [19:0] mmu_rsp_ppn = '0;
  logic mmu_rsp_fault = 1'b0;

  // AXI4
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [2:0] axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic [1:0] axi_aruser;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [2:0] axi_rid = '0;
  logic [63:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic axi_ruser = 1'b0;
  logic axi_awvalid;
  logic axi_awready;
  logic [2:0] axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [63:0] axi_wdata;
  logic [7:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [2:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;

  // ACE snoop
  logic ace_acvalid = 1'b0;
  logic ace_acready;
  logic [31:0] ace_acaddr = '0;
  logic [3:0] ace_acsnoop = '0;
  logic ace_crvalid;
  logic [4:0] ace_crresp;
  logic ace_cdvalid;
  logic [63:0] ace_cddata;
  logic ace_cdlast;

  // ring
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_in = 1'b0;
  logic ring_out;
  logic [7:0] scan_out;

  // Set NUM_FILL only when FILL_ENTRIES is given
  // The sign-off's mutants replace l1d with a netlist that has no parameters, so the bench
  // must also build without one.
`ifdef FILL_ENTRIES
  localparam int FILL_COUNT = `FILL_ENTRIES;

  l1d #(
    .NUM_FILL(FILL_COUNT)
  ) dut (
`else
  // the RTL's default
  localparam int FILL_COUNT = 3;

  l1d dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .ld0_req_valid(ld_req_valid[0]),
    .ld0_req_ready(ld_req_ready[0]),
    .ld0_req_vaddr(ld_req_vaddr[0]),
    .ld0_req_asid(ld_req_asid[0]),
    .ld0_req_tag(ld_req_tag[0]),
    .ld0_rsp_valid(ld_rsp_valid[0]),
    .ld0_rsp_tag(ld_rsp_tag[0]),
    .ld0_rsp_data(ld_rsp_data[0]),
    .ld0_rsp_err(ld_rsp_err[0]),
    .ld1_req_valid(ld_req_valid[1]),
    .ld1_req_ready(ld_req_ready[1]),
    .ld1_req_vaddr(ld_req_vaddr[1]),
    .ld1_req_asid(ld_req_asid[1]),
    .ld1_req_tag(ld_req_tag[1]),
    .ld1_rsp_valid(ld_rsp_valid[1]),
    .ld1_rsp_tag(ld_rsp_tag[1]),
    .ld1_rsp_data(ld_rsp_data[1]),
    .ld1_rsp_err(ld_rsp_err[1]),
    .st_req_valid(st_req_valid),
    .st_req_ready(st_req_ready),
    .st_req_vaddr(st_req_vaddr),
    .st_req_asid(ASID),
    .st_req_data(st_req_data),
    .st_req_be(st_req_be),
    .st_idle(st_idle),
    .st_err_valid(st_err_valid),
    .st_err_code(st_err_code),
    .st_err_addr(st_err_addr),
    .mmu_req_valid(mmu_req_valid),
    .mmu_req_ready(mmu_req_ready),
    .mmu_req_vpn(mmu_req_vpn),
    .mmu_req_asid(mmu_req_asid),
    .mmu_req_write(mmu_req_write),
    .mmu_rsp_valid(mmu_rsp_valid),
    .mmu_rsp_ppn(mmu_rsp_ppn),
    .mmu_rsp_writable(1'b1),
    .mmu_rsp_fault(mmu_rsp_fault),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_aruser(axi_aruser),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_ruser(axi_ruser),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .ace_acvalid(ace_acvalid),
    .ace_acready(ace_acready),
    .ace_acaddr(ace_acaddr),
    .ace_acsnoop(ace_acsnoop),
    .ace_acprot(3'd0),
    .ace_crvalid(ace_crvalid),
    .ace_crready(1'b1),
    .ace_crresp(ace_crresp),
    .ace_cdvalid(ace_cdvalid),
    .ace_cdready(1'b1),
    .ace_cddata(ace_cddata),
    .ace_cdlast(ace_cdlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(ring_shift),
    .ring_update(1'b0),
    .ring_capture(ring_capture),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d [%s] %s", cycle, step_name, message);
    if (error_count == 20) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $error("bench failed");
      $finish;
    end
  endfunction

  // Stop at once where the block has hung, since every later step would only time out
  function automatic void fail_hung(string message);
    fail(message);
    $display("BENCH FAIL: %0d errors, the block hung", error_count);
    $error("bench failed");
    $finish;
  endfunction

  // clocks
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ring clock, out of phase with clk
  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #3.1;
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period_ns / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    if (cycle == max_cycles) begin
      $display("watchdog: %0d cycles in %s", cycle, step_name);
      $display("BENCH FAIL: watchdog");
      $error("bench failed");
      $finish;
    end

  function automatic logic [31:0] translate(logic [31:0] vaddr);
    return {vaddr[31:12] ^ PAGE_FLIP, vaddr[11:0]};
  endfunction

  function automatic bit [26:0] pa_line(logic [31:0] vaddr);
    return translate(vaddr) >> 5;
  endfunction

  function automatic logic [63:0] memory_dword(logic [31:0] paddr);
    return {~paddr[31:3], 3'b110, paddr[31:3], 3'b001};
  endfunction

  // pick line `line` of a set, with tags that differ in their low and high bits
  function automatic logic [31:0] line_va(int set, int line, int dword = 0);
    logic [18:0] vtag;
    vtag = 19'h0_2400 + 19'(line) * 19'h1_0021;
    return {vtag, 8'(set), 2'(dword), 3'b000};
  endfunction

  // Lines of one set share VA[13:5], so they meet in one set with 256 and with 512 sets
  function automatic logic [31:0] set_va(int set, int line, int dword = 0);
    logic [17:0] vtag;
    vtag = 18'h0_1300 + 18'(line) * 18'h0_8043;
    return {vtag, 9'(set), 2'(dword), 3'b000};
  endfunction

  // another dword of the same line
  function automatic logic [31:0] other_dword(logic [31:0] vaddr);
    return {vaddr[31:5], vaddr[4:3] + 2'd1, 3'b000};
  endfunction

  // Memory behind the interconnect, and the core's view after its own stores
  logic [63:0] written[bit [28:0]];
  logic [63:0] stored[bit [28:0]];

  function automatic logic [63:0] memory_read(logic [31:0] paddr);
    return written.exists(paddr[31:3]) ? written[paddr[31:3]] : memory_dword(paddr);
  endfunction

  function automatic logic [63:0] core_dword(logic [31:0] paddr);
    return stored.exists(paddr[31:3]) ? stored[paddr[31:3]] : memory_read(paddr);
  endfunction

  // drive the load pipes, and keep each outstanding load's address by tag
  typedef struct {
    logic [31:0] vaddr;
    longint accepted;
  } load_t;

  logic [31:0] load_queue[2][$];
  load_t outstanding[2][int];
  longint accepted_at[logic [31:0]];
  int latency_of[logic [31:0]];
  int answered = 0;
  int accepted = 0;
  int longest_wait = 0;

  function automatic int free_tag(int pipe);
    for (int t = 0; t < 16; t++)
      if (!outstanding[pipe].exists(t))
        return t;
    return -1;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        ld_req_valid[p] <= 1'b0;
      end else begin
        bit offering;
        offering = ld_req_valid[p];
        if (ld_req_valid[p] && ld_req_ready[p]) begin
          outstanding[p][int'(ld_req_tag[p])] = '{ld_req_vaddr[p], cycle};
          accepted_at[ld_req_vaddr[p]] = cycle;
          accepted++;
          void'(load_queue[p].pop_front());
          offering = 1'b0;
        end
        if (!offering) begin
          int tag;
          tag = free_tag(p);
          if (load_queue[p].size() > 0 && tag >= 0) begin
            ld_req_valid[p] <= 1'b1;
            ld_req_vaddr[p] <= load_queue[p][0];
            ld_req_asid[p] <= ASID;
            ld_req_tag[p] <= 4'(tag);
          end else begin
            ld_req_valid[p] <= 1'b0;
          end
        end
      end
    end
  end

  // lines whose fill the AXI4 memory answers with an error, and the entry of each line's last AR
  bit failing_lines[bit [26:0]];
  int line_entry[bit [26:0]];
  int error_answers = 0;

  // check every answer against the core's view of memory
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_n && ld_rsp_valid[p] === 1'b1) begin
        int tag;
        tag = int'(ld_rsp_tag[p]);
        if (!outstanding[p].exists(tag)) begin
          fail($sformatf("pipe %0d answered tag %0d, which has no load outstanding", p, tag));
        end else begin
          logic [31:0] vaddr;
          bit [26:0] line;
          vaddr = outstanding[p][tag].vaddr;
          line = pa_line(vaddr);
          latency_of[vaddr] = int'(cycle - outstanding[p][tag].accepted);
          if (latency_of[vaddr] > longest_wait)
            longest_wait = latency_of[vaddr];
          if (failing_lines.exists(line)) begin
            error_answers++;
            if (ld_rsp_err[p] !== 1'b1 || ld_rsp_data[p] !== 64'd0)
              fail($sformatf("pipe %0d load of %h on a failed fill returned error %b and %h, expected an error and zero data",
                             p, vaddr, ld_rsp_err[p], ld_rsp_data[p]));
          end else if (ld_rsp_err[p] !== 1'b0)
            fail($sformatf("pipe %0d load of %h answered with an error (fill entry %0d)", p, vaddr,
                           line_entry.exists(line) ? line_entry[line] : -1));
          else if (ld_rsp_data[p] !== core_dword(translate(vaddr)))
            fail($sformatf("pipe %0d load of %h returned %h, expected %h", p, vaddr, ld_rsp_data[p],
                           core_dword(translate(vaddr))));
          outstanding[p].delete(tag);
          answered++;
        end
      end
    end
  end

  // drive the store port in order, and apply each accepted store to the core's view
  typedef struct {
    logic [31:0] vaddr;
    logic [63:0] data;
    logic [7:0] be;
  } store_t;

  store_t store_queue[$];
  bit faulting_pages[logic [19:0]];

  always @(posedge clk) begin
    if (!rst_n) begin
      st_req_valid <= 1'b0;
    end else begin
      bit offering;
      offering = st_req_valid;
      if (st_req_valid && st_req_ready) begin
        logic [31:0] paddr;
        paddr = translate(st_req_vaddr);
        if (!faulting_pages.exists(st_req_vaddr[31:12])) begin
          logic [63:0] value;
          value = core_dword(paddr);
          for (int b = 0; b < 8; b++)
            if (st_req_be[b])
              value[8*b +: 8] = st_req_data[8*b +: 8];
          stored[paddr[31:3]] = value;
        end
        void'(store_queue.pop_front());
        offering = 1'b0;
      end
      if (!offering) begin
        if (store_queue.size() > 0) begin
          st_req_valid <= 1'b1;
          st_req_vaddr <= store_queue[0].vaddr;
          st_req_data <= store_queue[0].data;
          st_req_be <= store_queue[0].be;
        end else begin
          st_req_valid <= 1'b0;
        end
      end
    end
  end

  // keep every error report for the test that expects it
  typedef struct {
    longint at;
    logic [1:0] code;
    logic [31:0] addr;
  } report_t;

  report_t reports[$];

  always @(posedge clk)
    if (rst_n && st_err_valid === 1'b1) begin
      if (st_err_code == 2'd0)
        fail($sformatf("error report with code 0 at %h", st_err_addr));
      reports.push_back('{cycle, st_err_code, st_err_addr});
    end

  // answer translations in request order
  typedef struct {
    logic [19:0] vpn;
    longint due;
  } translation_t;

  translation_t translations[$];
  logic [19:0] mmu_vpns[$];
  longint mmu_request_at[logic [19:0]];
  longint mmu_answer_at = -1;
  int mmu_delay = 2;
  bit mmu_hold = 1'b0;
  longint mmu_hold_until = 0;

  always @(posedge clk) begin
    mmu_rsp_valid <= 1'b0;
    mmu_rsp_fault <= 1'b0;
    if (!rst_n) begin
      mmu_req_ready <= 1'b0;
    end else begin
      mmu_req_ready <= 1'b1;
      if (mmu_rsp_valid)
        mmu_answer_at = cycle;
      if (mmu_req_valid && mmu_req_ready) begin
        if (mmu_req_asid !== ASID)
          fail($sformatf("MMU request with ASID %h", mmu_req_asid));
        translations.push_back('{vpn: mmu_req_vpn, due: cycle + mmu_delay});
        mmu_vpns.push_back(mmu_req_vpn);
        mmu_request_at[mmu_req_vpn] = cycle;
      end
      if (!mmu_hold && cycle >= mmu_hold_until && translations.size() > 0
          && translations[0].due <= cycle) begin
        mmu_rsp_valid <= 1'b1;
        mmu_rsp_ppn <= translations[0].vpn ^ PAGE_FLIP;
        mmu_rsp_fault <= faulting_pages.exists(translations[0].vpn);
        void'(translations.pop_front());
      end
    end
  end

  // serve reads as WRAP bursts, in AR order apart from the lines held back
  typedef struct {
    logic [2:0] id;
    logic [31:0] addr;
    int error_beat;
    int beats;
  } read_t;

  read_t reads[$];
  logic [31:0] ar_log[$];
  int ar_count[bit [26:0]];
  int unique_count[bit [26:0]];
  longint last_beat_at[bit [26:0]];
  bit held_lines[bit [26:0]];
  bit shared_answers = 1'b0;
  int entry_reads[8] = '{default: 0};
  longint entry_last_ar[8] = '{default: -1};
  int serving = -1;

  // The next AR of entry `armed_entry` gets SLVERR on beat `armed_beat`, and -1 then disarms it
  int armed_entry = -1;
  int armed_beat = 0;

  // A nonzero ar_period asserts ARREADY in one cycle of every ar_period and holds it low in the
  // others, as an interconnect that gives the core a fixed slot does. AMBA AXI A3.2.1 leaves the
  // slave free to wait this long.
  int ar_period = 0;
  int ar_phase = 0;

  function automatic int first_free_read();
    foreach (reads[i])
      if (!held_lines.exists(reads[i].addr[31:5]))
        return i;
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= 2'b00;
      axi_rlast <= 1'b0;
      serving = -1;
      ar_phase = 0;
    end else begin
      if (ar_period == 0) begin
        axi_arready <= 1'b1;
      end else begin
        axi_arready <= ar_phase == ar_period - 1;
        ar_phase = (ar_phase + 1) % ar_period;
      end
      if (axi_arvalid && axi_arready) begin
        bit [26:0] line;
        int error_beat;
        line = axi_araddr[31:5];
        if (axi_arlen !== 8'd3 || axi_arburst !== 2'b10 || axi_arsize !== 3'd3)
          fail($sformatf("AR for %h is not a four-beat WRAP burst of dwords", axi_araddr));
        if (int'(axi_arid) >= FILL_COUNT)
          fail($sformatf("AR for %h with ID %0d, and the block has %0d fill entries", axi_araddr,
                         axi_arid, FILL_COUNT));
        entry_reads[axi_arid]++;
        entry_last_ar[axi_arid] = cycle;
        line_entry[line] = int'(axi_arid);
        error_beat = -1;
        if (armed_entry >= 0 && axi_arid == 3'(armed_entry)) begin
          error_beat = armed_beat;
          failing_lines[line] = 1'b1;
          armed_entry = -1;
        end
        reads.push_back('{id: axi_arid, addr: axi_araddr, error_beat: error_beat, beats: 0});
        ar_log.push_back(axi_araddr);
        ar_count[line] = ar_count.exists(line) ? ar_count[line] + 1 : 1;
        if (axi_aruser == 2'd1)
          unique_count[line] = unique_count.exists(line) ? unique_count[line] + 1 : 1;
      end
      if (axi_rvalid && axi_rready) begin
        reads[serving].beats++;
        if (reads[serving].beats == 4) begin
          last_beat_at[reads[serving].addr[31:5]] = cycle;
          reads.delete(serving);
          serving = -1;
        end
      end
      if (!(axi_rvalid && !axi_rready)) begin
        if (serving < 0)
          serving = first_free_read();
        if (serving >= 0) begin
          read_t read;
          logic [31:0] paddr;
          read = reads[serving];
          paddr = {read.addr[31:5], read.addr[4:3] + 2'(read.beats), 3'b000};
          axi_rvalid <= 1'b1;
          axi_rid <= read.id;
          axi_rdata <= memory_read(paddr);
          axi_rresp <= (read.beats == read.error_beat) ? 2'b10 : 2'b00;
          axi_rlast <= read.beats == 3;
          axi_ruser <= shared_answers;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rresp <= 2'b00;
          axi_rlast <= 1'b0;
          axi_ruser <= 1'b0;
        end
      end
    end
  end

  // Write slave. With aw_waits_for_w it asserts AWREADY only while WVALID is high (with
  // aw_waits_for_wlast, only with the last beat), and with w_waits_for_aw it takes a burst's W
  // beats only after that burst's AW transfer. AMBA AXI A3.3.1 allows each of these. A nonzero
  // w_gap takes W beats only in every w_gap-th cycle.
  typedef struct {
    logic [2:0] id;
    logic [31:0] addr;
    longint at;
  } address_t;

  typedef struct {
    logic [2:0] id;
    bit [26:0] line;
    logic [1:0] resp;
    longint due;
  } response_t;

  typedef struct {
    logic [2:0] id;
    bit [26:0] line;
    logic [1:0] resp;
    longint at;
  } b_record_t;

  bit writes_expected = 1'b0;
  bit aw_waits_for_w = 1'b0;
  bit aw_waits_for_wlast = 1'b0;
  bit w_waits_for_aw = 1'b0;
  int w_gap = 0;
  bit hold_responses = 1'b0;
  logic write_port_open = 1'b0;
  int aw_taken = 0;
  int w_beats_taken = 0;
  address_t addresses[$];
  logic [63:0] beats[$];
  logic [255:0] bursts[$];
  response_t responses[$];
  address_t completed[$];
  b_record_t b_log[$];
  int awvalid_alone = 0;

  always_comb begin
    axi_awready = write_port_open && (!aw_waits_for_w || axi_wvalid === 1'b1)
                  && (!aw_waits_for_wlast || axi_wlast === 1'b1);
    axi_wready = write_port_open && (!w_waits_for_aw || aw_taken > w_beats_taken / 4)
                 && (w_gap == 0 || cycle % w_gap == 0);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_port_open <= 1'b0;
      axi_bvalid <= 1'b0;
      awvalid_alone = 0;
    end else begin
      write_port_open <= 1'b1;

      if (axi_awvalid === 1'b1 && axi_wvalid !== 1'b1)
        awvalid_alone++;
      else
        awvalid_alone = 0;
      if (aw_waits_for_w && awvalid_alone == 200)
        fail_hung($sformatf("AWVALID high with WVALID low for 200 cycles (AW of %h, ID %0d): the slave asserts AWREADY only with WVALID high",
                            axi_awaddr, axi_awid));

      if (axi_awvalid && axi_awready) begin
        if (!writes_expected)
          fail($sformatf("write-back of clean line %h", axi_awaddr));
        if (axi_awlen !== 8'd3 || axi_awsize !== 3'd3 || axi_awburst !== 2'b01
            || axi_awaddr[4:0] !== 5'd0 || (axi_awid !== 3'd4 && axi_awid !== 3'd5))
          fail($sformatf("AW fields: ID %0d len %0d size %0d burst %b addr %h", axi_awid,
                         axi_awlen, axi_awsize, axi_awburst, axi_awaddr));
        foreach (addresses[i])
          if (addresses[i].id == axi_awid)
            fail($sformatf("AW reuses ID %0d before its W beats", axi_awid));
        foreach (responses[i])
          if (responses[i].id == axi_awid)
            fail($sformatf("AW reuses ID %0d before its B", axi_awid));
        addresses.push_back('{axi_awid, axi_awaddr, cycle});
        aw_taken <= aw_taken + 1;
      end

      if (axi_wvalid && axi_wready) begin
        if (axi_wstrb !== 8'hff)
          fail($sformatf("wstrb %b", axi_wstrb));
        if (axi_wlast !== (beats.size() == 3))
          fail($sformatf("wlast %b on beat %0d", axi_wlast, beats.size()));
        beats.push_back(axi_wdata);
        if (beats.size() == 4) begin
          bursts.push_back({beats[3], beats[2], beats[1], beats[0]});
          beats.delete();
        end
        w_beats_taken <= w_beats_taken + 1;
      end

      // pair each AW with the next whole burst, check the line and schedule B
      while (addresses.size() > 0 && bursts.size() > 0) begin
        address_t address;
        logic [255:0] burst;
        address = addresses.pop_front();
        burst = bursts.pop_front();
        for (int k = 0; k < 4; k++) begin
          logic [31:0] paddr;
          paddr = {address.addr[31:5], 2'(k), 3'b000};
          if (burst[64*k +: 64] !== core_dword(paddr))
            fail($sformatf("write-back of %h dword %0d: %h, expected %h", address.addr, k,
                           burst[64*k +: 64], core_dword(paddr)));
          written[paddr[31:3]] = burst[64*k +: 64];
        end
        completed.push_back(address);
        responses.push_back('{address.id, address.addr[31:5], 2'b00,
                              hold_responses ? NEVER : cycle + 2});
      end

      // B in order of due cycle
      if (axi_bvalid && axi_bready) begin
        foreach (responses[i])
          if (responses[i].id == axi_bid) begin
            b_log.push_back('{axi_bid, responses[i].line, axi_bresp, cycle});
            responses.delete(i);
            break;
          end
      end
      if (!axi_bvalid || axi_bready) begin
        int next;
        next = -1;
        foreach (responses[i])
          if (responses[i].due <= cycle && (next < 0 || responses[i].due < responses[next].due))
            next = i;
        if (next >= 0) begin
          axi_bvalid <= 1'b1;
          axi_bid <= responses[next].id;
          axi_bresp <= responses[next].resp;
          responses[next].due = NEVER;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end
    end
  end

  // Send B for a held write at the edge after cycle `due`
  function automatic void schedule_response(logic [2:0] id, logic [1:0] resp, longint due);
    foreach (responses[i])
      if (responses[i].id == id) begin
        responses[i].resp = resp;
        responses[i].due = due;
        return;
      end
    fail($sformatf("no write with ID %0d waits for B", id));
  endfunction

  // Snoops, one at a time, offered from a given cycle
  typedef struct {
    bit [26:0] line;
    logic [3:0] code;
    longint due;
  } snoop_t;

  snoop_t snoop_queue[$];
  int responses_taken = 0;
  longint ac_at = -1;
  realtime ac_time = 0.0;
  logic [4:0] cr_taken = '0;
  int cd_beats = 0;
  logic [255:0] cd_line = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ace_acvalid <= 1'b0;
    end else begin
      if (ace_acvalid && ace_acready) begin
        ac_at = cycle;
        ac_time = $realtime;
      end
      if (ace_crvalid === 1'b1) begin
        responses_taken++;
        cr_taken = ace_crresp;
      end
      if (ace_cdvalid === 1'b1) begin
        cd_line[64 * (cd_beats % 4) +: 64] = ace_cddata;
        cd_beats++;
      end
      if (!ace_acvalid || ace_acready) begin
        if (snoop_queue.size() > 0 && snoop_queue[0].due <= cycle) begin
          ace_acvalid <= 1'b1;
          ace_acaddr <= {snoop_queue[0].line, 5'b0};
          ace_acsnoop <= snoop_queue[0].code;
          void'(snoop_queue.pop_front());
        end else begin
          ace_acvalid <= 1'b0;
        end
      end
    end
  end

  // Snoop a line from cycle `due` and wait for its answer and data
  task automatic snoop_line(bit [26:0] line, logic [3:0] code, longint due, output logic [4:0] resp);
    int earlier;
    longint start;
    earlier = responses_taken;
    cd_beats = 0;
    snoop_queue.push_back('{line, code, due});
    start = cycle;
    while (responses_taken == earlier && cycle - start < (due - start) + 200)
      @(posedge clk);
    if (responses_taken == earlier)
      fail_hung($sformatf("snoop %b of %h: no CR in 200 cycles", code, {line, 5'b0}));
    resp = cr_taken;
    if (resp[0]) begin
      start = cycle;
      while (cd_beats < 4 && cycle - start < 100)
        @(posedge clk);
      if (cd_beats != 4)
        fail($sformatf("snoop %b of %h: %0d CD beats after a DataTransfer answer", code,
                       {line, 5'b0}, cd_beats));
    end
  endtask

  // print every transfer with +trace
  bit trace = 1'b0;

  always @(posedge clk)
    if (trace && rst_n) begin
      for (int p = 0; p < 2; p++) begin
        if (ld_req_valid[p] && ld_req_ready[p])
          $display("%0d ld%0d req tag %0d va %h", cycle, p, ld_req_tag[p], ld_req_vaddr[p]);
        if (ld_rsp_valid[p])
          $display("%0d ld%0d rsp tag %0d data %h err %b", cycle, p, ld_rsp_tag[p], ld_rsp_data[p],
                   ld_rsp_err[p]);
      end
      if (st_req_valid && st_req_ready)
        $display("%0d st req va %h data %h be %b", cycle, st_req_vaddr, st_req_data, st_req_be);
      if (st_err_valid)
        $display("%0d st err code %0d addr %h", cycle, st_err_code, st_err_addr);
      if (mmu_req_valid && mmu_req_ready)
        $display("%0d mmu req vpn %h write %b", cycle, mmu_req_vpn, mmu_req_write);
      if (mmu_rsp_valid)
        $display("%0d mmu rsp ppn %h fault %b", cycle, mmu_rsp_ppn, mmu_rsp_fault);
      if (axi_arvalid && axi_arready)
        $display("%0d ar id %0d addr %h user %0d", cycle, axi_arid, axi_araddr, axi_aruser);
      if (axi_rvalid && axi_rready)
        $display("%0d r id %0d data %h resp %0d last %b shared %b", cycle, axi_rid, axi_rdata,
                 axi_rresp, axi_rlast, axi_ruser);
      if (axi_awvalid && axi_awready)
        $display("%0d aw id %0d addr %h", cycle, axi_awid, axi_awaddr);
      if (axi_wvalid && axi_wready)
        $display("%0d w data %h last %b", cycle, axi_wdata, axi_wlast);
      if (axi_bvalid && axi_bready)
        $display("%0d b id %0d resp %0d", cycle, axi_bid, axi_bresp);
      if (ace_acvalid && ace_acready)
        $display("%0d ac addr %h snoop %b", cycle, ace_acaddr, ace_acsnoop);
      if (ace_crvalid)
        $display("%0d cr resp %b", cycle, ace_crresp);
      if (ace_cdvalid)
        $display("%0d cd data %h last %b", cycle, ace_cddata, ace_cdlast);
    end

  // wait for the readies after a reset
  task automatic wait_ready(string what);
    longint start;
    start = cycle;
    while (!(ld_req_ready[0] === 1'b1 && ld_req_ready[1] === 1'b1)) begin
      @(posedge clk);
      if (cycle - start > 262) begin
        fail($sformatf("%s: load readies low 262 edges after the reset", what));
        return;
      end
    end
  endtask

  // Assert away from the clock edge, as an asynchronous reset would arrive, and drop what the
  // block drops
  task automatic core_reset(real length_ns);
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b0;
    for (int p = 0; p < 2; p++) begin
      load_queue[p].delete();
      outstanding[p].delete();
    end
    translations.delete();
    reads.delete();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  function automatic bit quiet();
    return load_queue[0].size() == 0 && load_queue[1].size() == 0 && ld_req_valid == 2'b00
           && outstanding[0].size() == 0 && outstanding[1].size() == 0 && translations.size() == 0
           && reads.size() == 0 && !axi_arvalid && !mmu_req_valid && store_queue.size() == 0
           && !st_req_valid && st_idle && !axi_awvalid && !axi_wvalid && addresses.size() == 0
           && responses.size() == 0;
  endfunction

  // wait for every answer, store and write, and the last install
  task automatic wait_quiet(int limit = 20000);
    longint start;
    int idle_cycles;
    start = cycle;
    idle_cycles = 0;
    while (idle_cycles < 40) begin
      @(posedge clk);
      idle_cycles = quiet() ? idle_cycles + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("no quiet after %0d cycles: %0d and %0d loads outstanding, %0d reads, %0d stores queued, st_idle %b, %0d writes",
                       limit, outstanding[0].size(), outstanding[1].size(), reads.size(),
                       store_queue.size(), st_idle, responses.size() + addresses.size()));
        return;
      end
    end
  endtask

  function automatic int ars_of(bit [26:0] line);
    return ar_count.exists(line) ? ar_count[line] : 0;
  endfunction

  // Wait until the line has more than `earlier` ARs
  task automatic wait_ar(bit [26:0] line, int earlier, int limit, output bit sent);
    longint start;
    start = cycle;
    while (ars_of(line) <= earlier && cycle - start < limit)
      @(posedge clk);
    sent = ars_of(line) > earlier;
  endtask

  // Wait for the last beat of the line's fill, or return -1
  task automatic wait_last_beat(bit [26:0] line, int limit, output longint last_beat);
    longint start;
    start = cycle;
    while (!last_beat_at.exists(line) && cycle - start < limit)
      @(posedge clk);
    last_beat = last_beat_at.exists(line) ? last_beat_at[line] : -1;
  endtask

  // replacement model
  logic [18:0] way_tag[256][2];
  bit way_valid[256][2];
  bit replace_bit[256];

  function automatic bit model_load(int set, logic [18:0] vtag);
    int victim;
    for (int w = 0; w < 2; w++)
      if (way_valid[set][w] && way_tag[set][w] == vtag) begin
        replace_bit[set] = w == 0;
        return 1'b0;
      end
    if (!way_valid[set][0])
      victim = 0;
    else if (!way_valid[set][1])
      victim = 1;
    else
      victim = int'(replace_bit[set]);
    way_valid[set][victim] = 1'b1;
    way_tag[set][victim] = vtag;
    replace_bit[set] = victim == 0;
    return 1'b1;
  endfunction

  // load one line in every set and count each set's ARs
  task automatic replacement_pass(int line, int pipe);
    bit miss[256];
    int earlier[256];
    int wrong;
    step_name = $sformatf("line %0d on pipe %0d", line, pipe);
    for (int set = 0; set < 256; set++) begin
      logic [31:0] vaddr;
      vaddr = line_va(set, line, set % 4);
      earlier[set] = ars_of(pa_line(vaddr));
      miss[set] = model_load(set, vaddr[31:13]);
      load_queue[pipe].push_back(vaddr);
    end
    wait_quiet();
    wrong = 0;
    for (int set = 0; set < 256; set++) begin
      int sent;
      sent = ars_of(pa_line(line_va(set, line))) - earlier[set];
      if (sent != int'(miss[set])) begin
        wrong++;
        fail($sformatf("set %0d: %0d ARs for line %0d, expected %0d (the model's ways now hold %h and %h)",
                       set, sent, line, miss[set], way_tag[set][0], way_tag[set][1]));
      end
    end
    $display("%s: %0d ARs expected, %0d sets wrong", step_name, miss.sum() with (int'(item)), wrong);
  endtask

  // The order of lines makes the replacement bit of every set depend on the last fill: line 2
  // must replace line 1 and leave the bit on way 0, line 0 must later land in way 0 and move
  // the bit to way 1, and the hits that follow show which line was replaced.
  task automatic test_replacement();
    int order[10] = '{0, 1, 0, 2, 3, 2, 0, 1, 0, 2};
    foreach (way_valid[set]) begin
      way_valid[set] = '{1'b0, 1'b0};
      replace_bit[set] = 1'b0;
    end
    foreach (order[i])
      replacement_pass(order[i], i % 2);
  endtask

  // Reset the block while a pipe 1 miss to line `first` is in flight, `delay` cycles after its
  // acceptance, then offer a miss to another line in the first cycle that the pipe is ready. The
  // new miss takes the miss slot that the cut one held, and its MMU request, AR and answer must
  // all name the new line.
  task automatic slot_reset(int delay, bit hold);
    logic [31:0] first;
    logic [31:0] second;
    step_name = $sformatf("reset %0d cycles after acceptance, MMU %s", delay, hold ? "held" : "free");
    first = line_va(delay + 16, 0, delay % 4);
    second = line_va(200 - delay, 1, (delay + 1) % 4);
    mmu_hold = hold;
    load_queue[1].push_back(first);
    while (outstanding[1].size() == 0)
      @(posedge clk);
    repeat (delay)
      @(posedge clk);
    core_reset(160.0);
    mmu_hold = 1'b0;
    mmu_vpns.delete();
    ar_log.delete();

    // offer the load before ready rises, so that it goes in the first ready cycle
    load_queue[1].push_back(second);
    wait_ready(step_name);
    while (outstanding[1].size() == 0 && load_queue[1].size() > 0)
      @(posedge clk);
    wait_quiet();
    if (mmu_vpns.size() != 1 || mmu_vpns[0] !== second[31:12])
      fail($sformatf("MMU requests after the reset: %p, expected only %h", mmu_vpns, second[31:12]));
    if (ar_log.size() != 1 || ar_log[0] !== translate(second))
      fail($sformatf("ARs after the reset: %p, expected only %h", ar_log, translate(second)));

    // the line is now held, so the same load hits
    load_queue[1].push_back(second);
    wait_quiet();
    if (ar_log.size() != 1)
      fail($sformatf("a second load of %h sent %0d more ARs", second, ar_log.size() - 1));
  endtask

  task automatic test_miss_slot_reset();
    for (int hold = 0; hold < 2; hold++)
      for (int delay = 0; delay < 28; delay++) begin
        slot_reset(delay, hold[0]);
        if (delay % 7 == 6)
          $display("%s: %0d errors so far", step_name, error_count);
      end
  endtask

  // Fail the first fill through entry `entry` on one beat, with eleven more misses to other lines
  // queued behind it. The misses go round every entry, so the failed entry serves good fills
  // straight after, and only its first load may get an error.
  task automatic error_round(int round, int entry);
    logic [31:0] failed;
    int earlier_reads;
    int earlier_ars;
    step_name = $sformatf("error on entry %0d, beat %0d", entry, round % 4);
    failing_lines.delete();
    error_answers = 0;
    armed_beat = round % 4;
    armed_entry = entry;
    earlier_reads = entry_reads[entry];
    for (int i = 0; i < 12; i++)
      load_queue[i % 2].push_back(line_va(64 + 12 * round + i, 4, (round + i) % 4));
    wait_quiet();
    if (armed_entry >= 0)
      fail($sformatf("no fill took entry %0d", entry));
    if (error_answers != 1)
      fail($sformatf("%0d loads answered from the failed fill, expected 1", error_answers));
    if (entry_reads[entry] - earlier_reads < 2)
      fail($sformatf("entry %0d took %0d fills, so no good fill followed the failed one", entry,
                     entry_reads[entry] - earlier_reads));
    $display("%s: entry %0d took %0d of 12 fills, %0d failed", step_name, entry,
             entry_reads[entry] - earlier_reads, error_answers);

    // reload the failed line, which must not have been installed
    failed = '0;
    foreach (failing_lines[line])
      failed = {line, 5'b0};
    failing_lines.delete();
    earlier_ars = ars_of(failed[31:5]);
    load_queue[round % 2].push_back({failed[31:12] ^ PAGE_FLIP, failed[11:0]});
    wait_quiet();
    if (ars_of(failed[31:5]) != earlier_ars + 1)
      fail($sformatf("reload of the failed line %h sent %0d ARs, expected 1", failed,
                     ars_of(failed[31:5]) - earlier_ars));
  endtask

  task automatic test_fill_error_reuse();
    int entries[4] = '{2, 0, 1, 2};
    foreach (entries[round])
      error_round(round, entries[round]);
  endtask

  // Make lines a and b of one set dirty in both ways, with stores that miss
  task automatic dirty_set(logic [31:0] a, logic [31:0] b, int round);
    store_queue.push_back('{a, {32'hd1a0_0000 + 32'(round), 32'h0bad_cafe}, 8'hff});
    store_queue.push_back('{other_dword(b), {32'hd1b0_0000 + 32'(round), 32'h1234_5678}, 8'h3c});
    wait_quiet();
  endtask

  // A load of a third line evicts a dirty victim while the slave asserts AWREADY only with WVALID
  // high. The write must complete, and so must the next eviction and the reloads of both lines.
  // In the rounds where the slave takes AW with the last W beat, a snoop finds the write between
  // its first W beat and its AW transfer, and must take the data without PassDirty.
  task automatic wvalid_round(int round);
    logic [31:0] line_a;
    logic [31:0] line_b;
    logic [31:0] line_c;
    logic [31:0] line_d;
    logic [3:0] code;
    bit [26:0] victim;
    int writes_before;
    int b_before;
    longint start;
    int set;
    set = 40 + 37 * round;
    line_a = set_va(set, 0, round % 4);
    line_b = set_va(set, 1, (round + 1) % 4);
    line_c = set_va(set, 2, (round + 2) % 4);
    line_d = set_va(set, 3, (round + 3) % 4);
    w_waits_for_aw = round % 4 == 1;
    aw_waits_for_wlast = round % 4 >= 2;
    w_gap = aw_waits_for_wlast ? 6 : 0;
    code = round % 4 == 2 ? READ_SHARED : READ_UNIQUE;
    step_name = $sformatf("set %0d, %0s", set,
                          round % 4 == 0 ? "W free" : round % 4 == 1 ? "W after AW" :
                          code == READ_SHARED ? "AW with the last W, ReadShared" :
                          "AW with the last W, ReadUnique");
    dirty_set(line_a, line_b, round);

    // evict one dirty line
    writes_before = completed.size();
    b_before = b_log.size();
    load_queue[round % 2].push_back(line_c);
    start = cycle;
    if (aw_waits_for_wlast) begin
      logic [4:0] resp;
      int beats_before;
      beats_before = w_beats_taken;
      while (w_beats_taken == beats_before && cycle - start < 400)
        @(posedge clk);
      if (w_beats_taken == beats_before || axi_awvalid !== 1'b1)
        fail_hung("no W beat before the AW transfer of the write-back");
      victim = axi_awaddr[31:5];
      snoop_line(victim, code, cycle + 1, resp);
      if (resp !== 5'b10001)
        fail($sformatf("snoop %b of %h between its first W beat and its AW transfer answered %b, expected 5'b10001",
                       code, {victim, 5'b0}, resp));
      else
        for (int k = 0; k < 4; k++)
          if (cd_line[64 * k +: 64] !== core_dword({victim, 2'(k), 3'b000}))
            fail($sformatf("snoop data of %h dword %0d: %h, expected %h", {victim, 5'b0}, k,
                           cd_line[64 * k +: 64], core_dword({victim, 2'(k), 3'b000})));
    end
    while (b_log.size() == b_before && cycle - start < 600)
      @(posedge clk);
    if (b_log.size() == b_before)
      fail_hung($sformatf("the write-back for line %h did not complete in 600 cycles", line_c));
    $display("%s: write-back of %h done %0d cycles after the load", step_name,
             {b_log[b_log.size() - 1].line, 5'b0}, cycle - start);

    // the snoop must have met the write before its AW transfer
    if (aw_waits_for_wlast) begin
      address_t write;
      write = completed[completed.size() - 1];
      if (write.addr[31:5] != victim || write.at <= ac_at)
        fail($sformatf("AW of %h at cycle %0d, not after the snoop's AC transfer at %0d", write.addr,
                       write.at, ac_at));
      else
        $display("%s: AC transfer at %0d, AW transfer at %0d", step_name, ac_at, write.at);
    end
    wait_quiet();

    // evict the other, then read both back from memory
    load_queue[(round + 1) % 2].push_back(line_d);
    wait_quiet();
    if (completed.size() != writes_before + 2)
      fail($sformatf("%0d write-backs for two dirty victims", completed.size() - writes_before));
    load_queue[0].push_back(line_a);
    load_queue[1].push_back(other_dword(line_b));
    wait_quiet();
  endtask

  task automatic test_wvalid_first();
    writes_expected = 1'b1;
    aw_waits_for_w = 1'b1;
    for (int round = 0; round < 8; round++)
      wvalid_round(round);
    $display("%0d write-backs, each AW taken only with WVALID high", completed.size());
  endtask

  // A store misses and its unique fill gets R beats with IsShared. An older load of the store's
  // VA[11:3] in another page waits in the skid, behind four loads parked on a fill whose data
  // the slave holds, so the store cannot merge. The fill hands the store back at the 32nd edge
  // after the last beat and installs the line E. A ReadShared 50 cycles after the last beat must
  // find E, and without it the store must write the E line as a hit.
  task automatic handback_round(int round, bit snoop);
    logic [31:0] store_va;
    logic [31:0] load_va;
    logic [31:0] parked_va;
    bit [26:0] store_line;
    bit [26:0] parked_line;
    longint last_beat;
    longint start;
    logic [4:0] resp;
    int pipe;
    bit sent;
    store_va = set_va(120 + 29 * round, 0, round % 4);
    load_va = {store_va[31:14] ^ 18'h2_0a5, store_va[13:0]};
    parked_va = set_va(380 + 11 * round, 5, 0);
    store_line = pa_line(store_va);
    parked_line = pa_line(parked_va);
    pipe = round / 2 % 2;
    step_name = $sformatf("hand-back %0d, pipe %0d, %0s", round, pipe,
                          snoop ? "ReadShared after 50 cycles" : "no snoop");

    // fill the pipe's miss slots with loads of one held line
    held_lines[parked_line] = 1'b1;
    for (int k = 0; k < 4; k++)
      load_queue[pipe].push_back(parked_va + 32'(8 * k));
    wait_ar(parked_line, ars_of(parked_line), 100, sent);
    if (!sent)
      fail_hung($sformatf("no AR for the loads of %h", parked_va));

    // the older load waits in the skid
    accepted_at.delete(load_va);
    load_queue[pipe].push_back(load_va);
    start = cycle;
    while (!accepted_at.exists(load_va) && cycle - start < 100)
      @(posedge clk);
    if (!accepted_at.exists(load_va))
      fail_hung($sformatf("pipe %0d did not take the load of %h behind four misses", pipe, load_va));

    // store and wait for the last beat of its unique fill
    last_beat_at.delete(store_line);
    store_queue.push_back('{store_va, {32'h5a00_0000 + 32'(round), 32'h00c0_ffee}, 8'h3c});
    wait_ar(store_line, 0, 200, sent);
    if (!sent)
      fail_hung($sformatf("no AR for the store to %h", store_va));
    if (!unique_count.exists(store_line))
      fail($sformatf("the fill for the store to %h is not a unique read", store_va));
    wait_last_beat(store_line, 100, last_beat);
    if (last_beat < 0)
      fail_hung($sformatf("no last beat for the store's fill of %h", store_va));

    if (snoop) begin
      snoop_line(store_line, READ_SHARED, last_beat + 49, resp);
      $display("%s: ReadShared taken %0d cycles after the last beat, crresp %b", step_name,
               ac_at - last_beat, resp);
      if (resp !== 5'b11000)
        fail($sformatf("ReadShared %0d cycles after the last beat of the store's unique fill answered %b, expected 5'b11000 (E)",
                       ac_at - last_beat, resp));
    end

    // free the parked loads, after which the older load and then the store go on
    while (cycle < last_beat + 60)
      @(posedge clk);
    held_lines.delete(parked_line);
    wait_quiet();
    if (!snoop && ars_of(store_line) != 1)
      fail($sformatf("the handed-back store to %h asked for another fill: %0d ARs for its line, %0d unique",
                     store_va, ars_of(store_line),
                     unique_count.exists(store_line) ? unique_count[store_line] : 0));
    $display("%s: %0d ARs for the store's line", step_name, ars_of(store_line));

    // the store's bytes are in the line
    load_queue[1 - pipe].push_back(store_va);
    wait_quiet();
  endtask

  task automatic test_handback_exclusive();
    shared_answers = 1'b1;
    writes_expected = 1'b1;
    for (int round = 0; round < 4; round++)
      handback_round(round, round % 2 == 1);
  endtask

  // Misses to seven lines with their data held show the number of fill entries
  int fill_entries = 0;

  task automatic count_fill_entries();
    logic [31:0] vaddr[7];
    step_name = "fill entry count";
    for (int k = 0; k < 7; k++) begin
      vaddr[k] = set_va(200 + k, 7, k % 4);
      held_lines[pa_line(vaddr[k])] = 1'b1;
      load_queue[k % 2].push_back(vaddr[k]);
    end
    repeat (150)
      @(posedge clk);
    fill_entries = 0;
    for (int k = 0; k < 7; k++)
      if (ars_of(pa_line(vaddr[k])) > 0)
        fill_entries++;
    $display("%s: %0d of 7 misses sent their AR", step_name, fill_entries);
    if (fill_entries < 3 || fill_entries > 6)
      fail($sformatf("%0d fill entries, outside 3 to 6", fill_entries));
    held_lines.delete();
    wait_quiet();
  endtask

  // Park misses on one pipe with their data held, each sending its AR
  task automatic park_misses(int pipe, int first, int count, ref logic [31:0] vaddr[6]);
    for (int k = first; k < first + count; k++) begin
      bit sent;
      held_lines[pa_line(vaddr[k])] = 1'b1;
      load_queue[pipe].push_back(vaddr[k]);
      wait_ar(pa_line(vaddr[k]), 0, 100, sent);
      if (!sent)
        fail($sformatf("pipe %0d miss %0d to %h sent no AR", pipe, k, vaddr[k]));
    end
  endtask

  // End a held fill, and return the cycle of its last beat
  task automatic end_fill(logic [31:0] vaddr, output longint last_beat);
    bit [26:0] line;
    line = pa_line(vaddr);
    last_beat_at.delete(line);
    held_lines.delete(line);
    wait_last_beat(line, 100, last_beat);
    if (last_beat < 0) begin
      fail($sformatf("no last beat for the released fill of %h", vaddr));
      last_beat = cycle;
    end
  endtask

  // Three misses parked on pipe 0 leave one slot, so a hit must answer at cycle 4. A fourth
  // miss then parks and takes the entry of the first fill to end.
  task automatic parked_hit(int round);
    logic [31:0] hit;
    logic [31:0] miss[6];
    longint last_beat;
    longint start;
    bit sent;
    step_name = $sformatf("three misses parked, round %0d", round);
    hit = set_va(300 + round, 0, round % 4);
    for (int k = 0; k < 4; k++)
      miss[k] = set_va(320 + 8 * round + k, 1, k);
    load_queue[1].push_back(hit);
    wait_quiet();

    park_misses(0, 0, 3, miss);
    repeat (60)
      @(posedge clk);

    // hit with nothing else moving
    latency_of.delete(hit);
    accepted_at.delete(hit);
    load_queue[0].push_back(hit);
    start = cycle;
    while (!latency_of.exists(hit) && cycle - start < 60)
      @(posedge clk);
    if (!latency_of.exists(hit))
      fail($sformatf("pipe 0 hit of %h with three misses parked: no response %0d cycles after its %0s",
                     hit, accepted_at.exists(hit) ? cycle - accepted_at[hit] : cycle - start,
                     accepted_at.exists(hit) ? "transfer" : "offer, which was not taken"));
    else if (latency_of[hit] != 4)
      fail($sformatf("pipe 0 hit of %h with three misses parked answered at cycle %0d, expected 4",
                     hit, latency_of[hit]));
    else
      $display("%s: hit answered at cycle 4", step_name);

    // the fourth miss parks and waits for an entry when all are busy
    load_queue[0].push_back(miss[3]);
    if (fill_entries == 3) begin
      repeat (40)
        @(posedge clk);
      if (ars_of(pa_line(miss[3])) > 0)
        fail("a fourth miss sent its AR while every fill entry was busy");
      end_fill(miss[0], last_beat);
    end else begin
      last_beat = cycle;
    end
    wait_ar(pa_line(miss[3]), 0, 60, sent);
    if (!sent)
      fail($sformatf("the fourth pipe 0 miss sent no AR in the 60 cycles after a fill entry was free (%0d entries)",
                     fill_entries));
    else
      $display("%s: fourth miss sent its AR %0d cycles after an entry was free", step_name,
               cycle - last_beat);
    held_lines.delete();
    wait_quiet();
  endtask

  // With more entries, pipe 1's misses take the rest. When one of them ends, pipe 0's fourth
  // miss must take its entry while pipe 0's own fills are still held.
  task automatic fourth_miss_other_pipe(int round);
    logic [31:0] miss[6];
    logic [31:0] fourth;
    longint last_beat;
    bit sent;
    step_name = $sformatf("fourth miss behind pipe 1, round %0d", round);
    for (int k = 0; k < fill_entries; k++)
      miss[k] = set_va(360 + 8 * round + k, 2, k % 4);
    fourth = set_va(400 + round, 2, 1);
    park_misses(0, 0, 3, miss);
    park_misses(1, 3, fill_entries - 3, miss);

    mmu_request_at.delete(fourth[31:12]);
    load_queue[0].push_back(fourth);
    repeat (40)
      @(posedge clk);
    if (ars_of(pa_line(fourth)) > 0)
      fail("a fourth pipe 0 miss sent its AR while every fill entry was busy");
    end_fill(miss[3], last_beat);
    wait_ar(pa_line(fourth), 0, 60, sent);
    if (!sent)
      fail($sformatf("pipe 0's fourth miss sent %0s and no AR in the 60 cycles after the last beat of a pipe 1 fill",
                     mmu_request_at.exists(fourth[31:12]) ? "its MMU request" : "no MMU request"));
    else
      $display("%s: fourth miss sent its AR %0d cycles after the pipe 1 fill ended", step_name,
               cycle - last_beat);
    held_lines.delete();
    wait_quiet();
  endtask

  // A load of a line whose fill is in flight joins the fill's entry (interface document, Loads):
  // with R held, pipe 0 misses a line and pipe 1 loads another dword of it at least 5 cycles
  // before the last beat. Both answers must have ldN_rsp_valid high 6 or 7 cycles after the
  // R transfer of the last beat; a load that did not join would be answered as a hit after the
  // install, 16 to 19 cycles after it.
  task automatic joined_round(int round);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] vaddr[2];
    longint last_beat;
    longint start;
    bit sent;
    step_name = $sformatf("joined miss, round %0d", round);
    first = set_va(430 + 5 * round, 3, round % 4);
    second = other_dword(first);
    vaddr = '{first, second};
    foreach (vaddr[i]) begin
      latency_of.delete(vaddr[i]);
      accepted_at.delete(vaddr[i]);
    end
    held_lines[pa_line(first)] = 1'b1;
    load_queue[0].push_back(first);
    wait_ar(pa_line(first), 0, 100, sent);
    if (!sent)
      fail($sformatf("the miss to %h sent no AR", first));
    repeat (10 + 3 * round)
      @(posedge clk);
    load_queue[1].push_back(second);
    start = cycle;
    while (!accepted_at.exists(second) && cycle - start < 40)
      @(posedge clk);
    if (!accepted_at.exists(second))
      fail($sformatf("pipe 1 load of %h, whose fill is in flight, was not taken in 40 cycles", second));
    repeat (10)
      @(posedge clk);
    end_fill(first, last_beat);
    start = cycle;
    while (!(latency_of.exists(first) && latency_of.exists(second)) && cycle - start < 60)
      @(posedge clk);
    foreach (vaddr[i]) begin
      longint answer;
      if (!latency_of.exists(vaddr[i])) begin
        fail($sformatf("pipe %0d load of %h: no answer 60 cycles after its fill's last beat", i, vaddr[i]));
        continue;
      end
      answer = accepted_at[vaddr[i]] + longint'(latency_of[vaddr[i]]) - last_beat;
      if (i == 1 && last_beat - accepted_at[vaddr[i]] < 5)
        fail($sformatf("pipe 1 load of %h accepted %0d cycles before the last beat, expected 5 or more",
                       vaddr[i], last_beat - accepted_at[vaddr[i]]));
      if (answer != 6 && answer != 7)
        fail($sformatf("pipe %0d load of %h, accepted %0d cycles before its fill's last beat, answered %0d cycles after it, expected 6 or 7",
                       i, vaddr[i], last_beat - accepted_at[vaddr[i]], answer));
      else
        $display("%s: pipe %0d answered %0d cycles after the last beat, accepted %0d before it",
                 step_name, i, answer, last_beat - accepted_at[vaddr[i]]);
    end
    held_lines.delete();
    wait_quiet();
  endtask

  task automatic test_miss_join();
    for (int round = 0; round < 4; round++)
      joined_round(round);
  endtask

  task automatic test_four_miss_slots();
    count_fill_entries();
    for (int round = 0; round < 3; round++)
      parked_hit(round);
    if (fill_entries >= 4) begin
      for (int round = 0; round < 2; round++)
        fourth_miss_other_pipe(round);
    end else begin
      $display("fourth miss behind pipe 1: not run with %0d fill entries", fill_entries);
    end
  endtask

  // ring access at the falling edge, acted on at the next rising edge
  task automatic ring_step(bit shift, bit capture, bit data_in, output bit data_out);
    @(negedge ring_clk);
    data_out = ring_out;
    ring_shift = shift;
    ring_capture = capture;
    ring_in = data_in;
    @(posedge ring_clk);
    #1;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
  endtask

  // Shift the captured bits out and back in
  task automatic ring_unload(output bit [4:0] fields, output bit [31:0] counter);
    bit [36:0] bits;
    for (int i = 0; i < 37; i++)
      ring_step(1'b1, 1'b0, 1'b0, bits[i]);
    fields = bits[4:0];
    counter = bits[36:5];
  endtask

  // One ReadUnique hits an E line, and a capture follows `delay` ring periods or a little more
  // after the AC transfer. From 16 periods on the capture must hold the hit.
  int counter_expected = 0;
  int late_captures = 0;
  int late_missing = 0;
  int early_captures = 0;
  int early_with_hit = 0;

  task automatic counter_round(int round, real delay);
    logic [31:0] vaddr;
    logic [4:0] resp;
    bit [4:0] fields;
    bit [31:0] counter;
    realtime capture_time;
    real periods;
    vaddr = set_va(60 + 13 * round, 3, round % 4);
    step_name = $sformatf("capture %0.1f periods after the AC transfer, round %0d", delay, round);

    // install the line E, then let everything settle
    load_queue[round % 2].push_back(vaddr);
    wait_quiet();

    snoop_line(pa_line(vaddr), READ_UNIQUE, cycle + 2, resp);
    if (resp !== 5'b10000)
      fail($sformatf("ReadUnique of an E line answered %b, expected 5'b10000", resp));

    // capture at the first ring edge at least `delay` periods after the AC transfer
    forever begin
      @(negedge ring_clk);
      if ($realtime + ring_period_ns / 2.0 - ac_time >= delay * ring_period_ns)
        break;
    end
    ring_capture = 1'b1;
    @(posedge ring_clk);
    capture_time = $realtime;
    #1;
    ring_capture = 1'b0;
    ring_unload(fields, counter);
    periods = (capture_time - ac_time) / ring_period_ns;

    if (fields !== 5'b00111)
      fail($sformatf("ring settings read %b, expected the reset values 5'b00111", fields));
    if (counter == 32'(counter_expected + 1)) begin
      if (periods < 16.0) begin
        early_captures++;
        early_with_hit++;
      end else begin
        late_captures++;
      end
    end else if (counter == 32'(counter_expected)) begin
      if (periods < 16.0) begin
        early_captures++;
      end else begin
        late_captures++;
        late_missing++;
        fail($sformatf("capture %0.2f ring periods after the AC transfer read counter %0d, without the hit (expected %0d)",
                       periods, counter, counter_expected + 1));
      end
    end else if (counter < 32'(counter_expected)) begin
      fail($sformatf("capture %0.2f ring periods after the AC transfer read counter %0d, which lacks hits of earlier rounds (expected %0d or %0d)",
                     periods, counter, counter_expected, counter_expected + 1));
    end else begin
      fail($sformatf("capture %0.2f ring periods after the AC transfer read counter %0d, expected %0d or %0d",
                     periods, counter, counter_expected, counter_expected + 1));
    end
    $display("%s: %0.2f periods, counter %0d", step_name, periods, counter);
    counter_expected++;
  endtask

  int ring_rounds = 34;

  task automatic test_ring_counter();
    bit [4:0] fields;
    bit [31:0] counter;
    bit unused;
    void'($value$plusargs("ring_rounds=%d", ring_rounds));
    $display("ring_clk %0.2f ns, %0d rounds", ring_period_ns, ring_rounds);
    step_name = "first capture";
    ring_step(1'b0, 1'b1, 1'b0, unused);
    ring_unload(fields, counter);
    if (fields !== 5'b00111 || counter != 0)
      fail($sformatf("first capture: settings %b, counter %0d, expected 5'b00111 and 0", fields, counter));
    for (int round = 0; round < ring_rounds; round++)
      counter_round(round, 14.0 + 0.5 * real'(round % 17));
    $display("%0d captures at 16 periods or more, %0d without their hit; %0d earlier, %0d with it",
             late_captures, late_missing, early_captures, early_with_hit);
    for (int round = 0; round < reset_rounds; round++)
      counter_reset_round(round);
  endtask

  // A reset of the clk domain with a hit counted. While rst_n is low the ring's copy keeps the
  // counter from before the assertion, so a capture then shows the hit, and a capture 16 ring
  // periods or more after the release shows the cleared counter (interface document, Resets).
  // Each round asserts rst_n 23 ns later in the free-running ring handshake than the round
  // before, so that the rounds cover a whole handshake period and some cut a transfer.
  int reset_rounds = 16;

  task automatic counter_reset_round(int round);
    logic [31:0] vaddr;
    logic [4:0] resp;
    bit [4:0] fields;
    bit [31:0] counter;
    bit unused;
    vaddr = set_va(70 + 11 * round, 2, round % 4);
    step_name = $sformatf("capture in a core reset, round %0d", round);
    load_queue[round % 2].push_back(vaddr);
    wait_quiet();
    snoop_line(pa_line(vaddr), READ_UNIQUE, cycle + 2, resp);
    if (resp !== 5'b10000)
      fail($sformatf("ReadUnique of an E line answered %b, expected 5'b10000", resp));
    counter_expected++;

    // let the hit reach the ring's copy, then assert rst_n away from a clk edge
    repeat (20)
      @(posedge ring_clk);
    #(23.0 * real'(round));
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b0;
    for (int p = 0; p < 2; p++) begin
      load_queue[p].delete();
      outstanding[p].delete();
    end
    translations.delete();
    reads.delete();
    repeat (6)
      @(posedge ring_clk);
    ring_step(1'b0, 1'b1, 1'b0, unused);
    repeat (2)
      @(posedge ring_clk);
    rst_n = 1'b1;
    ring_unload(fields, counter);
    if (fields !== 5'b00111 || counter != 32'(counter_expected))
      fail($sformatf("capture while rst_n is low: settings %b, counter %0d, expected 5'b00111 and the counter before the reset, %0d",
                     fields, counter, counter_expected));
    wait_ready("core reset with a hit counted");

    step_name = $sformatf("capture after a core reset, round %0d", round);
    counter_expected = 0;
    repeat (16)
      @(posedge ring_clk);
    ring_step(1'b0, 1'b1, 1'b0, unused);
    ring_unload(fields, counter);
    if (fields !== 5'b00111 || counter != 0)
      fail($sformatf("capture 16 ring periods after a core reset: settings %b, counter %0d, expected 5'b00111 and 0",
                     fields, counter));
    $display("%s: rst_n asserted %0.0f ns into the round's step", step_name, 23.0 * real'(round));
  endtask

  // Both write-back entries hold a write with AW and W done, and a store that faults is at the
  // head of the store buffer. B of AWID 5 with SLVERR lands at the edge after which the store's
  // fault arises, moved by `offset` cycles, and B of AWID 4 with SLVERR one cycle after it. The
  // write-back reports must follow B order, and none may be lost.
  int fault_to_report = -1;

  function automatic bit same_lines(bit [26:0] first[$], bit [26:0] second[$]);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[i])
      if (first[i] != second[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic error_order_round(int round, int offset, bit calibrate);
    logic [31:0] line_a;
    logic [31:0] line_b;
    logic [31:0] line_c;
    logic [31:0] line_d;
    logic [31:0] faulting;
    longint release_at;
    longint first_due;
    int writes_before;
    int b_before;
    longint start;
    bit [26:0] error_lines[$];
    bit [26:0] reported[$];
    int store_reports;
    longint store_report_at;
    int set;
    set = 150 + 23 * round;
    line_a = set_va(set, 0, 1);
    line_b = set_va(set, 1, 2);
    line_c = set_va(set, 2, 0);
    line_d = set_va(set, 3, 3);
    faulting = set_va(set, 4 + round, round % 4);
    step_name = calibrate ? "fault to report" : $sformatf("B of AWID 5 at offset %0d", offset);
    dirty_set(line_a, line_b, round);

    // evict both dirty lines and hold their B
    hold_responses = 1'b1;
    writes_before = completed.size();
    load_queue[0].push_back(line_c);
    load_queue[0].push_back(line_d);
    start = cycle;
    while ((completed.size() < writes_before + 2 || outstanding[0].size() > 0) && cycle - start < 600)
      @(posedge clk);
    if (completed.size() < writes_before + 2)
      fail_hung($sformatf("%0d of two write-backs had AW and W done after 600 cycles",
                          completed.size() - writes_before));

    // the faulting store waits at the head for its translation
    faulting_pages[faulting[31:12]] = 1'b1;
    mmu_hold_until = NEVER;
    mmu_request_at.delete(faulting[31:12]);
    store_queue.push_back('{faulting, 64'hfa17_0000_0000_0000 + 64'(round), 8'hff});
    start = cycle;
    while (!mmu_request_at.exists(faulting[31:12]) && cycle - start < 200)
      @(posedge clk);
    if (!mmu_request_at.exists(faulting[31:12]))
      fail_hung($sformatf("no MMU request for the store to %h", faulting));
    repeat (10)
      @(posedge clk);

    // answer the translation and both B at chosen cycles
    b_before = b_log.size();
    reports.delete();
    release_at = cycle + 20;
    mmu_hold_until = release_at;
    if (calibrate)
      first_due = release_at + 60;
    else
      first_due = release_at + fault_to_report - 2 + offset;
    schedule_response(3'd5, 2'b10, first_due);
    schedule_response(3'd4, 2'b10, first_due + 1);
    while (cycle < first_due + 60)
      @(posedge clk);
    hold_responses = 1'b0;
    mmu_hold_until = 0;

    // compare the reports with B order
    for (int i = b_before; i < b_log.size(); i++)
      if (b_log[i].resp[1])
        error_lines.push_back(b_log[i].line);
    store_reports = 0;
    store_report_at = -1;
    foreach (reports[i]) begin
      if (reports[i].code == 2'd1 && reports[i].addr[31:3] == faulting[31:3]) begin
        store_reports++;
        store_report_at = reports[i].at;
        if (calibrate)
          fault_to_report = int'(reports[i].at - mmu_answer_at);
      end else if (reports[i].code == 2'd3) begin
        reported.push_back(reports[i].addr[31:5]);
        if (reports[i].addr[4:0] != 5'd0)
          fail($sformatf("write-back report at %h is not a line address", reports[i].addr));
      end else begin
        fail($sformatf("report code %0d at %h, expected code 1 at %h or code 3", reports[i].code,
                       reports[i].addr, faulting));
      end
    end
    if (store_reports != 1)
      fail($sformatf("%0d reports for the faulting store to %h, expected 1", store_reports, faulting));
    if (!same_lines(reported, error_lines))
      fail($sformatf("write-back reports for lines %p, expected %p in B order (B of AWID 5 at cycle %0d, of AWID 4 at %0d, store report at %0d)",
                     reported, error_lines, first_due + 1, first_due + 2, store_report_at));
    $display("%s: translation at %0d, B of AWID 5 and 4 at %0d and %0d", step_name, mmu_answer_at,
             first_due + 1, first_due + 2);
    foreach (reports[i])
      $display("%s: report code %0d at %h in cycle %0d", step_name, reports[i].code,
               reports[i].addr, reports[i].at);
    reports.delete();
    wait_quiet();
  endtask

  task automatic test_writeback_error_order();
    writes_expected = 1'b1;
    error_order_round(0, 0, 1'b1);
    if (fault_to_report < 2)
      fail($sformatf("the faulting store's report came %0d cycles after its translation", fault_to_report));
    $display("store report %0d cycles after the faulting translation", fault_to_report);
    for (int offset = -3; offset <= 3; offset++)
      error_order_round(offset + 4, offset, 1'b0);
  endtask

  // Every fill entry goes on to answer its loads (interface document, Fills and write-backs).
  // Both pipes offer a load in every cycle to 128 lines, eight pages with VA[12] = 0 at sixteen
  // line offsets, so eight lines meet in each of 16 sets and keep evicting each other, and every
  // entry stays busy. The MMU answers in the cycle after each request and R follows AR at once.
  // Each pipe draws its own repeatable sequence from +seed.
  int unsigned order_seed = 1;
  int order_cycles = 20000;
  longint unsigned order_state[2];

  // Bound on the wait of an accepted load, in cycles
  // The array sequencer spends 13 cycles on each fill here (a search of 5 and an install of 8),
  // so the fills end about every 13 cycles, whatever NUM_FILL is. A load may wait in the skid
  // behind one other load, then for an entry behind the other seven miss slots of the two pipes,
  // then at the sequencer behind at most five older fills. That is about 15 fills of 13 cycles,
  // and its own fill adds about 30 (MMU, search, AR, four beats and the answer), so about 230
  // cycles in all. A miss that finds its line's fill past the last beat is refused and asks again
  // behind the other slots, which adds about 100 cycles each time, and the bound allows three such
  // refusals. An entry that the younger ones keep passing leaves its loads waiting for thousands.
  int order_bound = 600;

  // Step the pipe's xorshift generator
  function automatic int unsigned order_draw(int pipe);
    order_state[pipe] ^= order_state[pipe] >> 12;
    order_state[pipe] ^= order_state[pipe] << 25;
    order_state[pipe] ^= order_state[pipe] >> 27;
    return int'((order_state[pipe] * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  // Draw one of the 128 lines and a dword of it
  function automatic logic [31:0] order_va(int pipe);
    int unsigned draw;
    logic [19:0] vpn;
    draw = order_draw(pipe);
    vpn = 20'h2_4c00 + 20'(draw % 8) * 20'h0_1046;
    return {vpn, 7'(8 * (draw / 8 % 16) + 5), 2'(draw / 128), 3'b000};
  endfunction

  // Name the entries that have sent no AR within the bound
  function automatic string idle_entries();
    string names;
    names = "";
    for (int id = 0; id < FILL_COUNT; id++)
      if (cycle - entry_last_ar[id] > order_bound) begin
        string last;
        last = entry_last_ar[id] < 0 ? "none yet" : $sformatf("last at cycle %0d", entry_last_ar[id]);
        names = {names, names == "" ? "" : ", ", $sformatf("%0d (%s)", id, last)};
      end
    if (names == "")
      return "every entry sent an AR within the bound";
    return {"no AR within the bound from entry ", names};
  endfunction

  // a load past the bound
  typedef struct {
    int pipe;
    int tag;
    longint accepted;
    logic [31:0] vaddr;
  } late_load_t;

  // Offer loads to the 128 lines for order_cycles and check each one's wait against order_bound
  task automatic run_order_loads();
    late_load_t late[$];
    bit seen[2][longint];
    longint start;
    void'($value$plusargs("seed=%d", order_seed));
    void'($value$plusargs("order_cycles=%d", order_cycles));
    for (int p = 0; p < 2; p++)
      order_state[p] = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(2 * order_seed + p) * 64'hbf58_476d_1ce4_e5b9);
    mmu_delay = 0;

    $display("%s: %0d fill entries, seed %0d, %0d cycles, bound %0d cycles, ARREADY %s", step_name,
             FILL_COUNT, order_seed, order_cycles, order_bound,
             ar_period == 0 ? "always high" : $sformatf("in one cycle of %0d", ar_period));

    start = cycle;
    while (cycle - start < order_cycles || !quiet()) begin
      @(posedge clk);
      if (cycle - start == order_cycles + 20000)
        fail_hung($sformatf("no quiet 20000 cycles after the last load: %0d and %0d loads outstanding",
                            outstanding[0].size(), outstanding[1].size()));

      // keep both pipes offering
      if (cycle - start < order_cycles)
        for (int p = 0; p < 2; p++)
          while (load_queue[p].size() < 4)
            load_queue[p].push_back(order_va(p));

      // report each load that passes the bound once
      // Only keys that exist are read: a read of a missing key would add it.
      for (int p = 0; p < 2; p++)
        foreach (outstanding[p][tag])
          if (cycle - outstanding[p][tag].accepted > order_bound && !seen[p].exists(outstanding[p][tag].accepted)) begin
            seen[p][outstanding[p][tag].accepted] = 1'b1;
            late.push_back('{p, tag, outstanding[p][tag].accepted, outstanding[p][tag].vaddr});
            fail($sformatf("pipe %0d load of %h (tag %0d), accepted at cycle %0d, not answered in %0d cycles (%s)",
                           p, outstanding[p][tag].vaddr, tag, outstanding[p][tag].accepted,
                           order_bound, idle_entries()));
          end

      // note when a late load is answered at last
      foreach (late[i]) begin
        bit answered_now;
        answered_now = 1'b1;
        if (outstanding[late[i].pipe].exists(late[i].tag))
          answered_now = outstanding[late[i].pipe][late[i].tag].accepted != late[i].accepted;
        if (answered_now) begin
          $display("%s: pipe %0d load of %h answered %0d cycles after its acceptance", step_name,
                   late[i].pipe, late[i].vaddr, cycle - late[i].accepted);
          late.delete(i);
          break;
        end
      end

      if ((cycle - start) % 2000 == 0)
        $display("%s: cycle %0d, %0d loads accepted, %0d answered, %0d ARs, longest wait %0d cycles",
                 step_name, cycle - start, accepted, answered, ar_log.size(), longest_wait);
    end

    if (answered != accepted)
      fail($sformatf("%0d loads accepted and %0d answered", accepted, answered));
    $display("%s: %0d loads accepted, %0d answered, %0d ARs, longest wait %0d cycles, bound %0d",
             step_name, accepted, answered, ar_log.size(), longest_wait, order_bound);
    for (int id = 0; id < FILL_COUNT; id++)
      $display("%s: entry %0d sent %0d ARs", step_name, id, entry_reads[id]);
  endtask

  task automatic test_fill_order();
    step_name = "fill order";
    run_order_loads();
  endtask

  // Every fill entry sends its AR after a bounded number of other ARs, whatever the slave's rate
  // (interface document, Fills and write-backs; AMBA AXI A3.2.1). The loads are those of the fill
  // order test, and ARREADY is high in one cycle of every ar_period (144 unless +ar_period= says
  // otherwise). Each fill then ends one AR period after the one before it, and an entry back in its
  // AR step long before the next ARREADY must not pass an older one that waits there.
  // Bound, in AR periods: a load may wait for an entry behind the other seven miss slots of the two
  // pipes and the store port, then behind at most five older entries at AR, then for its own AR,
  // and a refused miss asks again behind the others; AR_RATE_BOUND periods allow for all of these.
  localparam int AR_RATE_BOUND = 24;

  task automatic test_ar_rate();
    ar_period = 144;
    void'($value$plusargs("ar_period=%d", ar_period));
    order_cycles = 60 * ar_period;
    order_bound = AR_RATE_BOUND * ar_period;
    step_name = "AR rate";
    run_order_loads();
    ar_period = 0;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    $display("l1d_extra_tb: test %s clk %0.2f ns", test_name, period_ns);

    // release both resets together after the minimum length
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(160.0 + period_ns / 3.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ready("first reset");

    case (test_name)
      "replacement": test_replacement();
      "miss_slot_reset": test_miss_slot_reset();
      "fill_error_reuse": test_fill_error_reuse();
      "wvalid_first": test_wvalid_first();
      "handback_exclusive": test_handback_exclusive();
      "four_miss_slots": test_four_miss_slots();
      "ring_counter": test_ring_counter();
      "writeback_error_order": test_writeback_error_order();
      "miss_join": test_miss_join();
      "fill_order": test_fill_order();
      "ar_rate": test_ar_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    foreach (reports[i])
      fail($sformatf("error report code %0d at %h that no test expected", reports[i].code,
                     reports[i].addr));
    $display("%0d loads answered in %0d cycles", answered, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("bench failed");
    end
    $finish;
  end

endmodule
