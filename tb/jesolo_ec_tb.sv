module jesolo_ec_tb;
  import jec_ref_model::*;

  // PORTS OF THE DESIGN
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic lkp_valid;
  logic lkp_ready;
  logic [31:0] lkp_key;
  logic [3:0] lkp_mask;
  logic [7:0] lkp_id;
  logic rsp_valid;
  logic rsp_ready;
  logic [1023:0] rsp_data;
  logic [3:0] rsp_mask;
  logic [7:0] rsp_id;
  logic rsp_err;
  logic frq_valid;
  logic [31:0] frq_key;
  logic [3:0] frq_mask;
  logic [4:0] frq_tag;
  logic frq_credit;
  logic frt_valid;
  logic [4:0] frt_tag;
  logic [3:0] frt_mask;
  logic [1023:0] frt_data;
  logic frt_credit;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  jesolo_ec dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_key(lkp_key),
    .lkp_mask(lkp_mask),
    .lkp_id(lkp_id),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_mask(rsp_mask),
    .rsp_id(rsp_id),
    .rsp_err(rsp_err),
    .frq_valid(frq_valid),
    .frq_key(frq_key),
    .frq_mask(frq_mask),
    .frq_tag(frq_tag),
    .frq_credit(frq_credit),
    .frt_valid(frt_valid),
    .frt_tag(frt_tag),
    .frt_mask(frt_mask),
    .frt_data(frt_data),
    .frt_credit(frt_credit),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH UNITS
  jec_lookup_driver u_driver (
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_key(lkp_key),
    .lkp_mask(lkp_mask),
    .lkp_id(lkp_id)
  );

  jec_response_monitor u_monitor (
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_mask(rsp_mask),
    .rsp_id(rsp_id),
    .rsp_err(rsp_err)
  );

  jec_noc_model u_noc (
    .frq_credit(frq_credit),
    .frq_valid(frq_valid),
    .frq_key(frq_key),
    .frq_mask(frq_mask),
    .frq_tag(frq_tag),
    .frt_valid(frt_valid),
    .frt_tag(frt_tag),
    .frt_mask(frt_mask),
    .frt_data(frt_data),
    .frt_credit(frt_credit)
  );

  jec_axi_master u_axi (
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // CLOCKS
  // aclk rises with every second rising edge of clk.
  real period_ns;
  real half_period_ns;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.714;
    end
    half_period_ns = period_ns / 2.0;
    bench_period_ns = period_ns;
    forever begin
      #(half_period_ns);
      clk = 1'b1;
      aclk = ~aclk;
      #(half_period_ns);
      clk = 1'b0;
    end
  end

  // RESET REQUESTS FROM THE TEST
  bit rst_request = 1'b0;
  bit aresetn_request = 1'b0;
  int core_low_edges = 0;
  int axi_low_edges = 0;
  longint release_edge = 0;
  longint axi_release_edge = 0;
  bit checks_on = 1'b0;
  bit previous_edge_low = 1'b1;
  bit sweep_watch = 1'b0;
  bit sweep_seen_low = 1'b0;
  longint sweep_watch_from = 0;

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    rst_request = 1'b0;
    aresetn_request = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_low_edges = 0;
    axi_low_edges = 0;
    release_edge = 0;
    checks_on = 1'b0;
    init();
  end

  // ONE STEP PER CYCLE
  // Every bench input changes at the falling edge, and every handshake is judged there
  // from the values that the next rising edge samples.
  always @(negedge clk) begin
    bit axi_edge;

    now_edge++;
    axi_edge = !aclk;

    rst_n = rst_request;
    if (axi_edge) begin
      aresetn = aresetn_request;
    end

    if (!rst_n) begin
      if (core_low_edges == 0) begin
        core_reset();
      end
      core_low_edges++;
      if (core_low_edges >= 2) begin
        checks_on = 1'b1;
        x_checks_on = 1'b1;
      end
    end else begin
      if (core_low_edges > 0) begin
        release_edge = now_edge;
      end
      core_low_edges = 0;
    end

    // END OF A REGISTER-STARTED SWEEP
    // Rows are invalid from the point where lkp_ready comes back; by then every lookup
    // and fetch must have drained.
    if (sweep_watch && rst_n && now_edge >= sweep_watch_from) begin
      if (lkp_ready === 1'b0) begin
        sweep_seen_low = 1'b1;
      end else if (sweep_seen_low) begin
        if (outstanding_count != 0) begin
          fail($sformatf("lkp_ready back after a sweep with %0d lookups unanswered", outstanding_count));
          report_outstanding();
        end
        if (!fetches_idle()) begin
          fail("lkp_ready back after a sweep with fetches in flight");
        end
        sweep();
        sweep_watch = 1'b0;
      end
    end

    // A response with no lookup outstanding is one that a reset should have dropped, or none at all.
    if (checks_on && rst_n && rsp_valid === 1'b1 && outstanding_count == 0) begin
      fail($sformatf("rsp_valid high with no lookup outstanding (id %0d)", rsp_id));
    end

    u_noc.step(rst_n);
    u_driver.step(rst_n);
    u_monitor.step(rst_n);
    if (axi_edge) begin
      u_axi.drive(aresetn);
    end

    // QUIET PORTS IN RESET AND SWEEP
    if (checks_on && previous_edge_low) begin
      if (lkp_ready !== 1'b0 || rsp_valid !== 1'b0 || frq_valid !== 1'b0 || frt_credit !== 1'b0) begin
        fail($sformatf("port active after an edge with rst_n low: lkp_ready %b rsp_valid %b frq_valid %b frt_credit %b",
                       lkp_ready, rsp_valid, frq_valid, frt_credit));
      end
    end
    // The slices stay in reset 8 cycles after edge R and then sweep 64 sets.
    if (checks_on && rst_n && now_edge <= release_edge + 72) begin
      if (lkp_ready !== 1'b0 || frt_credit !== 1'b0) begin
        fail($sformatf("lkp_ready %b frt_credit %b only %0d cycles after rst_n rose, within the sweep",
                       lkp_ready, frt_credit, now_edge - release_edge));
      end
    end
    previous_edge_low = !rst_n;
  end

  // AXI HANDSHAKES
  // Judged a quarter cycle after the drive, so that a ready that follows its valid or aresetn
  // combinationally is seen.
  always @(negedge clk) begin
    if (!aclk) begin
      #(half_period_ns / 2.0);
      u_axi.sample(aresetn, axi_low_edges > 0);
      if (!aresetn) begin
        axi_low_edges++;
      end else begin
        if (axi_low_edges > 0) begin
          axi_release_edge = now_edge;
        end
        axi_low_edges = 0;
      end
    end
  end

  // WATCHDOG
  longint watchdog_cycles = 60000;

  always @(posedge clk) begin
    if (now_edge > watchdog_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles in section %s", watchdog_cycles, section_name));
      report_outstanding();
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // HELPERS
  string section_name = "reset";

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void section(input string name);
    section_name = name;
    $display("section %s at edge %0d", name, now_edge);
  endfunction

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    for (int id = 0; id < IDS; id++) begin
      if (busy[id] && shown < 12) begin
        $display("  outstanding id %0d key %h mask %b accepted at edge %0d slice %0d", id, outstanding[id].key,
                 outstanding[id].mask, outstanding[id].accept_edge, slice_of(outstanding[id].key));
        shown++;
      end
    end
    $display("  noc pending %0d, fill credits held %0d, request credits at block %0d", u_noc.pending.size(),
             u_noc.fill_credits, u_noc.block_credits);
  endfunction

  task automatic lookup(input logic [31:0] key, input logic [3:0] mask, input bit uncontended = 1'b0);
    u_driver.push(key, mask, uncontended);
  endtask

  task automatic wait_driver_idle(input string where, input int limit = 3000);
    int waited;
    waited = 0;
    while (!u_driver.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: lookups not accepted within %0d cycles", where, limit));
        report_outstanding();
        u_driver.queue.delete();
        return;
      end
    end
  endtask

  // Offer one lookup once the driver is free, and give back its ID at acceptance.
  task automatic issue(input logic [31:0] key, input logic [3:0] mask, output int id, input int limit = 3000);
    longint target;
    int waited;
    wait_driver_idle("issue");
    target = u_driver.accepted_count + 1;
    lookup(key, mask);
    waited = 0;
    while (u_driver.accepted_count < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_driver.accepted_count < target) begin
      fail($sformatf("lookup of key %h not accepted within %0d cycles", key, limit));
    end
    id = u_driver.last_id;
  endtask

  task automatic release_withheld();
    u_noc.withheld.delete();
  endtask

  // Wait until every lookup is answered and no fetch is in flight.
  task automatic drain(input string where, input int limit = 20000);
    int waited;
    waited = 0;
    while (!(u_driver.idle() && outstanding_count == 0 && u_noc.idle())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d outstanding)", where, limit, outstanding_count));
        report_outstanding();
        return;
      end
    end
    cycles(4);
  endtask

  task automatic wait_core_ready(input string where, input int limit = 4000);
    int waited;
    waited = 0;
    while (lkp_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: lkp_ready not high after %0d cycles", where, limit));
        return;
      end
    end
  endtask

  // Wait for the next fetch of a key.
  task automatic wait_fetch(input logic [31:0] key, input longint after_edge, input int limit = 3000);
    int waited;
    waited = 0;
    while (!(u_noc.fetch_edge.exists(key) && u_noc.fetch_edge[key] > after_edge)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no fetch of key %h after edge %0d", key, after_edge));
        return;
      end
    end
  endtask

  task automatic wait_fill(input logic [31:0] key, input longint after_edge, input int limit = 3000);
    int waited;
    waited = 0;
    while (!(u_noc.fill_edge.exists(key) && u_noc.fill_edge[key] > after_edge)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no fill of key %h after edge %0d", key, after_edge));
        return;
      end
    end
  endtask

  // AXI ACCESSES
  task automatic axi_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic [1:0] response);
    int target;
    target = u_axi.completed + 1;
    u_axi.request(write, address, data, strobe);
    while (u_axi.completed < target) begin
      @(posedge clk);
    end
    read_data = u_axi.read_data;
    response = u_axi.response;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_access(1'b0, address, 32'd0, 4'd0, data, response);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [31:0] unused;
    axi_access(1'b1, address, data, strobe, unused, response);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] resp,
                             input string what, input logic [31:0] care = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== resp) begin
      fail($sformatf("%s: read of %h answered %b, expected %b", what, address, response, resp));
    end else if (((data ^ expected) & care) != 0) begin
      fail($sformatf("%s: read of %h gave %h, expected %h (bits %h)", what, address, data, expected, care));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] resp, input string what);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== resp) begin
      fail($sformatf("%s: write of %h answered %b, expected %b", what, address, response, resp));
    end
  endtask

  task automatic read_counter(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi_read(address, value, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("counter %h read answered %b while the core is ready", address, response));
    end
  endtask

  task automatic write_hot_mask(input int index, input logic [31:0] value);
    expect_write(REG_HOT_MASK0 + 12'(4 * index), value, 4'hF, RESP_OKAY, "hot mask");
    set_hot_register(index, value);
  endtask

  // Counters are cleared at a quiet point, so the bench's own counts line up with them.
  task automatic clear_counters();
    for (logic [11:0] address = REG_CNT_LOOKUPS; address <= REG_CNT_UNCORRECTABLE; address += 4) begin
      expect_write(address, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "counter clear");
    end
    accepted_since_clear = 0;
    fetches_since_clear = 0;
  endtask

  task automatic check_counters(input string where);
    logic [31:0] lookups;
    logic [31:0] hits;
    logic [31:0] partial;
    logic [31:0] misses;
    logic [31:0] fetches;
    read_counter(REG_CNT_LOOKUPS, lookups);
    read_counter(REG_CNT_HITS, hits);
    read_counter(REG_CNT_PARTIAL, partial);
    read_counter(REG_CNT_MISSES, misses);
    read_counter(REG_CNT_FETCHES, fetches);
    if (lookups != 32'(accepted_since_clear)) begin
      fail($sformatf("%s: CNT_LOOKUPS %0d, bench accepted %0d", where, lookups, accepted_since_clear));
    end
    if (fetches != 32'(fetches_since_clear)) begin
      fail($sformatf("%s: CNT_FETCHES %0d, bench saw %0d requests", where, fetches, fetches_since_clear));
    end
    if (hits + partial + misses != lookups) begin
      fail($sformatf("%s: hits %0d + partial %0d + misses %0d differ from lookups %0d", where, hits, partial,
                     misses, lookups));
    end
    $display("%s: lookups %0d hits %0d partial %0d misses %0d fetches %0d", where, lookups, hits, partial,
             misses, fetches);
  endtask

  // ENABLE ACCOUNTING
  // Between two quiet points every answered sector costs two data reads and one check read in
  // its own slice, and every filled sector two data writes and one check write.
  longint base_reads [3][9] = '{default: '{default: 0}};
  longint base_writes [3][9] = '{default: '{default: 0}};
  longint base_answered [SLICES] = '{default: 0};
  longint base_filled [SLICES] = '{default: 0};
  longint base_accepted [SLICES] = '{default: 0};

  function automatic void enable_checkpoint();
    for (int kind = 0; kind < 3; kind++) begin
      for (int slice = 0; slice <= SLICES; slice++) begin
        base_reads[kind][slice] = jec_macro_counts_pkg::slice_reads[kind][slice];
        base_writes[kind][slice] = jec_macro_counts_pkg::slice_writes[kind][slice];
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      base_answered[slice] = answered_sectors[slice];
      base_filled[slice] = filled_sectors[slice];
      base_accepted[slice] = u_driver.accepted_per_slice[slice];
    end
  endfunction

  function automatic longint delta_reads(input int kind, input int slice);
    return jec_macro_counts_pkg::slice_reads[kind][slice] - base_reads[kind][slice];
  endfunction

  function automatic longint delta_writes(input int kind, input int slice);
    return jec_macro_counts_pkg::slice_writes[kind][slice] - base_writes[kind][slice];
  endfunction

  function automatic void check_enables(input string where);
    for (int slice = 0; slice < SLICES; slice++) begin
      longint answered;
      longint filled_count;
      longint accepted;
      answered = answered_sectors[slice] - base_answered[slice];
      filled_count = filled_sectors[slice] - base_filled[slice];
      accepted = u_driver.accepted_per_slice[slice] - base_accepted[slice];
      if (delta_reads(jec_macro_counts_pkg::KIND_DATA, slice) != 2 * answered ||
          delta_reads(jec_macro_counts_pkg::KIND_CHECK, slice) != answered) begin
        fail($sformatf("%s: slice %0d read %0d data and %0d check words for %0d answered sectors", where, slice,
                       delta_reads(jec_macro_counts_pkg::KIND_DATA, slice),
                       delta_reads(jec_macro_counts_pkg::KIND_CHECK, slice), answered));
      end
      if (delta_writes(jec_macro_counts_pkg::KIND_DATA, slice) != 2 * filled_count ||
          delta_writes(jec_macro_counts_pkg::KIND_CHECK, slice) != filled_count) begin
        fail($sformatf("%s: slice %0d wrote %0d data and %0d check words for %0d filled sectors", where, slice,
                       delta_writes(jec_macro_counts_pkg::KIND_DATA, slice),
                       delta_writes(jec_macro_counts_pkg::KIND_CHECK, slice), filled_count));
      end
      if (delta_reads(jec_macro_counts_pkg::KIND_TAG, slice) < 4 * accepted) begin
        fail($sformatf("%s: slice %0d read %0d tag words for %0d lookups", where, slice,
                       delta_reads(jec_macro_counts_pkg::KIND_TAG, slice), accepted));
      end
      if (delta_reads(jec_macro_counts_pkg::KIND_TAG, slice) % 4 != 0) begin
        fail($sformatf("%s: slice %0d read %0d tag words, not four per lookup", where, slice,
                       delta_reads(jec_macro_counts_pkg::KIND_TAG, slice)));
      end
    end
  endfunction

  // KEY SETS
  logic [31:0] working [$];
  int fresh_index = 0;

  function automatic logic [3:0] random_mask();
    return 4'(random_below(16));
  endfunction

  function automatic logic [3:0] effective(input logic [3:0] mask);
    return (mask == 4'b0000) ? 4'b1111 : mask;
  endfunction

  // One row in each of the first sets_per_slice sets of every slice: never evicted.
  task automatic build_working_set(input int sets_per_slice, input int salt, input int first_slice = 0,
                                   input int slice_count = SLICES);
    working.delete();
    for (int set = 0; set < sets_per_slice; set++) begin
      for (int slice = first_slice; slice < first_slice + slice_count; slice++) begin
        working.push_back(make_key(int'(random_below(TABLES)), slice, set, set, salt));
      end
    end
  endtask

  task automatic warm(input logic [3:0] mask, input string where);
    foreach (working[index]) begin
      lookup(working[index], mask);
    end
    drain(where);
  endtask

  // Offer count lookups from the working set, one a cycle while the port takes them.
  task automatic stream(input int count, input bit uncontended, input logic [3:0] mask);
    for (int index = 0; index < count; index++) begin
      while (u_driver.queue.size() >= 2) begin
        @(posedge clk);
      end
      lookup(working[random_below(32'(working.size()))], mask, uncontended);
    end
  endtask

  // START AND END OF A RUN
  task automatic start_run();
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(seed);

    // The design's assertions hold from the first reset on. A run that starts
    // every register at 1 would otherwise fail them at the first edge, before
    // the reset has reached the registers that disable them.
    $assertoff(0, dut);
    rst_request = 1'b0;
    aresetn_request = 1'b0;
    cycles(12);
    $asserton(0, dut);

    // A netlist starts from any state, and its macros may be enabled until the
    // reset reaches their enable registers, so counting starts once it has.
    jec_macro_counts_pkg::clear_counts();
    wait_axi_phase();
    rst_request = 1'b1;
    aresetn_request = 1'b1;
    wait_core_ready("first reset");
    cycles(2);
    check_sweep_writes("first reset");
    quiet_point();
    enable_checkpoint();
  endtask

  // A sweep writes all four tag words of every set of every slice once, and nothing else.
  function automatic void check_sweep_writes(input string where);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (jec_macro_counts_pkg::slice_writes[jec_macro_counts_pkg::KIND_TAG][slice] != 256) begin
        fail($sformatf("%s: slice %0d sweep wrote %0d tag words, expected 256", where, slice,
                       jec_macro_counts_pkg::slice_writes[jec_macro_counts_pkg::KIND_TAG][slice]));
      end
    end
    if (jec_macro_counts_pkg::enables(jec_macro_counts_pkg::KIND_DATA) != 0 ||
        jec_macro_counts_pkg::enables(jec_macro_counts_pkg::KIND_CHECK) != 0) begin
      fail($sformatf("%s: data or check macros enabled by reset and sweep", where));
    end
    if (jec_macro_counts_pkg::slice_reads[jec_macro_counts_pkg::KIND_TAG][SLICES] +
        jec_macro_counts_pkg::slice_writes[jec_macro_counts_pkg::KIND_TAG][SLICES] != 0) begin
      fail("macros found outside the slices");
    end
  endfunction

  task automatic end_run(input string name);
    drain({name, " end"});
    check_enables({name, " end"});
    expect_read(REG_STATUS, 32'h0000_0001, RESP_OKAY, "status at end", 32'h0000_FF09);
    check_counters(name);
    $display("run %s: accepted %0d answered %0d fetches %0d fills %0d edges %0d", name, accepted_total,
             answered_total, fetches_total, fills_total, now_edge);
    $display("FIGURE cycles %0d", now_edge);
    if (outstanding_count != 0) begin
      fail("lookups left unanswered");
    end
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic real percent(input longint part, input longint whole);
    return (whole == 0) ? 0.0 : 100.0 * real'(part) / real'(whole);
  endfunction

  // A latency of 0 would pass any limit, so a run that reports one must have measured a hit.
  function automatic void report_hit_latency(input string where);
    if (uncontended_count == 0) begin
      fail($sformatf("%s: no uncontended hit measured, so no hit latency", where));
    end
    $display("FIGURE hit_latency_cycles %0d", max_uncontended_latency);
    $display("uncontended hits measured: %0d", uncontended_count);
  endfunction

  // RUN: WORKLOAD
  task automatic test_workload();
    logic [31:0] recent [$];
    logic [31:0] lookups;
    logic [31:0] partial;
    logic [31:0] misses;
    longint start_reads [3];
    longint start_writes [3];
    longint start_accepted;
    real start_ns;
    real end_ns;
    int window;

    window = 3000;
    watchdog_cycles = 14000;
    build_working_set(SETS, 0);
    warm(4'b1111, "workload warm-up");
    clear_counters();
    enable_checkpoint();
    u_noc.latency_min = 20;
    u_noc.latency_max = 60;

    for (int kind = 0; kind < 3; kind++) begin
      start_reads[kind] = jec_macro_counts_pkg::reads[kind];
      start_writes[kind] = jec_macro_counts_pkg::writes[kind];
    end
    start_accepted = u_driver.accepted_count;
    start_ns = $realtime;
    u_driver.clear_measurement();
    u_driver.measuring = 1'b1;
    fresh_index = 0;
    for (int cycle = 0; cycle < window; cycle++) begin
      int choice;
      @(posedge clk);
      while (u_driver.queue.size() < 2) begin
        choice = int'(random_below(1000));
        if (choice < 95) begin
          logic [31:0] key;
          key = make_key(int'(random_below(TABLES)), int'(random_below(SLICES)), int'(random_below(SETS)),
                         fresh_index, 1 + fresh_index / 2048);
          fresh_index++;
          recent.push_back(key);
          if (recent.size() > 4) begin
            void'(recent.pop_front());
          end
          lookup(key, 4'b1111);
        end else if (choice < 110 && recent.size() > 0) begin
          lookup(recent[random_below(32'(recent.size()))], 4'b1111);
        end else begin
          lookup(working[random_below(32'(working.size()))], 4'b1111);
        end
      end
    end
    u_driver.measuring = 1'b0;
    end_ns = $realtime;
    u_driver.queue.delete();
    drain("workload");

    read_counter(REG_CNT_LOOKUPS, lookups);
    read_counter(REG_CNT_PARTIAL, partial);
    read_counter(REG_CNT_MISSES, misses);
    $display("FIGURE lookup_rate_pct %0.2f", percent(u_driver.accepted_cycles, u_driver.offered_cycles));
    $display("FIGURE miss_pct %0.2f", percent(longint'(partial) + longint'(misses), longint'(lookups)));
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);
    begin
      longint accepted;
      accepted = u_driver.accepted_count - start_accepted;
      $display("FIGURE tag_enables_per_lookup %0.3f",
               real'(jec_macro_counts_pkg::reads[0] - start_reads[0] + jec_macro_counts_pkg::writes[0] -
                     start_writes[0]) / real'(accepted));
      $display("FIGURE data_enables_per_lookup %0.3f",
               real'(jec_macro_counts_pkg::reads[1] - start_reads[1] + jec_macro_counts_pkg::writes[1] -
                     start_writes[1]) / real'(accepted));
      $display("FIGURE check_enables_per_lookup %0.3f",
               real'(jec_macro_counts_pkg::reads[2] - start_reads[2] + jec_macro_counts_pkg::writes[2] -
                     start_writes[2]) / real'(accepted));
      $display("FIGURE tag_reads_per_lookup %0.3f",
               real'(jec_macro_counts_pkg::reads[0] - start_reads[0]) / real'(accepted));
      $display("FIGURE data_reads_per_lookup %0.3f",
               real'(jec_macro_counts_pkg::reads[1] - start_reads[1]) / real'(accepted));
    end
    if (percent(u_driver.accepted_cycles, u_driver.offered_cycles) < 95.0) begin
      $display("note: lookup rate below the specification's 95 percent");
    end
  endtask

  // RUN: HITS
  task automatic test_hits();
    watchdog_cycles = 16000;
    strict = 1'b1;
    build_working_set(16, 0);
    warm(4'b1111, "hits warm-up");
    enable_checkpoint();

    section("isolated hits to idle slices");
    for (int count = 0; count < 48; count++) begin
      logic [31:0] key;
      logic [3:0] mask;
      int slice;
      longint before_reads [3][9];
      longint before_writes [3][9];
      key = working[random_below(32'(working.size()))];
      mask = random_mask();
      slice = slice_of(key);
      for (int kind = 0; kind < 3; kind++) begin
        for (int index = 0; index <= SLICES; index++) begin
          before_reads[kind][index] = jec_macro_counts_pkg::slice_reads[kind][index];
          before_writes[kind][index] = jec_macro_counts_pkg::slice_writes[kind][index];
        end
      end
      lookup(key, mask, 1'b1);
      drain("isolated hit");
      cycles(int'(random_below(20)));
      for (int kind = 0; kind < 3; kind++) begin
        for (int index = 0; index <= SLICES; index++) begin
          longint expected;
          expected = 0;
          if (index == slice) begin
            expected = (kind == 0) ? 4 : (kind == 1) ? 2 * $countones(effective(mask)) : $countones(effective(mask));
          end
          if (jec_macro_counts_pkg::slice_reads[kind][index] - before_reads[kind][index] != expected ||
              jec_macro_counts_pkg::slice_writes[kind][index] != before_writes[kind][index]) begin
            fail($sformatf("hit of key %h mask %b in slice %0d: macro kind %0d of slice %0d read %0d written %0d, expected %0d reads",
                           key, mask, slice, kind, index,
                           jec_macro_counts_pkg::slice_reads[kind][index] - before_reads[kind][index],
                           jec_macro_counts_pkg::slice_writes[kind][index] - before_writes[kind][index], expected));
          end
        end
      end
    end

    section("hit streams");
    check_full_rate("hit stream", 1200, 0, SLICES);
    check_full_rate("west half stream", 500, 0, SLICES / 2);
    check_full_rate("east half stream", 500, SLICES / 2, SLICES / 2);
    check_full_rate("one slice stream", 300, 5, 1);
    report_hit_latency("hits");

    section("least recently used way and released victims");
    strict = 1'b0;
    for (int round = 0; round < 4; round++) begin
      replacement_round(round, round % 2 == 1);
    end
  endtask

  // Four rows fill one set of every slice and are then hit in a random order. A new row must
  // evict the least recently used of them. When the new row is looked up twice back to back,
  // the second lookup claims the next least recent way, which is given back and written
  // invalid, so its old row misses as well. The other rows keep hitting.
  task automatic replacement_round(input int round, input bit twice);
    logic [31:0] rows [SLICES][4];
    logic [31:0] newcomer [SLICES];
    int order [SLICES][4];
    int kept_from;
    longint mark;

    u_noc.latency_min = 12;
    u_noc.latency_max = 30;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int way = 0; way < 4; way++) begin
        rows[slice][way] = make_key(int'(random_below(TABLES)), slice, 40 + round, 200 + 8 * round + way, 17);
        lookup(rows[slice][way], 4'b0001);
        order[slice][way] = way;
      end
      newcomer[slice] = make_key(int'(random_below(TABLES)), slice, 40 + round, 204 + 8 * round, 17);
      order[slice].shuffle();
    end
    drain("replacement set-up");

    // The ways stay pinned until the tracker has given each row's way up, one row after
    // another, well after the last answer. A pinned way is never a victim.
    cycles(320);

    // Each way in turn is made the least recently used one, and a new row must replace it
    // while the other three keep hitting.
    for (int step = 0; step < 4; step++) begin
      logic [31:0] entering [SLICES];
      for (int slice = 0; slice < SLICES; slice++) begin
        int others [$];
        for (int way = 0; way < 4; way++) begin
          if (way != step) begin
            others.push_back(way);
          end
        end
        others.shuffle();
        lookup(rows[slice][step], 4'b0001);
        foreach (others[index]) begin
          lookup(rows[slice][others[index]], 4'b0001);
        end
      end
      drain("least recently used way");
      mark = now_edge;
      for (int slice = 0; slice < SLICES; slice++) begin
        entering[slice] = make_key(int'(random_below(TABLES)), slice, 40 + round, 8 * round + step, 18);
        lookup(entering[slice], 4'b0001);
      end
      drain("row entering over the least recently used way");
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int way = 0; way < 4; way++) begin
          if (way != step) begin
            lookup(rows[slice][way], 4'b0001);
          end
        end
      end
      drain("rows kept beside the entering row");
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int way = 0; way < 4; way++) begin
          if (way != step && u_noc.fetch_edge.exists(rows[slice][way]) &&
              u_noc.fetch_edge[rows[slice][way]] > mark) begin
            fail($sformatf("slice %0d: way %0d refetched when way %0d was the least recently used", slice, way,
                           step));
          end
        end
        rows[slice][step] = entering[slice];
      end
    end

    // The least recently used way is pinned by a partial hit whose fill is held back, so a new
    // row must take the lowest way that is neither pinned nor claimed.
    begin
      int pinned;
      int victim;
      logic [31:0] entering [SLICES];
      pinned = round % 4;
      victim = (pinned == 0) ? 1 : 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        u_noc.withheld[rows[slice][pinned]] = 1'b1;
        lookup(rows[slice][pinned], 4'b0011);
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int way = 0; way < 4; way++) begin
          if (way != pinned) begin
            lookup(rows[slice][way], 4'b0001);
          end
        end
      end
      wait_outstanding(SLICES, "pinned least recently used way");
      mark = now_edge;
      for (int slice = 0; slice < SLICES; slice++) begin
        entering[slice] = make_key(int'(random_below(TABLES)), slice, 40 + round, 8 * round + 4, 18);
        lookup(entering[slice], 4'b0001);
      end
      wait_outstanding(SLICES, "row entering beside a pinned way");
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int way = 0; way < 4; way++) begin
          if (way != pinned && way != victim) begin
            lookup(rows[slice][way], 4'b0001);
          end
        end
      end
      wait_outstanding(SLICES, "rows kept beside a pinned way");
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int way = 0; way < 4; way++) begin
          if (way != pinned && way != victim && u_noc.fetch_edge.exists(rows[slice][way]) &&
              u_noc.fetch_edge[rows[slice][way]] > mark) begin
            fail($sformatf("slice %0d: way %0d refetched when way %0d was the lowest free way", slice, way,
                           victim));
          end
        end
      end
      release_withheld();
      drain("pinned way released");
      for (int slice = 0; slice < SLICES; slice++) begin
        rows[slice][victim] = entering[slice];
      end
      cycles(120);
    end

    for (int position = 0; position < 4; position++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        lookup(rows[slice][order[slice][position]], 4'b0001);
      end
    end
    drain("replacement order");

    mark = now_edge;
    for (int slice = 0; slice < SLICES; slice++) begin
      lookup(newcomer[slice], 4'b0001);
      if (twice) begin
        lookup(newcomer[slice], 4'b0001);
      end
    end
    drain("replacement newcomer");

    kept_from = twice ? 2 : 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int position = kept_from; position < 4; position++) begin
        lookup(rows[slice][order[slice][position]], 4'b0001);
      end
    end
    drain("replacement kept rows");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int position = kept_from; position < 4; position++) begin
        logic [31:0] key;
        key = rows[slice][order[slice][position]];
        if (u_noc.fetch_edge.exists(key) && u_noc.fetch_edge[key] > mark) begin
          fail($sformatf("slice %0d: row %0d of the use order was refetched after a new row entered its set",
                         slice, position));
        end
      end
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      for (int position = kept_from - 1; position >= 0; position--) begin
        lookup(rows[slice][order[slice][position]], 4'b0001);
      end
    end
    drain("replacement evicted rows");
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int position = 0; position < kept_from; position++) begin
        logic [31:0] key;
        key = rows[slice][order[slice][position]];
        if (!(u_noc.fetch_edge.exists(key) && u_noc.fetch_edge[key] > mark)) begin
          fail($sformatf("slice %0d: %s row still hit after a new row entered its set", slice,
                         (position == 0) ? "least recently used" : "released"));
        end
      end
    end
  endtask

  // A stream of hits with rsp_ready high must be accepted every cycle.
  task automatic check_full_rate(input string where, input int count, input int first_slice, input int slice_count);
    logic [31:0] pool [$];
    foreach (working[index]) begin
      int slice;
      slice = slice_of(working[index]);
      if (slice >= first_slice && slice < first_slice + slice_count) begin
        pool.push_back(working[index]);
      end
    end
    u_driver.clear_measurement();
    u_driver.measuring = 1'b1;
    for (int index = 0; index < count; index++) begin
      lookup(pool[random_below(32'(pool.size()))], (index % 3 == 0) ? 4'b0000 : random_mask(), 1'b1);
    end
    wait_driver_idle(where);
    u_driver.measuring = 1'b0;
    if (u_driver.refused_cycles != 0) begin
      fail($sformatf("%s: %0d of %0d offered cycles refused", where, u_driver.refused_cycles,
                     u_driver.offered_cycles));
    end
    $display("%s: accepted %0d of %0d offered cycles", where, u_driver.accepted_cycles, u_driver.offered_cycles);
    drain(where);
  endtask

  // RUN: SPARSE
  task automatic test_sparse();
    real start_ns;
    real end_ns;
    longint start_enables [3];
    longint start_accepted;
    int misses_offered;

    watchdog_cycles = 9000;
    strict = 1'b1;
    build_working_set(16, 0);
    warm(4'b1111, "sparse warm-up");
    misses_offered = 0;
    for (int kind = 0; kind < 3; kind++) begin
      start_enables[kind] = jec_macro_counts_pkg::enables(kind);
    end
    start_accepted = u_driver.accepted_count;
    start_ns = $realtime;
    for (int count = 0; count < 800; count++) begin
      logic [31:0] key;
      logic [3:0] mask;
      mask = 4'b0001 << random_below(4);
      if (random_percent(5)) begin
        key = make_key(int'(random_below(TABLES)), int'(random_below(SLICES)), 32 + misses_offered % 32,
                       misses_offered, 7);
        misses_offered++;
        lookup(key, mask, 1'b0);
      end else begin
        lookup(working[random_below(32'(working.size()))], mask, 1'b1);
      end
      cycles(4);
    end
    end_ns = $realtime;
    drain("sparse");
    $display("FIGURE sparse_start_ns %0.3f", start_ns);
    $display("FIGURE sparse_end_ns %0.3f", end_ns);
    for (int kind = 0; kind < 3; kind++) begin
      string name;
      name = (kind == 0) ? "tag" : ((kind == 1) ? "data" : "check");
      $display("FIGURE sparse_%s_enables_per_lookup %0.3f", name,
               real'(jec_macro_counts_pkg::enables(kind) - start_enables[kind]) /
               real'(u_driver.accepted_count - start_accepted));
    end

    // A hit near a miss or a fill does not count as uncontended, and the window above holds
    // few others, so isolated hits follow it.
    cycles(16);
    for (int count = 0; count < 8; count++) begin
      lookup(working[random_below(32'(working.size()))], 4'b0001 << random_below(4), 1'b1);
      drain("isolated hits after the sparse window");
    end
    report_hit_latency("sparse");
  endtask

  // RUN: IDLE
  task automatic test_idle();
    real start_ns;
    real end_ns;
    longint start_enables;
    longint start_taken;
    longint start_fetches;

    watchdog_cycles = 16000;
    strict = 1'b1;
    build_working_set(8, 0);
    warm(4'b1111, "idle warm-up");
    stream(200, 1'b1, 4'b1111);
    drain("idle traffic");
    cycles(16);
    start_enables = jec_macro_counts_pkg::enables(0) + jec_macro_counts_pkg::enables(1) +
                    jec_macro_counts_pkg::enables(2);
    start_taken = u_monitor.taken;
    start_fetches = fetches_total;
    start_ns = $realtime;
    for (int cycle = 0; cycle < 1500; cycle++) begin
      @(posedge clk);
      if (lkp_ready !== 1'b1) begin
        fail("lkp_ready low while idle");
      end
    end
    end_ns = $realtime;
    if (jec_macro_counts_pkg::enables(0) + jec_macro_counts_pkg::enables(1) + jec_macro_counts_pkg::enables(2) !=
        start_enables) begin
      fail("macros enabled while idle");
    end
    if (u_monitor.taken != start_taken || fetches_total != start_fetches) begin
      fail("responses or fetches while idle");
    end
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", end_ns);
    stream(100, 1'b1, 4'b0011);
    drain("after idle");
    report_hit_latency("idle");

    // Two rows of every set of every slice miss four lookups apart, well inside the fill
    // latency, so the second reads the first one's pin and claim from the set's flops rather
    // than through the bypass. Both must stay valid in their own ways.
    section("two misses to every set");
    u_noc.in_order = 1'b1;
    u_noc.latency_min = 40;
    u_noc.latency_max = 40;
    for (int first = 0; first < SETS * SLICES; first += 4) begin
      while (outstanding_count > 12) begin
        @(posedge clk);
      end
      for (int row = 0; row < 2; row++) begin
        for (int pair = first; pair < first + 4; pair++) begin
          while (u_driver.queue.size() >= 2) begin
            @(posedge clk);
          end
          lookup(make_key(pair % TABLES, pair % SLICES, pair / SLICES, 2 * pair + row, 14), 4'b0001);
        end
      end
    end
    drain("two misses to every set");
    u_noc.in_order = 1'b0;
    u_noc.latency_min = 12;
    u_noc.latency_max = 40;

    // Fills return in request order, so a second row written over the first one's way would
    // leave the first row missing.
    for (int pair = 0; pair < SETS * SLICES; pair++) begin
      while (u_driver.queue.size() >= 2) begin
        @(posedge clk);
      end
      lookup(make_key(pair % TABLES, pair % SLICES, pair / SLICES, 2 * pair, 14), 4'b0001);
    end
    drain("first rows of every set hit");
  endtask

  // RUN: PARTIAL
  // Strict rows first: exact fetch masks with hot masks, partial hits, overlapping misses.
  task automatic expect_fetch_mask(input logic [31:0] key, input logic [3:0] mask, input logic [3:0] expected,
                                   input string where);
    longint mark;
    mark = now_edge;
    lookup(key, mask);
    if (expected != 0) begin
      wait_fetch(key, mark);
      if (u_noc.fetch_edge.exists(key) && u_noc.fetch_log[u_noc.fetch_log.size() - 1] == key &&
          fetch_mask_of_last() != expected) begin
        fail($sformatf("%s: key %h mask %b fetched %b, expected %b", where, key, mask, fetch_mask_of_last(),
                       expected));
      end
    end
    drain(where);
    if (expected == 0 && u_noc.fetch_edge.exists(key) && u_noc.fetch_edge[key] > mark) begin
      fail($sformatf("%s: key %h mask %b fetched, expected a full hit", where, key, mask));
    end
  endtask

  logic [3:0] last_fetch_mask = '0;
  always @(negedge clk) begin
    if (rst_n && frq_valid === 1'b1) begin
      last_fetch_mask = frq_mask;
    end
  end

  function automatic logic [3:0] fetch_mask_of_last();
    return last_fetch_mask;
  endfunction

  task automatic test_partial();
    logic [31:0] key;
    logic [31:0] rows [$];
    longint mark;
    watchdog_cycles = 40000;
    strict = 1'b1;

    section("hot masks and partial hits");
    write_hot_mask(0, 32'h0000_0080);
    write_hot_mask(1, 32'h0000_0006);
    quiet_point();
    key = make_key(1, 3, 5, 1, 0);
    expect_fetch_mask(key, 4'b0001, 4'b1001, "hot miss");
    expect_fetch_mask(key, 4'b1000, 4'b0000, "hot sector hit");
    expect_fetch_mask(key, 4'b0011, 4'b0010, "partial hit");
    expect_fetch_mask(key, 4'b1111, 4'b0100, "partial hit rest");
    expect_fetch_mask(key, 4'b0000, 4'b0000, "full hit");
    key = make_key(8, 6, 9, 2, 0);
    expect_fetch_mask(key, 4'b0100, 4'b0110, "hot miss table 8");
    expect_fetch_mask(key, 4'b0001, 4'b0001, "partial with hot sectors valid");
    key = make_key(2, 0, 1, 3, 0);
    expect_fetch_mask(key, 4'b0000, 4'b1111, "mask zero miss");

    // Lookups to one row back to back: one fetch per sector, the rest share it.
    section("overlapping misses, same row");
    for (int row = 0; row < 24; row++) begin
      key = make_key(int'(random_below(TABLES)), row % SLICES, 10 + row, 100 + row, 0);
      u_noc.latency_min = 30;
      u_noc.latency_max = 30;
      lookup(key, 4'b0001);
      lookup(key, 4'b0001);
      lookup(key, 4'b0011);
      lookup(key, 4'b0110);
      lookup(key, 4'b1000);
      lookup(key, 4'b0001);
    end
    drain("overlapping misses");
    clear_hot_masks();
    for (int index = 0; index < 8; index++) begin
      write_hot_mask(index, 32'd0);
    end
    quiet_point();

    section("random overlap on a small row set");
    rows.delete();
    for (int row = 0; row < 64; row++) begin
      rows.push_back(make_key(int'(random_below(TABLES)), row % SLICES, 40 + (row / SLICES) % 4, 200 + row, 0));
    end
    u_noc.latency_min = 8;
    u_noc.latency_max = 90;
    for (int count = 0; count < 700; count++) begin
      if (random_percent(60)) begin
        lookup(rows[random_below(32'(rows.size()))], random_mask());
      end
      @(posedge clk);
    end
    drain("random overlap");

    // A new lookup to a row whose waiters are just being answered, at every offset.
    section("unpin race");
    u_noc.latency_min = 20;
    u_noc.latency_max = 20;
    for (int offset = 0; offset < 12; offset++) begin
      longint mark;
      key = make_key(int'(random_below(TABLES)), offset % SLICES, 50 + offset / SLICES, 300 + offset, 0);
      mark = now_edge;
      lookup(key, 4'b0001);
      lookup(key, 4'b0001);
      lookup(key, 4'b0001);
      wait_fill(key, mark);
      cycles(offset);
      lookup(key, 4'b0011);
      lookup(key, 4'b0001);
      drain("unpin race");
    end

    section("d2: lookups around their row's fill");
    for (int offset = 0; offset < 8; offset++) begin
      longint mark;
      key = make_key(int'(random_below(TABLES)), (offset + 3) % SLICES, 60 + offset / SLICES, 400 + offset, 0);
      mark = now_edge;
      u_noc.hold_returns = 1'b1;
      lookup(key, 4'b0001);
      wait_fetch(key, mark);
      cycles(25);
      for (int count = 0; count < 24; count++) begin
        lookup(key, (count % 4 == 3) ? 4'b0011 : 4'b0001);
      end
      cycles(offset);
      u_noc.hold_returns = 1'b0;
      drain("lookup ahead of its fill");
    end

    // Four rows hold sector 0 of one set; a fifth row claims a victim; the four are then asked
    // for sectors 0 and 1 while the fifth is in flight.
    section("d1: partial hit on the old row of a claimed way");
    strict = 1'b0;
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] old_rows [4];
      logic [31:0] newcomer;
      int slice;
      int set;
      slice = trial;
      set = 20 + trial;
      for (int way = 0; way < 4; way++) begin
        old_rows[way] = make_key(int'(random_below(TABLES)), slice, set, 500 + 8 * trial + way, 0);
        lookup(old_rows[way], 4'b0001);
        drain("claimed way set-up");
      end
      newcomer = make_key(int'(random_below(TABLES)), slice, set, 600 + trial, 0);
      u_noc.latency_min = 70;
      u_noc.latency_max = 70;
      lookup(newcomer, 4'b0001);
      cycles(trial % 4);
      for (int way = 0; way < 4; way++) begin
        lookup(old_rows[way], 4'b0011);
      end
      u_noc.latency_min = 20;
      u_noc.latency_max = 90;
      drain("claimed way");
      u_noc.latency_min = 12;
      u_noc.latency_max = 40;
      lookup(newcomer, 4'b0011);
      for (int way = 0; way < 4; way++) begin
        lookup(old_rows[way], 4'b0011);
      end
      drain("claimed way check");
    end

    // Three rows hold three ways of a set with their fills withheld; X misses into the fourth.
    section("ce-1: partial hit behind its row's fill");
    for (int offset = 0; offset <= 12; offset++) begin
      logic [31:0] pins [3];
      logic [31:0] row_x;
      logic [31:0] row_y;
      int slice;
      int set;
      slice = offset % SLICES;
      set = (offset < 6) ? 34 + offset : ((offset < 12) ? 38 + offset : 53);
      u_noc.latency_min = 25;
      u_noc.latency_max = 25;
      for (int way = 0; way < 3; way++) begin
        pins[way] = make_key(int'(random_below(TABLES)), slice, set, 1000 + 8 * offset + way, 11);
        u_noc.withheld[pins[way]] = 1'b1;
        lookup(pins[way], 4'b0001);
      end
      row_x = make_key(int'(random_below(TABLES)), slice, set, 1004 + 8 * offset, 11);
      row_y = make_key(int'(random_below(TABLES)), slice, set, 1005 + 8 * offset, 11);
      mark = now_edge;
      lookup(row_x, 4'b0010);
      wait_fetch(row_x, mark);
      cycles(19 + offset);
      lookup(row_x, 4'b0011);
      lookup(row_y, 4'b0010);
      cycles(30);
      release_withheld();
      drain("ce-1");
    end

    section("ce-2: report merged while its row gives up its way");
    for (int offset = 0; offset <= 12; offset++) begin
      logic [31:0] pins [3];
      logic [31:0] row_x;
      logic [31:0] row_y;
      int slice;
      int set;
      int first_id;
      slice = offset % SLICES;
      set = (offset < 6) ? 54 + offset : ((offset < 8) ? 56 + offset : offset - 8);
      u_noc.latency_min = 25;
      u_noc.latency_max = 25;
      for (int way = 0; way < 3; way++) begin
        pins[way] = make_key(int'(random_below(TABLES)), slice, set, 1200 + 8 * offset + way, 11);
        u_noc.withheld[pins[way]] = 1'b1;
        lookup(pins[way], 4'b0001);
      end
      row_x = make_key(int'(random_below(TABLES)), slice, set, 1204 + 8 * offset, 11);
      row_y = make_key(int'(random_below(TABLES)), slice, set, 1205 + 8 * offset, 11);
      issue(row_x, 4'b0010, first_id);
      lookup(row_x, 4'b0010);
      while (busy[first_id]) begin
        @(posedge clk);
      end
      cycles(offset);
      lookup(row_y, 4'b0010);
      cycles(30);
      release_withheld();
      drain("ce-2");
    end
    u_noc.latency_min = 12;
    u_noc.latency_max = 40;
  endtask

  // RUN: BACKPRESSURE
  task automatic test_backpressure();
    logic [31:0] rows [$];
    logic [31:0] starved;
    longint mark;
    int starved_id;
    bit stream_done;
    int peak;
    watchdog_cycles = 30000;

    section("random stalls with fills contending");
    for (int row = 0; row < 400; row++) begin
      rows.push_back(make_key(int'(random_below(TABLES)), int'(random_below(SLICES)), int'(random_below(SETS)),
                              row, 2));
    end
    u_noc.latency_min = 10;
    u_noc.latency_max = 100;
    u_noc.return_percent = 70;
    u_monitor.ready_percent = 60;
    for (int count = 0; count < 3500; count++) begin
      if (u_driver.queue.size() < 2) begin
        lookup(rows[random_below(32'(rows.size()))], random_mask());
      end
      if (count % 1000 == 500) begin
        u_monitor.stall_until = now_edge + 150 + random_below(100);
      end
      @(posedge clk);
    end
    u_monitor.ready_percent = 100;
    u_noc.return_percent = 100;
    drain("backpressure");

    // A stream of hits into one slice while that slice's fill waits: the miss must still be answered.
    section("starvation guard");
    build_working_set(24, 3, 6, 1);
    warm(4'b1111, "starvation warm-up");
    starved = make_key(9, 6, 40, 900, 3);
    u_noc.latency_min = 30;
    u_noc.latency_max = 30;
    mark = now_edge;
    lookup(starved, 4'b1111);
    cycles(2);
    starved_id = u_driver.last_id;
    stream_done = 1'b0;
    fork
      begin
        stream(700, 1'b0, 4'b1111);
        stream_done = 1'b1;
      end
    join_none
    wait_fill(starved, mark);
    mark = now_edge;
    while (busy[starved_id] && now_edge < mark + 300) begin
      @(posedge clk);
    end
    if (busy[starved_id]) begin
      fail($sformatf("miss of key %h still unanswered %0d cycles after its fill under a hit stream", starved,
                     now_edge - mark));
    end else begin
      $display("starved miss answered %0d cycles after its fill", now_edge - mark);
    end
    while (!stream_done) begin
      @(posedge clk);
    end
    drain("starvation");

    section("ce-7: west bank filled back to back");
    // With rsp_ready held low, hits into the west half must fill the bank's nine entries and
    // stop there.
    build_working_set(8, 12, 0, SLICES / 2);
    warm(4'b1111, "west warm-up");
    u_monitor.stall_until = now_edge + 100000;
    for (int count = 0; count < 16; count++) begin
      lookup(working[random_below(32'(working.size()))], random_mask());
    end
    peak = 0;
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(posedge clk);
      if (outstanding_count > peak) begin
        peak = outstanding_count;
      end
      if (outstanding_count > 9) begin
        fail($sformatf("%0d west hits taken with no response taken, more than the bank's 9 entries",
                       outstanding_count));
      end
    end
    if (peak < 9) begin
      fail($sformatf("west hits stopped at %0d with no response taken, short of the bank's 9 entries", peak));
    end
    u_monitor.stall_until = now_edge;
    drain("west bank back to back");

    section("ce-6: replay and new lookup race for the last bank entry");
    for (int offset = 0; offset <= 12; offset++) begin
      logic [31:0] missing;
      missing = make_key(int'(random_below(TABLES)), offset % 4, 20 + offset, 1100 + offset, 12);
      u_noc.latency_min = 10;
      u_noc.latency_max = 10;
      u_noc.withheld[missing] = 1'b1;
      mark = now_edge;
      lookup(missing, 4'b0001);
      wait_fetch(missing, mark);
      cycles(12);
      u_monitor.stall_until = now_edge + 100000;
      for (int count = 0; count < 12; count++) begin
        lookup(working[random_below(32'(working.size()))], 4'b1111);
      end
      cycles(offset);
      release_withheld();
      for (int cycle = 0; cycle < 40; cycle++) begin
        @(posedge clk);
        if (outstanding_count > 10) begin
          fail($sformatf("%0d west lookups outstanding with no response taken, more than 9 hits and one miss",
                         outstanding_count));
        end
      end
      u_monitor.stall_until = now_edge;
      drain("replay race for the last bank entry");
    end

    section("two outstanding lookups under one id");
    // The requester's rule broken: both must still be answered with that ID.
    allow_duplicates = 1'b1;
    u_noc.latency_min = 30;
    u_noc.latency_max = 60;
    for (int count = 0; count < 12; count++) begin
      int id;
      logic [31:0] first_key;
      logic [31:0] second_key;
      first_key = working[random_below(32'(working.size()))];
      second_key = make_key(int'(random_below(TABLES)), int'(random_below(SLICES)), 50 + count, 950 + count, 3);
      if (count % 2 == 0) begin
        issue(second_key, 4'b0011, id);
        u_driver.push_with_id(first_key, 4'b1100, id);
      end else begin
        issue(first_key, 4'b1111, id);
        u_driver.push_with_id(second_key, 4'b0001, id);
      end
      drain("duplicate id");
    end
    allow_duplicates = 1'b0;

    // One miss in each half waits on a held fill. With rsp_ready low, hits alternate between the
    // halves until one bank holds nine; the two fills then land, and the other half's replay
    // takes that bank's ninth entry. Responses may leave in any order, so only each answer and
    // the count are judged.
    section("both banks filled with rsp_ready low");
    build_working_set(2, 23);
    warm(4'b1111, "both banks warm-up");
    u_noc.latency_min = 10;
    u_noc.latency_max = 10;
    for (int trial = 0; trial < 2; trial++) begin
      logic [31:0] halves [2][$];
      int missing_id [2];
      int hits_in [2];
      longint accepted_before;
      longint taken_before;
      longint per_slice_before [SLICES];
      longint released;

      foreach (working[index]) begin
        halves[half_of(working[index])].push_back(working[index]);
      end
      accepted_before = u_driver.accepted_count;
      taken_before = u_monitor.taken;
      for (int half = 0; half < 2; half++) begin
        logic [31:0] missing;
        missing = make_key(int'(random_below(TABLES)), half * SLICES / 2 + 1 + trial, 30 + trial,
                           1300 + 2 * trial + half, 23);
        u_noc.withheld[missing] = 1'b1;
        mark = now_edge;
        issue(missing, random_mask(), missing_id[half]);
        wait_fetch(missing, mark);
      end
      wait_outstanding(2, "one miss in each half");

      per_slice_before = u_driver.accepted_per_slice;
      u_monitor.stall_until = now_edge + 100000;
      for (int count = 0; count < 12; count++) begin
        lookup(halves[trial][random_below(32'(halves[trial].size()))], random_mask());
        lookup(halves[1 - trial][random_below(32'(halves[1 - trial].size()))], random_mask());
      end
      cycles(40);
      for (int half = 0; half < 2; half++) begin
        hits_in[half] = 0;
        for (int slice = half * SLICES / 2; slice < (half + 1) * SLICES / 2; slice++) begin
          hits_in[half] += int'(u_driver.accepted_per_slice[slice] - per_slice_before[slice]);
        end
      end
      if (hits_in[trial] != 9 || hits_in[1 - trial] != 8) begin
        fail($sformatf("both banks, %s first: %0d west and %0d east hits taken with rsp_ready low, expected 9 and 8",
                       (trial == 0) ? "west" : "east", hits_in[0], hits_in[1]));
      end

      release_withheld();
      cycles(40);
      if (outstanding_count != 19 || u_monitor.taken != taken_before) begin
        fail($sformatf("both banks: %0d lookups outstanding and %0d answered with rsp_ready low, expected 19 and 0",
                       outstanding_count, u_monitor.taken - taken_before));
      end
      released = now_edge;
      u_monitor.stall_until = now_edge;
      drain("both banks released");
      if (u_monitor.taken - taken_before != u_driver.accepted_count - accepted_before) begin
        fail($sformatf("both banks: %0d responses for %0d lookups", u_monitor.taken - taken_before,
                       u_driver.accepted_count - accepted_before));
      end
      $display("both banks, %s first: misses answered %0d (west) and %0d (east) cycles after rsp_ready rose",
               (trial == 0) ? "west" : "east", answer_edge[missing_id[0]] - released,
               answer_edge[missing_id[1]] - released);
    end

    // Misses of five rows in one set keep replays waiting while hits of the same slice take
    // every free cycle. Each waiting lookup must still be answered within the bound.
    section("replay waits under a one-slice stream");
    watchdog_cycles = now_edge + replay_stream_cycles + 10000;
    replay_stream(replay_stream_cycles, 2000);
  endtask

  // REPLAY WAITS
  int replay_stream_cycles = 3000;
  bit watched [IDS];
  longint watched_accept [IDS];
  bit over_bound [IDS];
  int worst_wait;

  // Judge the wait of every outstanding lookup, and the whole wait of every lookup answered
  // since the last call.
  function automatic void judge_waits(input int bound);
    for (int id = 0; id < IDS; id++) begin
      if (watched[id] && !(busy[id] && outstanding[id].accept_edge == watched_accept[id])) begin
        int wait_cycles;
        wait_cycles = int'(answer_edge[id] - watched_accept[id]);
        if (wait_cycles > worst_wait) begin
          worst_wait = wait_cycles;
        end
        if (over_bound[id]) begin
          $display("  id %0d accepted at edge %0d answered after %0d cycles", id, watched_accept[id], wait_cycles);
        end
        watched[id] = 1'b0;
        over_bound[id] = 1'b0;
      end
      if (busy[id]) begin
        if (!watched[id]) begin
          watched[id] = 1'b1;
          watched_accept[id] = outstanding[id].accept_edge;
        end
        if (!over_bound[id] && now_edge - watched_accept[id] > bound) begin
          fail($sformatf("lookup of key %h id %0d accepted at edge %0d unanswered after %0d cycles, over the %0d-cycle bound",
                         outstanding[id].key, id, watched_accept[id], now_edge - watched_accept[id], bound));
          over_bound[id] = 1'b1;
        end
        if (int'(now_edge - watched_accept[id]) > worst_wait) begin
          worst_wait = int'(now_edge - watched_accept[id]);
        end
      end
    end
  endfunction

  // Twenty-five rows of one slice, five of them in one set, looked up with mask 4'hF in a random
  // order, a new lookup offered every cycle.
  task automatic replay_stream(input int length, input int bound);
    logic [31:0] rows [$];
    int slice;
    int crowded;
    longint ended;

    slice = int'(random_below(SLICES));
    crowded = int'(random_below(SETS));
    for (int row = 0; row < 25; row++) begin
      int set;
      set = (row < 5) ? crowded : (crowded + row - 4) % SETS;
      rows.push_back(make_key(int'(random_below(TABLES)), slice, set, 1600 + row, 31));
      if (slice_of(rows[row]) != slice || set_of(rows[row]) != set) begin
        fail($sformatf("replay stream: key %h lands in slice %0d set %0d, not %0d and %0d", rows[row],
                       slice_of(rows[row]), set_of(rows[row]), slice, set));
      end
    end
    $display("replay stream: slice %0d, five rows in set %0d, %0d cycles", slice, crowded, length);

    // NoC port with a fixed latency
    drain("before the replay stream");
    u_noc.latency_min = 15;
    u_noc.latency_max = 15;
    u_noc.in_order = 1'b1;
    u_noc.add_request_credits(32 - u_noc.request_credits);
    for (int id = 0; id < IDS; id++) begin
      watched[id] = 1'b0;
      over_bound[id] = 1'b0;
    end
    worst_wait = 0;

    // Stream
    u_driver.clear_measurement();
    u_driver.measuring = 1'b1;
    for (int cycle = 0; cycle < length; cycle++) begin
      while (u_driver.queue.size() < 2) begin
        lookup(rows[random_below(32'(rows.size()))], 4'b1111);
      end
      @(posedge clk);
      judge_waits(bound);
    end
    u_driver.measuring = 1'b0;
    u_driver.queue.delete();

    // Drain, still judged
    ended = now_edge;
    while (!(u_driver.idle() && outstanding_count == 0) && now_edge < ended + 2 * bound) begin
      @(posedge clk);
      judge_waits(bound);
    end
    if (outstanding_count != 0) begin
      fail($sformatf("replay stream: %0d lookups unanswered %0d cycles after the stream ended", outstanding_count,
                     now_edge - ended));
      report_outstanding();
    end
    judge_waits(bound);
    drain("replay stream");

    $display("FIGURE replay_wait_max_cycles %0d", worst_wait);
    $display("replay stream: accepted %0d of %0d offered cycles (%0.2f%%), longest refusal %0d cycles",
             u_driver.accepted_cycles, u_driver.offered_cycles,
             percent(u_driver.accepted_cycles, u_driver.offered_cycles), u_driver.longest_refusal);
    u_noc.in_order = 1'b0;
  endtask

  // RUN: TABLES
  task automatic wait_outstanding(input int count, input string where, input int limit = 3000);
    int waited;
    waited = 0;
    while (!(u_driver.idle() && outstanding_count == count)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d lookups outstanding after %0d cycles, expected %0d", where, outstanding_count,
                       limit, count));
        report_outstanding();
        return;
      end
    end
  endtask

  // With every fill held back, misses to distinct rows are admitted until all 32 row entries
  // are in use; an entry that is never freed shows as one miss fewer.
  task automatic admission_check(input string where, input int salt);
    longint mark;
    u_noc.latency_min = 20;
    u_noc.latency_max = 20;
    u_noc.hold_returns = 1'b1;
    mark = u_driver.accepted_count;
    for (int row = 0; row < 33; row++) begin
      lookup(make_key(row % TABLES, 1, row, row, salt), 4'b0001);
    end
    cycles(300);
    $display("%s: %0d of 33 misses admitted", where, u_driver.accepted_count - mark);
    if (u_driver.accepted_count - mark != 32) begin
      fail($sformatf("%s: %0d misses admitted with every fill held back, expected one per row entry (32)",
                     where, u_driver.accepted_count - mark));
    end
    u_noc.hold_returns = 1'b0;
    drain(where, 4000);
  endtask

  task automatic test_tables();
    logic [31:0] crowd [8];
    longint mark;
    int order [$];
    watchdog_cycles = 40000;

    section("ce-3: more misses than fetch entries");
    // 33 four-sector misses to 33 rows of slice 0 with every fill held back.
    u_noc.latency_min = 20;
    u_noc.latency_max = 20;
    u_noc.hold_returns = 1'b1;
    mark = u_driver.accepted_count;
    u_driver.clear_measurement();
    u_driver.measuring = 1'b1;
    for (int row = 0; row < 33; row++) begin
      lookup(make_key(int'(random_below(TABLES)), 0, row, row, 4), 4'b1111);
    end
    cycles(300);
    u_driver.measuring = 1'b0;
    $display("ce-3: %0d of 33 misses admitted", u_driver.accepted_count - mark);
    if (u_driver.accepted_count - mark > 32) begin
      fail($sformatf("%0d misses admitted with every fill held back, more than 32 fetch entries",
                     u_driver.accepted_count - mark));
    end
    if (u_driver.refused_cycles == 0) begin
      fail("33 misses with no fill back: lkp_ready never dropped");
    end
    u_noc.in_order = 1'b1;
    u_noc.fill_gap = 3;
    u_noc.hold_returns = 1'b0;
    drain("fetch entries", 4000);

    // 16 misses, then 17 lookups that merge into those pending rows and give their reservation back.
    u_noc.hold_returns = 1'b1;
    for (int row = 0; row < 16; row++) begin
      lookup(make_key(row, 0, 40 + row, 40 + row, 4), 4'b0001);
    end
    cycles(60);
    u_driver.clear_measurement();
    u_driver.measuring = 1'b1;
    for (int count = 0; count < 17; count++) begin
      lookup(make_key(count % 16, 0, 40 + count % 16, 40 + count % 16, 4), 4'b0011);
    end
    wait_driver_idle("merging lookups");
    u_driver.measuring = 1'b0;
    // Single cycles of the starvation guard are allowed; a longer refusal means a reservation leak.
    if (u_driver.longest_refusal > 1) begin
      fail($sformatf("lookups merging into 16 pending rows refused for %0d cycles in a row",
                     u_driver.longest_refusal));
    end
    u_noc.hold_returns = 1'b0;
    drain("merging lookups", 4000);
    u_noc.in_order = 1'b0;
    u_noc.fill_gap = 0;

    // Eighty lookups on eight pending rows, more than the 64 waiting slots.
    section("waiting slots");
    u_driver.clear_measurement();
    u_driver.measuring = 1'b1;
    for (int row = 0; row < 8; row++) begin
      crowd[row] = make_key(int'(random_below(TABLES)), row, 3, 700 + row, 4);
    end
    for (int count = 0; count < 80; count++) begin
      lookup(crowd[count % 8], random_mask());
    end
    wait_driver_idle("waiting slots");
    u_driver.measuring = 1'b0;
    if (u_driver.refused_cycles == 0) begin
      fail("80 waiting lookups with no fill back: lkp_ready never dropped");
    end
    drain("waiting slots", 4000);

    // Eight rows of one set: four claim the ways, the rest wait and take freed ways oldest first.
    section("fully pinned set");
    u_noc.latency_min = 150;
    u_noc.latency_max = 150;
    mark = u_noc.fetch_log.size();
    for (int row = 0; row < 8; row++) begin
      lookup(make_key(int'(random_below(TABLES)), 2, 7, 800 + row, 4), 4'b0001);
      cycles(3);
    end
    lookup(make_key(0, 2, 7, 800, 4), 4'b0010);
    u_noc.latency_min = 20;
    u_noc.latency_max = 60;
    drain("pinned set", 4000);
    for (int index = int'(mark); index < u_noc.fetch_log.size(); index++) begin
      order.push_back(int'(u_noc.fetch_log[index][18:8]));
    end
    for (int index = 1; index < order.size(); index++) begin
      if (order[index] < order[index - 1] && order[index] >= 804) begin
        fail($sformatf("fully pinned set: row %0d fetched before older waiter row %0d", order[index - 1],
                       order[index]));
      end
    end

    section("ce-4: the oldest waiter of a pinned set takes the freed way");
    u_noc.in_order = 1'b1;
    u_noc.latency_min = 30;
    u_noc.latency_max = 30;
    for (int trial = 0; trial < 10; trial++) begin
      logic [31:0] pins [4];
      logic [31:0] row_z;
      logic [31:0] row_u;
      int slice;
      int set;
      int offset;
      int waiter_id;
      int young_id;
      slice = 4 + trial % 4;
      set = 56 + trial / 4;
      offset = (trial == 9) ? -20 : trial - 4;
      for (int way = 0; way < 4; way++) begin
        pins[way] = make_key(int'(random_below(TABLES)), slice, set, 1400 + 8 * trial + way, 4);
        u_noc.withheld[pins[way]] = 1'b1;
        lookup(pins[way], 4'b0001);
      end
      row_z = make_key(int'(random_below(TABLES)), slice, set, 1404 + 8 * trial, 4);
      row_u = make_key(int'(random_below(TABLES)), slice, set, 1405 + 8 * trial, 4);
      cycles(40);
      issue(row_z, 4'b0001, waiter_id);
      cycles(10);
      if (offset < 0) begin
        issue(row_u, 4'b0001, young_id);
        cycles(-offset);
        u_noc.withheld.delete(pins[0]);
      end else begin
        u_noc.withheld.delete(pins[0]);
        cycles(offset);
        issue(row_u, 4'b0001, young_id);
      end
      cycles(80);
      release_withheld();
      drain("ce-4");
      if (!(u_noc.fetch_edge.exists(row_z) && u_noc.fetch_edge.exists(row_u) &&
            u_noc.fetch_edge[row_z] < u_noc.fetch_edge[row_u])) begin
        fail($sformatf("pinned set, offset %0d: younger row %h fetched before the waiting row %h", offset, row_u,
                       row_z));
      end
      if (answer_edge[waiter_id] > answer_edge[young_id]) begin
        fail($sformatf("pinned set, offset %0d: younger lookup answered before the waiting one", offset));
      end
    end

    section("ce-5: two ways freed while two rows wait");
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] pins [4];
      int slice;
      int set;
      slice = trial % 4;
      set = 56 + trial / 4;
      for (int way = 0; way < 4; way++) begin
        pins[way] = make_key(int'(random_below(TABLES)), slice, set, 1600 + 8 * trial + way, 4);
        u_noc.withheld[pins[way]] = 1'b1;
        lookup(pins[way], 4'b0001);
      end
      cycles(40);
      lookup(make_key(int'(random_below(TABLES)), slice, set, 1604 + 8 * trial, 4), 4'b0001);
      lookup(make_key(int'(random_below(TABLES)), slice, set, 1605 + 8 * trial, 4), 4'b0011);
      cycles(10);
      u_noc.withheld.delete(pins[0]);
      cycles(1);
      u_noc.withheld.delete(pins[1]);
      cycles(trial);
      lookup(make_key(int'(random_below(TABLES)), slice, set, 1606 + 8 * trial, 4), 4'b0101);
      cycles(80);
      release_withheld();
      drain("ce-5");
    end
    u_noc.in_order = 1'b0;

    // Ten rows wait in one fully pinned set. Before each of them arrives, the pending row with
    // the highest fetch tag is let go, so the waiters do not take row entries in their arrival
    // order. Each freed way must then go to the oldest waiter, one at a time.
    section("waiters in an order apart from their entries");
    begin
      logic [31:0] pins [4];
      logic [31:0] fillers [$];
      logic [31:0] waiters [10];
      int filler_ids [logic [31:0]];
      int id;

      u_noc.latency_min = 20;
      u_noc.latency_max = 20;
      for (int way = 0; way < 4; way++) begin
        pins[way] = make_key(way, 3, 45, 1800 + way, 15);
        u_noc.withheld[pins[way]] = 1'b1;
        mark = now_edge;
        issue(pins[way], 4'b0001, id);
        wait_fetch(pins[way], mark);
      end
      for (int index = 0; index < 12; index++) begin
        logic [31:0] key;
        key = make_key(index, (index % 7 < 3) ? index % 7 : index % 7 + 1, 30 + index, 1810 + index, 15);
        u_noc.withheld[key] = 1'b1;
        mark = now_edge;
        issue(key, 4'b0001, id);
        filler_ids[key] = id;
        wait_fetch(key, mark);
        fillers.push_back(key);
      end
      fillers.sort() with (u_noc.fetch_tag[item]);
      for (int index = 0; index < 10; index++) begin
        logic [31:0] released;
        waiters[index] = make_key(index, 3, 45, 1830 + index, 15);
        u_noc.withheld[waiters[index]] = 1'b1;
        issue(waiters[index], 4'b0001, id);
        cycles(12);
        released = fillers.pop_back();
        u_noc.withheld.delete(released);
        while (busy[filler_ids[released]]) begin
          @(posedge clk);
        end
        cycles(24);
      end
      for (int index = 0; index < 10; index++) begin
        if (u_noc.fetch_edge.exists(waiters[index])) begin
          fail($sformatf("waiting row %0d fetched while every way of its set is pinned", index));
        end
      end
      for (int index = 0; index < 10; index++) begin
        mark = now_edge;
        if (index < 4) begin
          u_noc.withheld.delete(pins[index]);
        end else begin
          u_noc.withheld.delete(waiters[index - 4]);
        end
        wait_fetch(waiters[index], mark, 600);
        // A row of another set gives up its way right after the hand-over; the way stays
        // in its own set.
        if (index < 9) begin
          logic [31:0] bystander;
          bystander = make_key(index, 5, 50 + index, 1850 + index, 15);
          issue(bystander, 4'b0001, id);
          while (busy[id]) begin
            @(posedge clk);
          end
          cycles(30);
        end
        for (int younger = index + 1; younger < 10; younger++) begin
          if (u_noc.fetch_edge.exists(waiters[younger])) begin
            fail($sformatf("freed way went to waiting row %0d ahead of the older row %0d", younger, index));
          end
        end
      end
      release_withheld();
      drain("waiters apart from their entries");
    end

    // Twenty-five pending rows hold the low row entries, so the give-ups below run on the high
    // ones. Two partial lookups reach a row around the point where it gives up its way, 0 to 13
    // cycles after its fill; whether held or merged, each is answered, and no entry may be lost.
    section("two lookups at a give-up, high row entries");
    begin
      logic [31:0] key;
      int held;
      u_noc.in_order = 1'b0;
      u_noc.latency_min = 20;
      u_noc.latency_max = 20;
      held = 0;
      for (int index = 0; index < 25; index++) begin
        key = make_key(index, index % 6, index, 1900 + index, 16);
        u_noc.withheld[key] = 1'b1;
        lookup(key, 4'b0001);
        held++;
      end
      wait_outstanding(held, "rows held for the give-up races");
      for (int trial = 0; trial < 28; trial++) begin
        key = make_key(trial % TABLES, 6 + trial % 2, 20 + trial, 1940 + trial, 16);
        mark = now_edge;
        lookup(key, 4'b0001);
        lookup(key, 4'b0001);
        wait_fill(key, mark);
        cycles(trial / 2);
        lookup(key, 4'b0011);
        lookup(key, 4'b0110);
        wait_outstanding(held, "give-up race");
      end
      release_withheld();
      drain("give-up races");
    end

    // Thirty-one rows are held pending one after another, and the last eight take four more
    // lookups each while their fills are held, so that their row entries count five waiters.
    // An entry whose count goes wrong can leak, which the admission check below shows.
    section("five waiters on the high row entries");
    begin
      logic [31:0] key;
      string tags;
      int id;
      u_noc.latency_min = 20;
      u_noc.latency_max = 20;
      tags = "";
      for (int row = 0; row < 31; row++) begin
        key = make_key(row % TABLES, row % SLICES, 8 + row / SLICES, 2000 + row, 19);
        u_noc.withheld[key] = 1'b1;
        mark = now_edge;
        issue(key, 4'b0001, id);
        wait_fetch(key, mark);
        if (row >= 23) begin
          for (int count = 0; count < 4; count++) begin
            lookup(key, 4'b0001);
          end
          tags = {tags, $sformatf(" %0d", u_noc.fetch_tag[key])};
        end
      end
      wait_outstanding(31 + 8 * 4, "five waiters on a row");
      $display("five waiters on the rows of fetch tags%s", tags);
      release_withheld();
      drain("five waiters on a row");
    end
    admission_check("after the give-up races", 17);

    section("slow return under random load");
    u_noc.latency_min = 200;
    u_noc.latency_max = 400;
    for (int count = 0; count < 400; count++) begin
      if (random_percent(50)) begin
        int row;
        row = int'(random_below(48));
        lookup(make_key(row, row % SLICES, row / 24, row, 5), random_mask());
      end
      @(posedge clk);
    end
    drain("slow random", 6000);
    u_noc.latency_min = 12;
    u_noc.latency_max = 40;

    section("finished row gives its way up before the next miss");
    finished_row_victim();
  endtask

  // FINISHED ROW AND THE LEAST RECENTLY USED WAY
  // Set 15 of slice 7 receives ba65163e, 1c58153c, 3b70463c and 65694f3c in ways 0 to 3. The
  // second hit of ba65163e leaves way 1 (1c58153c) least recently used, long after its fill,
  // so the miss of efa1f83c must replace 1c58153c and keep ba65163e.
  logic [31:0] victim_order [73] = '{
    32'hba65163e, 32'h771d7fba, 32'hdef03f89, 32'hd19ca72e, 32'h56fd25b3, 32'hc96191f0, 32'he3968d93, 32'he480c4e9,
    32'h3369d403, 32'h3525ad72, 32'h333f9efa, 32'h4ad4cbca, 32'hda515924, 32'h776db186, 32'h884c7b3d, 32'hf0fd7fa9,
    32'h1c58153c, 32'hafc51d21, 32'h333f9efa, 32'h322ed8fa, 32'ha25704ea, 32'h9b0f502d, 32'he36401f1, 32'he2992760,
    32'h21bc2836, 32'h8175bf27, 32'h20f7cb73, 32'h84cb8cf8, 32'h7f3f5d84, 32'heda6d703, 32'hd041b735, 32'h2c83d43f,
    32'hb1bbd6a9, 32'h826f97ba, 32'ha92da3e9, 32'h0d9a91e8, 32'h0e22be2e, 32'h28ec56b2, 32'h8d8d3e86, 32'h20ebb185,
    32'h3b70463c, 32'hfeed7ab0, 32'hd8039cfa, 32'h833c582c, 32'h8d8d3e86, 32'hc464deab, 32'h0e2e9184, 32'hb8bb1626,
    32'h3d31acba, 32'h788e48f9, 32'hba65163e, 32'hf6c25b49, 32'h5a3ca4ea, 32'h2ccac834, 32'h62462af2, 32'h4f52f12e,
    32'hab981086, 32'h65694f3c, 32'h4798ce85, 32'h2aa0a5ea, 32'h44ca20a8, 32'h3cb21923, 32'h329f0fab, 32'h2dbf3fc8,
    32'h16e41ab0, 32'h1dc117bd, 32'h4c27e063, 32'h5bbfb824, 32'h9296ed2d, 32'h884c7b3d, 32'hba65163e, 32'hefa1f83c,
    32'h1c58153c
  };

  function automatic bit set_waiting(input logic [31:0] key);
    for (int id = 0; id < IDS; id++) begin
      if (busy[id] && slice_of(outstanding[id].key) == slice_of(key) && set_of(outstanding[id].key) == set_of(key)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic finished_row_victim();
    logic [31:0] kept;
    logic [31:0] least_recent;
    logic [31:0] entering;
    logic [31:0] crowded [4];
    longint start;
    longint entering_fetch;
    bit offered [$size(victim_order)];
    int remaining;
    int least_recent_first;
    longint least_recent_answered;

    kept = 32'hba65163e;
    least_recent = 32'h1c58153c;
    entering = 32'hefa1f83c;
    crowded = '{kept, least_recent, 32'h3b70463c, 32'h65694f3c};
    foreach (crowded[index]) begin
      if (slice_of(crowded[index]) != 7 || set_of(crowded[index]) != 15) begin
        fail($sformatf("key %h lands in slice %0d set %0d, not slice 7 set 15", crowded[index],
                       slice_of(crowded[index]), set_of(crowded[index])));
      end
    end
    if (slice_of(entering) != 7 || set_of(entering) != 15) begin
      fail($sformatf("key %h lands in slice %0d set %0d, not slice 7 set 15", entering, slice_of(entering),
                     set_of(entering)));
    end

    // Empty cache, as after reset
    drain("before the victim order");
    maintenance(32'h1, "sweep before the victim order", 32'h2);
    u_noc.latency_min = 20;
    u_noc.latency_max = 20;
    u_noc.in_order = 1'b1;

    // Lookups in order within each set
    // A key waits for every earlier key of its own slice and set to be answered, and only
    // for those, so later keys of other sets are offered ahead of it.
    start = now_edge;
    offered = '{default: 1'b0};
    remaining = $size(victim_order);
    least_recent_first = -1;
    least_recent_answered = 0;
    foreach (victim_order[index]) begin
      if (least_recent_first < 0 && victim_order[index] == least_recent) begin
        least_recent_first = index;
      end
    end
    while (remaining > 0) begin
      int next;
      bit held [int];
      if (least_recent_answered == 0 && offered[least_recent_first] && u_driver.idle() &&
          !set_waiting(least_recent)) begin
        least_recent_answered = now_edge;
      end

      next = -1;
      held.delete();
      if (u_driver.idle()) begin
        foreach (victim_order[index]) begin
          int place;
          place = slice_of(victim_order[index]) * SETS + set_of(victim_order[index]);
          if (!offered[index]) begin
            if (next < 0 && !held.exists(place) && !set_waiting(victim_order[index])) begin
              next = index;
            end
            held[place] = 1'b1;
          end
        end
      end
      if (next >= 0) begin
        lookup(victim_order[next], 4'b1111);
        offered[next] = 1'b1;
        remaining--;
      end
      @(posedge clk);
    end
    wait_driver_idle("victim order");
    drain("victim order");
    if (!u_noc.fetch_edge.exists(entering)) begin
      fail($sformatf("no fetch of key %h, which is new to its set", entering));
      entering_fetch = now_edge;
    end else begin
      entering_fetch = u_noc.fetch_edge[entering];
    end
    $display("victim order: %h answered %0d and %h fetched %0d cycles after the first lookup", least_recent,
             least_recent_answered - start, entering, entering_fetch - start);

    // Least recently used row replaced
    if (u_noc.fetch_edge[least_recent] <= entering_fetch) begin
      fail($sformatf("key %h hit after %h missed in its set: the least recently used way was kept", least_recent,
                     entering));
    end

    // Recently used row kept
    // Once efa1f83c has taken way 1, the last miss of 1c58153c may take way 0 while the ways
    // of 3b70463c and 65694f3c are still pinned. A fetch of ba65163e counts only when 1c58153c hit.
    lookup(kept, 4'b1111);
    drain("recently used row");
    if (u_noc.fetch_edge[kept] > entering_fetch && u_noc.fetch_edge[least_recent] <= entering_fetch) begin
      fail($sformatf("key %h fetched again at edge %0d after %h missed at edge %0d: its way was taken instead of the least recently used one",
                     kept, u_noc.fetch_edge[kept], entering, entering_fetch));
    end
    u_noc.in_order = 1'b0;
    u_noc.latency_min = 12;
    u_noc.latency_max = 40;
  endtask

  // RUN: ONE SLICE
  // Every lookup goes to slice 0, four sectors each, one offered every cycle. Two rows of every
  // set are hit. About one lookup in twelve brings a new row, which now and then displaces a
  // hit row, so about 10% miss.
  task automatic test_one_slice();
    logic [31:0] lookups;
    logic [31:0] partial;
    logic [31:0] misses;
    real start_ns;
    real end_ns;
    int warm_up;
    int window;

    warm_up = 500;
    window = 4000;
    watchdog_cycles = 14000;
    working.delete();
    for (int row = 0; row < 2 * SETS; row++) begin
      working.push_back(make_key(int'(random_below(TABLES)), 0, row % SETS, row, 41));
    end
    warm(4'b1111, "one slice warm-up");
    clear_counters();
    u_noc.latency_min = 20;
    u_noc.latency_max = 60;

    fresh_index = 0;
    for (int cycle = 0; cycle < warm_up + window; cycle++) begin
      if (cycle == warm_up) begin
        start_ns = $realtime;
        u_driver.clear_measurement();
        u_driver.measuring = 1'b1;
      end
      while (u_driver.queue.size() < 2) begin
        if (random_below(100) < 8) begin
          lookup(make_key(int'(random_below(TABLES)), 0, int'(random_below(SETS)), fresh_index % 2048,
                          42 + fresh_index / 2048), 4'b1111);
          fresh_index++;
        end else begin
          lookup(working[random_below(32'(working.size()))], 4'b1111);
        end
      end
      @(posedge clk);
    end
    u_driver.measuring = 1'b0;
    end_ns = $realtime;
    u_driver.queue.delete();
    drain("one slice");

    read_counter(REG_CNT_LOOKUPS, lookups);
    read_counter(REG_CNT_PARTIAL, partial);
    read_counter(REG_CNT_MISSES, misses);
    $display("FIGURE one_slice_start_ns %0.3f", start_ns);
    $display("FIGURE one_slice_end_ns %0.3f", end_ns);
    $display("FIGURE one_slice_rate_pct %0.2f", percent(u_driver.accepted_cycles, u_driver.offered_cycles));
    $display("FIGURE one_slice_miss_pct %0.2f", percent(longint'(partial) + longint'(misses), longint'(lookups)));
    if (u_driver.accepted_per_slice[0] != u_driver.accepted_count) begin
      fail($sformatf("one slice: %0d of %0d lookups outside slice 0",
                     u_driver.accepted_count - u_driver.accepted_per_slice[0], u_driver.accepted_count));
    end
  endtask

  // RUN: AXI
  task automatic test_axi();
    logic [31:0] value;
    logic [1:0] response;
    logic [31:0] key;
    watchdog_cycles = 20000;
    strict = 1'b1;

    section("identity, control, status");
    expect_read(REG_ID, ID_VALUE, RESP_OKAY, "ID");
    expect_read(REG_CTRL, 32'd0, RESP_OKAY, "CTRL");
    expect_read(REG_STATUS, 32'h0000_0001, RESP_OKAY, "STATUS idle", 32'h0000_FF09);
    expect_write(REG_ID, 32'h1234_5678, 4'hF, RESP_OKAY, "ID write");
    expect_read(REG_ID, ID_VALUE, RESP_OKAY, "ID after write");
    expect_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "STATUS write");
    expect_read(REG_STATUS, 32'h0000_0001, RESP_OKAY, "STATUS after write", 32'h0000_FF09);
    expect_write(REG_CTRL, 32'h0000_0000, 4'hF, RESP_OKAY, "CTRL write of zero");
    expect_write(REG_CTRL, 32'h0000_0003, 4'h0, RESP_OKAY, "CTRL write without strobes");
    expect_read(REG_STATUS, 32'h0000_0001, RESP_OKAY, "STATUS after CTRL writes with no effect", 32'h0000_0009);

    section("hot masks with byte strobes");
    for (int index = 0; index < 8; index++) begin
      expect_read(REG_HOT_MASK0 + 12'(4 * index), 32'd0, RESP_OKAY, "hot mask reset value");
    end
    for (int index = 0; index < 8; index++) begin
      logic [31:0] pattern;
      logic [31:0] expected;
      pattern = random32();
      expect_write(REG_HOT_MASK0 + 12'(4 * index), pattern, 4'hF, RESP_OKAY, "hot mask");
      expect_write(REG_HOT_MASK0 + 12'(4 * index), ~pattern, 4'b0101, RESP_OKAY, "hot mask strobes");
      expected = {pattern[31:24], ~pattern[23:16], pattern[15:8], ~pattern[7:0]};
      expect_read(REG_HOT_MASK0 + 12'(4 * index), expected, RESP_OKAY, "hot mask with strobes");
      expect_write(REG_HOT_MASK0 + 12'(4 * index), 32'hFFFF_FFFF, 4'b1010, RESP_OKAY, "hot mask strobes");
      expected = {8'hFF, expected[23:16], 8'hFF, expected[7:0]};
      expect_read(REG_HOT_MASK0 + 12'(4 * index), expected, RESP_OKAY, "hot mask with strobes");
      expect_write(REG_HOT_MASK0 + 12'(4 * index), 32'd0, 4'hF, RESP_OKAY, "hot mask clear");
    end

    section("unmapped addresses");
    check_unmapped(12'h00C);
    check_unmapped(12'h030);
    check_unmapped(12'h03C);
    check_unmapped(12'h05C);
    check_unmapped(12'h080);
    check_unmapped(12'h400);
    check_unmapped(12'hFFC);

    section("hot masks shape fetches");
    write_hot_mask(2, 32'hC000_0000);
    quiet_point();
    clear_counters();
    key = make_key(23, 4, 12, 1, 6);
    expect_fetch_mask(key, 4'b0001, 4'b1101, "hot table 23");
    write_hot_mask(2, 32'h0);
    quiet_point();
    key = make_key(23, 4, 13, 2, 6);
    expect_fetch_mask(key, 4'b0001, 4'b0001, "hot table 23 cleared");

    section("counters against the bench");
    expect_fetch_mask(key, 4'b0001, 4'b0000, "hit");
    expect_fetch_mask(key, 4'b0011, 4'b0010, "partial");
    expect_fetch_mask(make_key(3, 1, 1, 3, 6), 4'b0001, 4'b0001, "miss");
    expect_read(REG_CNT_LOOKUPS, 32'd5, RESP_OKAY, "CNT_LOOKUPS");
    expect_read(REG_CNT_HITS, 32'd1, RESP_OKAY, "CNT_HITS");
    expect_read(REG_CNT_PARTIAL, 32'd1, RESP_OKAY, "CNT_PARTIAL");
    expect_read(REG_CNT_MISSES, 32'd3, RESP_OKAY, "CNT_MISSES");
    expect_read(REG_CNT_FETCHES, 32'd4, RESP_OKAY, "CNT_FETCHES");
    expect_read(REG_CNT_CORRECTED, 32'd0, RESP_OKAY, "CNT_CORRECTED");
    expect_read(REG_CNT_UNCORRECTABLE, 32'd0, RESP_OKAY, "CNT_UNCORRECTABLE");

    section("clear on write, one counter at a time");
    expect_write(REG_CNT_HITS, 32'h0, 4'hF, RESP_OKAY, "clear CNT_HITS");
    expect_read(REG_CNT_HITS, 32'd0, RESP_OKAY, "CNT_HITS cleared");
    expect_read(REG_CNT_LOOKUPS, 32'd5, RESP_OKAY, "CNT_LOOKUPS kept");
    expect_write(REG_CNT_LOOKUPS, 32'h5A5A_5A5A, 4'h1, RESP_OKAY, "clear CNT_LOOKUPS");
    expect_read(REG_CNT_LOOKUPS, 32'd0, RESP_OKAY, "CNT_LOOKUPS cleared");
    clear_counters();

    section("counters under traffic");
    build_working_set(8, 6);
    warm(4'b0011, "axi traffic warm-up");
    stream(800, 1'b0, 4'b0011);
    drain("axi traffic");
    check_counters("counters after traffic");
    expect_read(REG_CNT_HITS, 32'(800), RESP_OKAY, "CNT_HITS after hit stream");

    section("counter clear under traffic");
    // The clear acts at an edge within two core cycles of the write response; a lookup taken
    // at that edge is not counted.
    begin
      bit stream_done;
      longint seen;
      int low;
      int high;
      stream_done = 1'b0;
      u_driver.accept_log.delete();
      u_driver.logging = 1'b1;
      fork
        begin
          stream(500, 1'b0, 4'b0011);
          stream_done = 1'b1;
        end
      join_none
      cycles(200);
      expect_write(REG_CNT_LOOKUPS, 32'd0, 4'hF, RESP_OKAY, "clear under traffic");
      seen = u_axi.response_seen_edge;
      while (!stream_done) begin
        @(posedge clk);
      end
      drain("counter clear under traffic");
      u_driver.logging = 1'b0;
      low = 0;
      high = 0;
      foreach (u_driver.accept_log[index]) begin
        if (u_driver.accept_log[index] > seen + 2) begin
          low++;
        end
        if (u_driver.accept_log[index] > seen - 4) begin
          high++;
        end
      end
      axi_read(REG_CNT_LOOKUPS, value, response);
      if (response !== RESP_OKAY || value < low || value > high) begin
        fail($sformatf("CNT_LOOKUPS %0d after a clear under traffic, expected %0d to %0d", value, low, high));
      end
      accepted_since_clear = longint'(value);
      expect_write(REG_CNT_HITS, 32'd0, 4'hF, RESP_OKAY, "clear hits");
      expect_write(REG_CNT_PARTIAL, 32'd0, 4'hF, RESP_OKAY, "clear partial");
      expect_write(REG_CNT_MISSES, 32'd0, 4'hF, RESP_OKAY, "clear misses");
      expect_write(REG_CNT_LOOKUPS, 32'd0, 4'hF, RESP_OKAY, "clear lookups");
      accepted_since_clear = 0;
    end
  endtask

  task automatic check_unmapped(input logic [11:0] address);
    expect_read(address, 32'd0, RESP_SLVERR, "unmapped read");
    expect_write(address, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "unmapped write");
    expect_read(address, 32'd0, RESP_SLVERR, "unmapped read after write");
  endtask

  // RUN: CORE RESET
  task automatic random_traffic(input int count, input int percent, input int salt);
    for (int cycle = 0; cycle < count; cycle++) begin
      if (u_driver.queue.size() < 2 && random_percent(percent)) begin
        lookup(make_key(int'(random_below(TABLES)), int'(random_below(SLICES)), int'(random_below(SETS)),
                        int'(random_below(600)), salt), random_mask());
      end
      @(posedge clk);
    end
  endtask

  // Both edges of the pulse fall on rising aclk edges.
  task automatic wait_axi_phase();
    @(posedge clk);
    while (aclk !== 1'b0) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset_pulse(input int length);
    wait_axi_phase();
    rst_request = 1'b0;
    cycles(length);
    wait_axi_phase();
  endtask

  // A row misses for two lookups with partial masks and waits on its held fill. Hits with random
  // masks are then offered one a cycle, in turn to every slice, and rst_n is sampled low offset
  // edges after the first is taken. The row's fill lands lead edges before the reset edge, so the
  // reset finds the fill, the row's replays or their responses somewhere in the block; at lead 0
  // the reset edge drops the fill. The hit offered at the reset edge is dropped by the block and
  // taken after the sweep, and a response to any dropped lookup fails the run.
  task automatic hit_stream_reset(input int offset, input int lead, input bit hold_responses, output bit waiting,
                                  output bit answered);
    logic [31:0] row;
    logic [3:0] first_mask;
    logic [3:0] second_mask;
    longint mark;
    longint fill_at;
    int first;
    longint taken_before;

    row = make_key(int'(random_below(TABLES)), int'(random_below(SLICES)), 20 + offset,
                   60 + offset + 32 * int'(hold_responses), 21);
    first_mask = random_mask();
    second_mask = effective(first_mask) & 4'(1 + random_below(15));
    if (second_mask == 4'b0000) begin
      second_mask = effective(first_mask);
    end
    u_noc.withheld[row] = 1'b1;
    mark = now_edge;
    lookup(row, first_mask);
    lookup(row, second_mask);
    wait_fetch(row, mark);
    wait_outstanding(2, "row waiting for its fill");
    cycles(u_noc.latency_max);

    if (hold_responses) begin
      u_monitor.stall_until = now_edge + 100000;
    end
    if (lead > offset) begin
      u_noc.withheld.delete(row);
      fill_at = now_edge + 1;
      cycles(lead - offset);
    end
    first = int'(random_below(32'(working.size())));
    taken_before = u_driver.accepted_count;
    for (int index = 0; index <= offset; index++) begin
      lookup(working[(first + index) % working.size()], random_mask());
    end
    if (lead <= offset) begin
      cycles(offset - lead);
      u_noc.withheld.delete(row);
      fill_at = now_edge + 1;
      cycles(lead);
    end else begin
      cycles(offset);
    end

    waiting = 1'b0;
    answered = 1'b0;
    if (lead > 0) begin
      if (!(u_noc.fill_edge.exists(row) && u_noc.fill_edge[row] == fill_at)) begin
        fail($sformatf("fill of key %h not sent at edge %0d, %0d edges before the reset", row, fill_at, lead));
      end
      waiting = requested_by_outstanding(row) != 0;
      answered = !waiting;
    end
    rst_request = 1'b0;
    @(posedge clk);
    rst_request = 1'b1;
    if (u_driver.accepted_count - taken_before != offset) begin
      fail($sformatf("%0d hits taken in the %0d cycles before the reset, expected one a cycle",
                     u_driver.accepted_count - taken_before, offset));
    end

    cycles(4);
    u_monitor.stall_until = now_edge;
    wait_core_ready("after a one-cycle reset in a hit stream");
    enable_checkpoint();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [1:0] response;
    watchdog_cycles = 30000;

    section("reset in mid-traffic");
    u_noc.latency_min = 60;
    u_noc.latency_max = 240;
    write_hot_mask(1, 32'h1111_1111);
    random_traffic(1200, 90, 1);
    if (u_noc.pending.size() == 0) begin
      fail("core reset case: no fetch in flight at the reset");
    end
    u_noc.credit_in_reset = 1'b1;
    fork
      core_reset_pulse(12);
      begin
        cycles(4);
        expect_read(REG_ID, ID_VALUE, RESP_OKAY, "ID in core reset");
        expect_read(REG_STATUS, 32'h0000_0000, RESP_OKAY, "STATUS in core reset", 32'h0000_0001);
        expect_read(REG_CNT_LOOKUPS, 32'd0, RESP_SLVERR, "counter in core reset");
      end
    join
    u_noc.credit_in_reset = 1'b0;
    for (int count = 0; count < 8; count++) begin
      lookup(make_key(int'(random_below(TABLES)), count, 1, 1, 1), 4'b1111);
    end
    // First aclk cycle after the release.
    rst_request = 1'b1;
    u_axi.vary_timing = 1'b0;
    u_axi.request(1'b0, REG_CNT_LOOKUPS, 32'd0, 4'd0);
    cycles(1);
    while (!u_axi.idle()) begin
      @(posedge clk);
    end
    u_axi.vary_timing = 1'b1;
    if (u_axi.address_edge > release_edge + 2) begin
      fail($sformatf("counter read offered at the release taken %0d cycles after it", u_axi.address_edge -
                     release_edge));
    end
    if (u_axi.response !== RESP_SLVERR || u_axi.read_data !== 32'd0) begin
      fail($sformatf("counter read in the first cycle after rst_n rose: response %b data %h", u_axi.response,
                     u_axi.read_data));
    end
    expect_write(REG_CTRL, 32'h0000_0001, 4'hF, RESP_SLVERR, "CTRL write during the sweep");
    axi_read(REG_STATUS, value, response);
    if (response !== RESP_OKAY || value[1:0] != 2'b00 || value[15:8] != 8'h00) begin
      fail($sformatf("STATUS %h while the slices are in reset or sweeping", value));
    end
    if (u_axi.complete_edge > release_edge + 12 && u_axi.complete_edge < release_edge + 60 && value[3] !== 1'b1) begin
      fail($sformatf("STATUS %h without BUSY %0d cycles after rst_n rose", value, u_axi.complete_edge - release_edge));
    end
    expect_read(REG_HOT_MASK0 + 4, 32'h1111_1111, RESP_OKAY, "hot mask kept by rst_n");
    wait_core_ready("after core reset");
    if (u_noc.discarded == 0) begin
      $display("note: no reply was discarded at the NoC port");
    end
    cycles(8);
    expect_read(REG_STATUS, 32'h0000_0003, RESP_OKAY, "STATUS after core reset", 32'h0000_FF0F);
    random_traffic(1500, 80, 1);
    drain("after core reset");
    check_counters("counters since core reset");

    // The NoC port grants one request credit in the first cycle after the release, and no other.
    section("credit in the first cycle after reset");
    drain("before second reset");
    u_noc.request_credits = 1;
    u_noc.latency_min = 4;
    u_noc.latency_max = 4;
    core_reset_pulse(10);
    rst_request = 1'b1;
    for (int count = 0; count < 24; count++) begin
      lookup(make_key(int'(random_below(TABLES)), count % SLICES, 2, 30 + count, 1), 4'b0001);
    end
    wait_core_ready("after second reset");
    drain("one credit after reset", 6000);
    if (u_noc.first_grant_edge != release_edge) begin
      fail($sformatf("first request credit at edge %0d, release at %0d", u_noc.first_grant_edge, release_edge));
    end
    u_noc.request_credits = 8;

    // Every counter is made nonzero and the banks hold responses that rsp_ready keeps back;
    // a one-cycle reset must drop them and clear every counter.
    section("held responses and counters at a one-cycle reset");
    u_noc.latency_min = 12;
    u_noc.latency_max = 40;
    build_working_set(2, 13);
    warm(4'b0011, "held responses warm-up");
    lookup(working[0], 4'b0111);
    drain("partial hit before the reset");
    ecc_case(working[1], 4'b0001, jec_macro_counts_pkg::KIND_DATA, 128'd1 << 9, 1'b0, "corrected before the reset");
    ecc_case(working[2], 4'b0010, jec_macro_counts_pkg::KIND_DATA, 128'd3 << 20, 1'b1,
             "uncorrectable before the reset");
    for (logic [11:0] address = REG_CNT_LOOKUPS; address <= REG_CNT_UNCORRECTABLE; address += 4) begin
      axi_read(address, value, response);
      if (response !== RESP_OKAY || value == 0) begin
        fail($sformatf("counter %h reads %0d before the reset, expected a count", address, value));
      end
    end
    u_monitor.stall_until = now_edge + 100000;
    for (int count = 0; count < 8; count++) begin
      lookup(working[random_below(32'(working.size()))], 4'b0011);
    end
    wait_driver_idle("held responses");
    cycles(24);
    if (rsp_valid !== 1'b1) begin
      fail("no response held by rsp_ready before the reset");
    end
    wait_axi_phase();
    rst_request = 1'b0;
    @(posedge clk);
    rst_request = 1'b1;
    cycles(12);
    u_monitor.stall_until = now_edge;
    wait_core_ready("after a one-cycle reset with held responses");
    for (logic [11:0] address = REG_CNT_LOOKUPS; address <= REG_CNT_UNCORRECTABLE; address += 4) begin
      expect_read(address, 32'd0, RESP_OKAY, "counter after rst_n");
    end
    enable_checkpoint();

    section("one-cycle reset");
    random_traffic(300, 70, 1);
    rst_request = 1'b0;
    @(posedge clk);
    rst_request = 1'b1;
    cycles(4);
    wait_core_ready("after a one-cycle reset");
    expect_read(REG_STATUS, 32'h0000_0003, RESP_OKAY, "STATUS after a one-cycle reset", 32'h0000_FF0F);
    enable_checkpoint();
    random_traffic(800, 70, 1);

    // The stream's first hit is taken at edge 0 and leaves the port at edge 8. Offsets 0 to 8 move
    // it through every stage, and from offset 8 on every stage holds a hit. The waiting row's fill
    // leads the reset by 7 to 22 edges with rsp_ready high, which reaches past its replays'
    // answers, and by 0 to 8 with rsp_ready low, from a dropped fill to the replays' entry.
    drain("before the hit stream resets");
    build_working_set(2, 17);
    u_noc.latency_min = 12;
    u_noc.latency_max = 12;
    begin
      bit waiting;
      bit answered;
      int waiting_count;
      int answered_count;
      waiting_count = 0;
      answered_count = 0;
      for (int offset = 0; offset < 16; offset++) begin
        section($sformatf("one-cycle reset in a hit stream, offset %0d", offset));
        warm(4'b1111, "hit stream warm-up");
        hit_stream_reset(offset, offset + 7, 1'b0, waiting, answered);
        waiting_count += int'(waiting);
        answered_count += int'(answered);
      end
      $display("one-cycle resets after a fill: row waiting for its replays at %0d, answered at %0d", waiting_count,
               answered_count);
      if (waiting_count == 0 || answered_count == 0) begin
        fail($sformatf("one-cycle resets after a fill found the row waiting at %0d and answered at %0d, expected both",
                       waiting_count, answered_count));
      end

      // Responses reach a bank from edge 7 on, and with rsp_ready low they stay there.
      for (int offset = 7; offset < 16; offset++) begin
        section($sformatf("one-cycle reset in a hit stream with rsp_ready low, offset %0d", offset));
        warm(4'b1111, "hit stream warm-up");
        hit_stream_reset(offset, offset - 7, 1'b1, waiting, answered);
      end
    end
    warm(4'b1111, "after the hit stream resets");
  endtask

  // RUN: AXI RESET
  task automatic test_axi_reset();
    watchdog_cycles = 20000;

    for (int index = 0; index < 8; index++) begin
      write_hot_mask(index, 32'h8421_8421 << index);
    end
    section("aresetn in mid-traffic");
    fork
      random_traffic(2500, 90, 2);
      begin
        cycles(800);
        // A read in progress when aresetn falls is dropped without a response.
        u_axi.abort_allowed = 1'b1;
        u_axi.request(1'b0, REG_CNT_LOOKUPS, 32'd0, 4'd0);
        while (!(u_axi.active && u_axi.address_done)) begin
          @(posedge clk);
        end
        aresetn_request = 1'b0;
        clear_hot_masks();
        cycles(20);
        if (u_axi.aborted != 1 || !u_axi.idle()) begin
          fail($sformatf("read in progress at aresetn: %0d aborted", u_axi.aborted));
        end
        u_axi.abort_allowed = 1'b0;
        wait_axi_phase();
        // First aclk cycle after the release.
        aresetn_request = 1'b1;
        u_axi.vary_timing = 1'b0;
        u_axi.request(1'b0, REG_ID, 32'd0, 4'd0);
        cycles(1);
        while (!u_axi.idle()) begin
          @(posedge clk);
        end
        u_axi.vary_timing = 1'b1;
        if (u_axi.response !== RESP_OKAY || u_axi.read_data !== ID_VALUE) begin
          fail($sformatf("ID read in the first aclk cycle after aresetn rose: response %b data %h",
                         u_axi.response, u_axi.read_data));
        end
        if (u_axi.address_edge > axi_release_edge + 2) begin
          fail($sformatf("read offered at the release taken %0d cycles after it", u_axi.address_edge -
                         axi_release_edge));
        end
        for (int index = 0; index < 8; index++) begin
          expect_read(REG_HOT_MASK0 + 12'(4 * index), 32'd0, RESP_OKAY, "hot mask after aresetn");
        end
        expect_read(REG_CTRL, 32'd0, RESP_OKAY, "CTRL after aresetn");
        expect_read(REG_STATUS, 32'h0000_0001, RESP_OKAY, "STATUS after aresetn", 32'h0000_0009);
      end
    join
    drain("axi reset traffic");
    quiet_point();
    check_counters("counters across aresetn");
    random_traffic(600, 80, 3);

    section("both resets, aresetn released first");
    wait_axi_phase();
    rst_request = 1'b0;
    aresetn_request = 1'b0;
    clear_hot_masks();
    cycles(10);
    wait_axi_phase();
    aresetn_request = 1'b1;
    cycles(6);
    expect_read(REG_ID, ID_VALUE, RESP_OKAY, "ID with the core in reset");
    expect_read(REG_CTRL, 32'd0, RESP_SLVERR, "CTRL with the core in reset");
    wait_axi_phase();
    rst_request = 1'b1;
    wait_core_ready("both resets, aresetn first");
    enable_checkpoint();
    write_hot_mask(3, 32'h2222_2222);
    random_traffic(500, 80, 3);

    section("both resets, rst_n released first");
    drain("before both resets");
    wait_axi_phase();
    rst_request = 1'b0;
    aresetn_request = 1'b0;
    clear_hot_masks();
    cycles(10);
    wait_axi_phase();
    rst_request = 1'b1;
    cycles(30);
    wait_axi_phase();
    aresetn_request = 1'b1;
    wait_core_ready("both resets, rst_n first");
    enable_checkpoint();
    expect_read(REG_HOT_MASK0 + 12, 32'd0, RESP_OKAY, "hot mask after both resets");
    expect_read(REG_STATUS, 32'h0000_0003, RESP_OKAY, "STATUS after both resets", 32'h0000_FF0F);
    random_traffic(500, 80, 3);
  endtask

  // RUN: ECC
  task automatic ecc_case(input logic [31:0] key, input logic [3:0] mask, input int kind, input logic [127:0] bits,
                          input bit expect_err, input string what);
    int id;
    int flips;
    flips = jec_macro_counts_pkg::read_flips_done;
    jec_macro_counts_pkg::arm_read_flip(kind, slice_of(key), "", bits);
    lookup(key, mask);
    while (u_driver.accepted_count == 0 || u_driver.offering || u_driver.queue.size() > 0) begin
      @(posedge clk);
    end
    id = u_driver.last_id;
    expect_flip(id, (kind == jec_macro_counts_pkg::KIND_DATA) ? bits : 128'd0, expect_err);
    drain(what);
    if (jec_macro_counts_pkg::read_flips_done != flips + 1) begin
      fail($sformatf("%s: the injected error was not read", what));
      jec_macro_counts_pkg::disarm_read_flips();
    end
  endtask

  // One four-sector lookup per slice and pattern. The same pattern is armed for each of the
  // slice's data and check macros, so every 64-bit word of the row reads it. A slice's next
  // pattern is armed only once its previous lookup has read its macros.
  longint sweep_reads [SLICES];

  task automatic ecc_pattern(input int slice, input logic [127:0] data_bits, input logic [31:0] check_bits,
                             input bit expect_err);
    int waited;
    waited = 0;
    while (jec_macro_counts_pkg::slice_reads[jec_macro_counts_pkg::KIND_DATA][slice] < sweep_reads[slice] &&
           waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200 || jec_macro_counts_pkg::read_flips_pending_in(slice) != 0) begin
      fail($sformatf("slice %0d: injected errors not read (%0d pending)", slice,
                     jec_macro_counts_pkg::read_flips_pending_in(slice)));
      jec_macro_counts_pkg::disarm_read_flips();
    end
    for (int macro = 0; macro < 2 * SECTORS && data_bits != 0; macro++) begin
      jec_macro_counts_pkg::arm_read_flip(jec_macro_counts_pkg::KIND_DATA, slice, "", data_bits);
    end
    for (int macro = 0; macro < SECTORS && check_bits != 0; macro++) begin
      jec_macro_counts_pkg::arm_read_flip(jec_macro_counts_pkg::KIND_CHECK, slice, "", 128'(check_bits));
    end
    sweep_reads[slice] = jec_macro_counts_pkg::slice_reads[jec_macro_counts_pkg::KIND_DATA][slice] + 2 * SECTORS;
    while (u_driver.queue.size() >= 2) begin
      @(posedge clk);
    end
    if (expect_err) begin
      u_driver.push_with_flip(working[slice], 4'b1111, data_bits, 1'b1);
    end else begin
      lookup(working[slice], 4'b1111);
    end
  endtask

  // The low and high 64-bit words of each macro word take columns 32 apart, each with its own
  // check bit beside it, so one lookup covers two columns.
  task automatic ecc_sweep(inout int corrected, inout int uncorrectable);
    for (int slice = 0; slice < SLICES; slice++) begin
      sweep_reads[slice] = jec_macro_counts_pkg::slice_reads[jec_macro_counts_pkg::KIND_DATA][slice];
    end
    for (int column = 0; column < 32; column++) begin
      logic [127:0] data_bits;
      data_bits = (128'd1 << column) | (128'd1 << (96 + column));
      for (int check = -1; check < 8; check++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          if (check < 0) begin
            ecc_pattern(slice, data_bits, 32'd0, 1'b0);
            corrected += 4 * SECTORS;
          end else begin
            logic [7:0] low_check;
            logic [7:0] high_check;
            low_check = 8'd1 << check;
            high_check = 8'd1 << ((check + 3) % 8);
            ecc_pattern(slice, data_bits, {high_check, low_check, high_check, low_check}, 1'b1);
            uncorrectable += 4 * SECTORS;
          end
        end
      end
    end
    for (int check = 0; check < 8; check++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        ecc_pattern(slice, 128'd0, 32'h0101_0101 << check, 1'b0);
        corrected += 4 * SECTORS;
      end
    end
    drain("error at every bit position");
    if (jec_macro_counts_pkg::read_flips_pending() != 0) begin
      fail($sformatf("%0d injected errors never read", jec_macro_counts_pkg::read_flips_pending()));
      jec_macro_counts_pkg::disarm_read_flips();
    end
  endtask

  task automatic test_ecc();
    logic [31:0] key;
    int stored;
    int corrected;
    int uncorrectable;
    watchdog_cycles = 12000;
    strict = 1'b1;
    build_working_set(4, 8);
    warm(4'b1111, "ecc warm-up");
    clear_counters();
    corrected = 0;
    uncorrectable = 0;

    section("single-bit errors");
    foreach (working[index]) begin
      int bit_index;
      key = working[index];
      bit_index = int'(random_below(128));
      ecc_case(key, 4'b0001 << (index % 4), jec_macro_counts_pkg::KIND_DATA, 128'd1 << bit_index, 1'b0,
               "single data bit");
      corrected++;
    end
    ecc_case(working[0], 4'b0001, jec_macro_counts_pkg::KIND_DATA, 128'd1, 1'b0, "data bit 0");
    ecc_case(working[1], 4'b0010, jec_macro_counts_pkg::KIND_DATA, 128'd1 << 127, 1'b0, "data bit 127");
    ecc_case(working[2], 4'b0100, jec_macro_counts_pkg::KIND_DATA, 128'd1 << 63, 1'b0, "data bit 63");
    ecc_case(working[3], 4'b1000, jec_macro_counts_pkg::KIND_DATA, 128'd1 << 64, 1'b0, "data bit 64");
    corrected += 4;
    for (int index = 0; index < 8; index++) begin
      ecc_case(working[index], 4'b0001 << (index % 4), jec_macro_counts_pkg::KIND_CHECK, 128'd1 << (4 * index),
               1'b0, "single check bit");
      corrected++;
    end
    ecc_case(working[4], 4'b1111, jec_macro_counts_pkg::KIND_DATA, (128'd1 << 3) | (128'd1 << 70), 1'b0,
             "one bit in each of two words");
    corrected += 2;

    section("double-bit errors");
    for (int index = 0; index < 6; index++) begin
      int bit_index;
      bit_index = 64 * (index % 2) + int'(random_below(63));
      ecc_case(working[index + 8], 4'b0001 << (index % 4), jec_macro_counts_pkg::KIND_DATA,
               128'd3 << bit_index, 1'b1, "double data bit");
      uncorrectable++;
    end
    ecc_case(working[20], 4'b0010, jec_macro_counts_pkg::KIND_CHECK, 128'h3 << 8, 1'b1, "double check bit");
    uncorrectable++;

    section("the same rows read clean afterwards");
    foreach (working[index]) begin
      lookup(working[index], 4'b1111);
    end
    drain("clean reads after errors");

    // Every data and check bit of every word of every sector, in each slice: alone it is
    // corrected, and with one check bit beside it the word is returned raw and flagged.
    section("error at every bit position");
    ecc_sweep(corrected, uncorrectable);
    expect_read(REG_CNT_CORRECTED, 32'(corrected), RESP_OKAY, "CNT_CORRECTED");
    expect_read(REG_CNT_UNCORRECTABLE, 32'(uncorrectable), RESP_OKAY, "CNT_UNCORRECTABLE");

    // Every data word of set 1 in slice 2 gets bit 5 of each 64-bit half inverted.
    section("stored single-bit errors");
    key = working[SLICES + 2];
    stored = jec_macro_counts_pkg::store_flips_done;
    for (int way = 0; way < 4; way++) begin
      jec_macro_counts_pkg::corrupt_stored_word(jec_macro_counts_pkg::KIND_DATA, 2, "", 64 * way + 1,
                                                (128'd1 << 5) | (128'd1 << 69));
      cycles(1);
    end
    cycles(2);
    if (jec_macro_counts_pkg::store_flips_done != stored + 32) begin
      fail($sformatf("%0d data words corrupted, expected 32", jec_macro_counts_pkg::store_flips_done - stored));
    end
    lookup(key, 4'b1111);
    lookup(key, 4'b0101);
    drain("stored errors");
    expect_read(REG_CNT_CORRECTED, 32'(corrected + 8 * 2 + 4 * 2), RESP_OKAY, "CNT_CORRECTED after stored errors");
    expect_read(REG_CNT_UNCORRECTABLE, 32'(uncorrectable), RESP_OKAY, "CNT_UNCORRECTABLE after stored errors");

    section("stored uncorrectable error");
    // Bits 10 and 11 of every data word of set 3 in slice 5: sector 2 reads two bad words, every time.
    key = working[3 * SLICES + 5];
    for (int way = 0; way < 4; way++) begin
      jec_macro_counts_pkg::corrupt_stored_word(jec_macro_counts_pkg::KIND_DATA, 5, "", 64 * way + 3, 128'h3 << 10);
      cycles(1);
    end
    for (int count = 0; count < 2; count++) begin
      int id;
      issue(key, 4'b0100, id);
      expect_flip(id, 128'h3 << 10, 1'b1);
      drain("stored uncorrectable error");
    end
    uncorrectable += 4;
    expect_read(REG_CNT_UNCORRECTABLE, 32'(uncorrectable), RESP_OKAY, "CNT_UNCORRECTABLE after stored error");
    maintenance(32'h1, "sweep after a stored error", 32'h2);
    lookup(key, 4'b0100);
    lookup(key, 4'b1111);
    drain("row refetched after the sweep");
    expect_read(REG_CNT_UNCORRECTABLE, 32'(uncorrectable), RESP_OKAY, "CNT_UNCORRECTABLE after the sweep");
  endtask

  // RUN: BIST AND SWEEP
  task automatic maintenance(input logic [31:0] command, input string what, input logic [31:0] done_bit,
                             input logic [7:0] expected_fail = 8'h00);
    logic [31:0] status;
    logic [1:0] response;
    longint written;
    int polls;
    expect_write(REG_CTRL, command, 4'hF, RESP_OKAY, what);
    written = now_edge;
    sweep_seen_low = 1'b0;
    sweep_watch_from = now_edge + 4;
    sweep_watch = 1'b1;
    cycles(8);
    if (lkp_ready !== 1'b0) begin
      fail($sformatf("%s: lkp_ready still high 8 cycles after the start", what));
    end
    expect_read(REG_CNT_LOOKUPS, 32'd0, RESP_SLVERR, {what, ": counter while busy"});
    axi_read(REG_STATUS, status, response);
    if (response !== RESP_OKAY || status[3] !== 1'b1 || status[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS %h while busy", what, status));
    end
    polls = 0;
    do begin
      cycles(40);
      axi_read(REG_STATUS, status, response);
      polls++;
    end while (status[3] && response === RESP_OKAY && polls < 400);
    if (status[3]) begin
      fail($sformatf("%s: still busy", what));
    end
    if ((status & done_bit) == 0 || status[0] !== 1'b1) begin
      fail($sformatf("%s: STATUS %h at the end", what, status));
    end
    if (status[15:8] != expected_fail) begin
      fail($sformatf("%s: BIST_FAIL %b, expected %b", what, status[15:8], expected_fail));
    end
    wait_core_ready(what);
    cycles(2);
    if (sweep_watch) begin
      fail($sformatf("%s: lkp_ready never dropped", what));
      sweep_watch = 1'b0;
    end
    $display("%s done %0d cycles after the start", what, now_edge - written);
  endtask

  int stuck_slices [6] = '{0, 2, 3, 4, 6, 7};

  task automatic test_bist();
    watchdog_cycles = 30000;
    strict = 1'b1;
    build_working_set(8, 9);
    warm(4'b1111, "bist warm-up");
    u_noc.latency_min = 40;
    u_noc.latency_max = 200;

    section("sweep in mid-traffic");
    fork
      random_traffic(1000, 80, 9);
      begin
        cycles(500);
        maintenance(32'h1, "register sweep", 32'h2);
      end
    join
    drain("after sweep");
    foreach (working[index]) begin
      lookup(working[index], 4'b1111);
    end
    drain("rows after sweep");

    section("bist in mid-traffic");
    fork
      random_traffic(1200, 80, 10);
      begin
        cycles(400);
        maintenance(32'h2, "BIST", 32'h4);
      end
    join
    drain("after BIST");
    enable_checkpoint();
    foreach (working[index]) begin
      lookup(working[index], 4'b1111);
    end
    drain("rows after BIST");
    expect_read(REG_CTRL, 32'd0, RESP_OKAY, "CTRL reads zero");

    // One stuck bit in each slice, in its tag, data or check macros: every slice fails.
    section("bist with a stuck-at bit in every slice");
    for (int slice = 0; slice < SLICES; slice++) begin
      int kind;
      kind = slice % 3;
      jec_macro_counts_pkg::add_stuck_bit(kind, slice, (kind == jec_macro_counts_pkg::KIND_TAG) ? 3 + 7 * slice :
                                          100 + 19 * slice, (5 * slice + 1) % ((kind == 0) ? 28 : 32), slice % 2 == 0);
    end
    maintenance(32'h2, "BIST with a stuck-at bit in every slice", 32'h4, 8'hFF);
    jec_macro_counts_pkg::clear_stuck_bits();

    section("bist with faulty reads");
    // One read of a data macro of slice 5 and one of a tag macro of slice 1 return a wrong bit.
    // The six slices that pass this time must have their BIST_FAIL bits cleared.
    jec_macro_counts_pkg::arm_read_flip(jec_macro_counts_pkg::KIND_DATA, 5, "", 128'd1 << 77);
    jec_macro_counts_pkg::arm_read_flip(jec_macro_counts_pkg::KIND_TAG, 1, "", 128'd1 << 3);
    maintenance(32'h2, "BIST with faults", 32'h4, 8'b0010_0010);
    if (jec_macro_counts_pkg::read_flips_pending() != 0) begin
      fail("BIST never read a faulty macro");
      jec_macro_counts_pkg::disarm_read_flips();
    end

    // One stuck bit in the tag, data or check macros of six slices: exactly those fail.
    section("bist with stuck-at bits");
    foreach (stuck_slices[index]) begin
      int slice;
      int kind;
      slice = stuck_slices[index];
      kind = index % 3;
      jec_macro_counts_pkg::add_stuck_bit(kind, slice, (kind == jec_macro_counts_pkg::KIND_TAG) ? 5 + 9 * index :
                                          17 + 37 * index, (7 * index + 3) % ((kind == 0) ? 28 : 32), index % 2);
    end
    maintenance(32'h2, "BIST with stuck-at bits", 32'h4, 8'b1101_1101);
    jec_macro_counts_pkg::clear_stuck_bits();

    section("rst_n clears BIST_FAIL");
    wait_axi_phase();
    rst_request = 1'b0;
    @(posedge clk);
    rst_request = 1'b1;
    cycles(4);
    wait_core_ready("after reset");
    expect_read(REG_STATUS, 32'h0000_0003, RESP_OKAY, "STATUS after reset", 32'h0000_FF0F);
    enable_checkpoint();
    foreach (working[index]) begin
      lookup(working[index], 4'b1111);
    end
    drain("rows after faulty BIST");
  endtask

  // TEST SELECTION
  string test_name;

  initial begin
    // Longer replay stream, for a mended replay pick
    void'($value$plusargs("replay_cycles=%d", replay_stream_cycles));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    start_run();
    case (test_name)
      "workload": test_workload();
      "hits": test_hits();
      "sparse": test_sparse();
      "idle": test_idle();
      "partial": test_partial();
      "backpressure": test_backpressure();
      "tables": test_tables();
      "axi": test_axi();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "ecc": test_ecc();
      "bist": test_bist();
      "one_slice": test_one_slice();
      default: fail({"unknown test ", test_name});
    endcase
    end_run(test_name);
  end

endmodule
