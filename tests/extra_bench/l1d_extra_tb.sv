// Replacement order, miss slot reset and fill error bench

module l1d_extra_tb;
  timeunit 1ns;
  timeprecision 1ps;

  string test_name = "replacement";
  real period_ns = 8.70;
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

  // store port, idle
  logic st_req_ready;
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
  logic axi_awvalid;
  logic axi_awready = 1'b0;
  logic [2:0] axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready = 1'b0;
  logic [63:0] axi_wdata;
  logic [7:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [2:0] axi_bid = '0;

  // ACE snoop, idle
  logic ace_acready;
  logic ace_crvalid;
  logic [4:0] ace_crresp;
  logic ace_cdvalid;
  logic [63:0] ace_cddata;
  logic ace_cdlast;

  logic ring_out;
  logic [7:0] scan_out;

  l1d dut (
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
    .st_req_valid(1'b0),
    .st_req_ready(st_req_ready),
    .st_req_vaddr(32'd0),
    .st_req_asid(8'd0),
    .st_req_data(64'd0),
    .st_req_be(8'd0),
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
    .mmu_rsp_fault(1'b0),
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
    .axi_ruser(1'b0),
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
    .axi_bresp(2'b00),
    .ace_acvalid(1'b0),
    .ace_acready(ace_acready),
    .ace_acaddr(32'd0),
    .ace_acsnoop(4'd0),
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
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_capture(1'b0),
    .ring_in(1'b0),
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

  // clocks
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ring clock, 40 ns, out of phase with clk
  initial begin
    #3.1;
    forever begin
      ring_clk = ~ring_clk;
      #20.0;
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

  // Every page maps to another page colour (VA[12] differs from PA[12]), so the fills of the
  // replacement run also take the snoop array's search of the other colour.
  localparam logic [7:0] ASID = 8'h3c;
  localparam logic [19:0] PAGE_FLIP = 20'h5a5a5;

  function automatic logic [31:0] translate(logic [31:0] vaddr);
    return {vaddr[31:12] ^ PAGE_FLIP, vaddr[11:0]};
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

  // drive the load pipes, and keep each outstanding load's address by tag
  logic [31:0] load_queue[2][$];
  logic [31:0] outstanding[2][int];
  int answered = 0;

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
          outstanding[p][int'(ld_req_tag[p])] = ld_req_vaddr[p];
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

  // check every answer against memory
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_n && ld_rsp_valid[p] === 1'b1) begin
        int tag;
        tag = int'(ld_rsp_tag[p]);
        if (!outstanding[p].exists(tag)) begin
          fail($sformatf("pipe %0d answered tag %0d, which has no load outstanding", p, tag));
        end else begin
          logic [31:0] vaddr;
          bit [26:0] pa_line;
          vaddr = outstanding[p][tag];
          pa_line = translate(vaddr) >> 5;
          if (failing_lines.exists(pa_line)) begin
            error_answers++;
            if (ld_rsp_err[p] !== 1'b1 || ld_rsp_data[p] !== 64'd0)
              fail($sformatf("pipe %0d load of %h on a failed fill returned error %b and %h, expected an error and zero data",
                             p, vaddr, ld_rsp_err[p], ld_rsp_data[p]));
          end else if (ld_rsp_err[p] !== 1'b0)
            fail($sformatf("pipe %0d load of %h answered with an error (fill entry %0d)", p, vaddr,
                           line_entry.exists(pa_line) ? line_entry[pa_line] : -1));
          else if (ld_rsp_data[p] !== memory_dword(translate(vaddr)))
            fail($sformatf("pipe %0d load of %h returned %h, expected %h", p, vaddr, ld_rsp_data[p],
                           memory_dword(translate(vaddr))));
          outstanding[p].delete(tag);
          answered++;
        end
      end
    end
  end

  // answer translations in request order
  typedef struct {
    logic [19:0] vpn;
    longint due;
  } translation_t;

  translation_t translations[$];
  logic [19:0] mmu_vpns[$];
  int mmu_delay = 2;
  bit mmu_hold = 1'b0;

  always @(posedge clk) begin
    mmu_rsp_valid <= 1'b0;
    if (!rst_n) begin
      mmu_req_ready <= 1'b0;
    end else begin
      mmu_req_ready <= 1'b1;
      if (mmu_req_valid && mmu_req_ready) begin
        if (mmu_req_asid !== ASID)
          fail($sformatf("MMU request with ASID %h", mmu_req_asid));
        translations.push_back('{vpn: mmu_req_vpn, due: cycle + mmu_delay});
        mmu_vpns.push_back(mmu_req_vpn);
      end
      if (!mmu_hold && translations.size() > 0 && translations[0].due <= cycle) begin
        mmu_rsp_valid <= 1'b1;
        mmu_rsp_ppn <= translations[0].vpn ^ PAGE_FLIP;
        void'(translations.pop_front());
      end
    end
  end

  // serve reads as WRAP bursts in AR order
  typedef struct {
    logic [2:0] id;
    logic [31:0] addr;
    int error_beat;
  } read_t;

  read_t reads[$];
  logic [31:0] ar_log[$];
  int ar_count[bit [26:0]];
  int entry_reads[8] = '{default: 0};
  int beat = 0;

  // The next AR of entry `armed_entry` gets SLVERR on beat `armed_beat`, and -1 then disarms it
  int armed_entry = -1;
  int armed_beat = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= 2'b00;
      axi_rlast <= 1'b0;
      beat = 0;
    end else begin
      axi_arready <= 1'b1;
      if (axi_arvalid && axi_arready) begin
        if (axi_arlen !== 8'd3 || axi_arburst !== 2'b10 || axi_arsize !== 3'd3)
          fail($sformatf("AR for %h is not a four-beat WRAP burst of dwords", axi_araddr));
        entry_reads[axi_arid]++;
        line_entry[axi_araddr[31:5]] = int'(axi_arid);
        if (armed_entry >= 0 && axi_arid == 3'(armed_entry)) begin
          reads.push_back('{id: axi_arid, addr: axi_araddr, error_beat: armed_beat});
          failing_lines[axi_araddr[31:5]] = 1'b1;
          armed_entry = -1;
        end else begin
          reads.push_back('{id: axi_arid, addr: axi_araddr, error_beat: -1});
        end
        ar_log.push_back(axi_araddr);
        if (ar_count.exists(axi_araddr[31:5]))
          ar_count[axi_araddr[31:5]]++;
        else
          ar_count[axi_araddr[31:5]] = 1;
      end
      if (axi_rvalid && axi_rready) begin
        beat++;
        if (beat == 4) begin
          beat = 0;
          void'(reads.pop_front());
        end
      end
      if (reads.size() > 0 && !(axi_rvalid && !axi_rready)) begin
        logic [31:0] paddr;
        paddr = {reads[0].addr[31:5], reads[0].addr[4:3] + 2'(beat), 3'b000};
        axi_rvalid <= 1'b1;
        axi_rid <= reads[0].id;
        axi_rdata <= memory_dword(paddr);
        axi_rresp <= (beat == reads[0].error_beat) ? 2'b10 : 2'b00;
        axi_rlast <= beat == 3;
      end else if (!(axi_rvalid && !axi_rready)) begin
        axi_rvalid <= 1'b0;
        axi_rresp <= 2'b00;
        axi_rlast <= 1'b0;
      end
    end
  end

  // fail on any write-back, since only loads run and every line is clean
  always @(posedge clk) begin
    axi_bvalid <= 1'b0;
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      axi_awready <= 1'b1;
      axi_wready <= 1'b1;
      if (axi_awvalid && axi_awready)
        fail($sformatf("write-back of clean line %h", axi_awaddr));
      if (axi_wvalid && axi_wready && axi_wlast) begin
        axi_bvalid <= 1'b1;
        axi_bid <= axi_awid;
      end
    end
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
           && reads.size() == 0 && !axi_arvalid && !mmu_req_valid;
  endfunction

  // wait for every answer and the last install
  task automatic wait_quiet(int limit = 20000);
    longint start;
    int idle_cycles;
    start = cycle;
    idle_cycles = 0;
    while (idle_cycles < 40) begin
      @(posedge clk);
      idle_cycles = quiet() ? idle_cycles + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("no quiet after %0d cycles: %0d and %0d loads outstanding, %0d reads",
                       limit, outstanding[0].size(), outstanding[1].size(), reads.size()));
        return;
      end
    end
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
      bit [26:0] pa_line;
      vaddr = line_va(set, line, set % 4);
      pa_line = translate(vaddr) >> 5;
      earlier[set] = ar_count.exists(pa_line) ? ar_count[pa_line] : 0;
      miss[set] = model_load(set, vaddr[31:13]);
      load_queue[pipe].push_back(vaddr);
    end
    wait_quiet();
    wrong = 0;
    for (int set = 0; set < 256; set++) begin
      bit [26:0] pa_line;
      int sent;
      pa_line = translate(line_va(set, line)) >> 5;
      sent = (ar_count.exists(pa_line) ? ar_count[pa_line] : 0) - earlier[set];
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
    foreach (failing_lines[pa_line])
      failed = {pa_line, 5'b0};
    failing_lines.delete();
    earlier_ars = ar_count.exists(failed[31:5]) ? ar_count[failed[31:5]] : 0;
    load_queue[round % 2].push_back({failed[31:12] ^ PAGE_FLIP, failed[11:0]});
    wait_quiet();
    if (ar_count[failed[31:5]] != earlier_ars + 1)
      fail($sformatf("reload of the failed line %h sent %0d ARs, expected 1", failed,
                     ar_count[failed[31:5]] - earlier_ars));
  endtask

  task automatic test_fill_error_reuse();
    int entries[4] = '{2, 0, 1, 2};
    foreach (entries[round])
      error_round(round, entries[round]);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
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
