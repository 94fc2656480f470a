// Four-state reset check of the top netlist: its control outputs must be known after reset.
`timescale 1ns/1ps
module jesolo_ec_reset_tb;
  import jec_pkg::*;

  localparam int HELD_BEFORE_CHECK = 8;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int MISSES = 6;
  localparam int HITS = 2;
  localparam int DRAIN_CYCLES = 300;
  localparam int REQUEST_CREDITS = 4;
  localparam int FILL_LATENCY = 20;
  localparam int AXI_TIMEOUT = 64;
  localparam int LOOKUP_TIMEOUT = 100;
  localparam int SIGNALS = 16;

  // CLOCKS
  // aclk rises with every second rising edge of clk.
  logic clk;
  logic aclk;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #0.357;
      clk = 1'b1;
      aclk = ~aclk;
      #0.357;
      clk = 1'b0;
    end
  end

  // PORTS
  logic rst_n;
  logic aresetn;
  logic lkp_valid;
  logic lkp_ready;
  logic [KEY_BITS-1:0] lkp_key;
  logic [SECTORS-1:0] lkp_mask;
  logic [ID_BITS-1:0] lkp_id;
  logic rsp_valid;
  logic [ROW_BITS-1:0] rsp_data;
  logic [SECTORS-1:0] rsp_mask;
  logic [ID_BITS-1:0] rsp_id;
  logic rsp_err;
  logic frq_valid;
  logic [KEY_BITS-1:0] frq_key;
  logic [SECTORS-1:0] frq_mask;
  logic [FETCH_BITS-1:0] frq_tag;
  logic frq_credit;
  logic frt_valid;
  logic [FETCH_BITS-1:0] frt_tag;
  logic [SECTORS-1:0] frt_mask;
  logic [ROW_BITS-1:0] frt_data;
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
    .rsp_ready(1'b1),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // WATCHED OUTPUTS
  // Controls always; the fields of a response, request or AXI response while it
  // is valid. rsp_err is a field of the response and holds no reset value.
  logic check_on;
  logic [SIGNALS-1:0] known;
  string names [SIGNALS] = '{
    "lkp_ready", "rsp_valid", "frq_valid", "frt_credit",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
    "rsp_id (valid)", "rsp_mask (valid)", "rsp_err (valid)", "frq_key (valid)", "frq_mask, frq_tag (valid)",
    "axi_bresp (valid)", "axi_rresp, axi_rdata (valid)"
  };

  assign known = {
    !$isunknown({axi_rresp, axi_rdata}) || axi_rvalid === 1'b0,
    !$isunknown(axi_bresp) || axi_bvalid === 1'b0,
    !$isunknown({frq_mask, frq_tag}) || frq_valid === 1'b0,
    !$isunknown(frq_key) || frq_valid === 1'b0,
    !$isunknown(rsp_err) || rsp_valid === 1'b0,
    !$isunknown(rsp_mask) || rsp_valid === 1'b0,
    !$isunknown(rsp_id) || rsp_valid === 1'b0,
    !$isunknown(axi_rvalid),
    !$isunknown(axi_arready),
    !$isunknown(axi_bvalid),
    !$isunknown(axi_wready),
    !$isunknown(axi_awready),
    !$isunknown(frt_credit),
    !$isunknown(frq_valid),
    !$isunknown(rsp_valid),
    !$isunknown(lkp_ready)
  };

  jec_x_watch #(
    .SIGNALS(SIGNALS)
  ) u_watch (
    .clk(clk),
    .enable(check_on),
    .known(known),
    .names(names)
  );

  // FILL LINKS
  // The port grants a few request credits after reset, gives one back for each
  // request, and returns each fill after a fixed latency once the block has
  // granted a fill-return credit.
  typedef struct {
    logic [FETCH_BITS-1:0] tag;
    logic [SECTORS-1:0] mask;
    longint ready_edge;
  } fetch_t;

  fetch_t fetches [$];
  longint edge_count;
  int credits_to_grant;
  int fill_credits;
  int requests;
  int fills;
  int responses;
  int accepted;

  always @(negedge clk) begin
    edge_count++;
    frq_credit = 1'b0;
    frt_valid = 1'b0;
    if (rst_n !== 1'b1) begin
      fetches.delete();
      credits_to_grant = REQUEST_CREDITS;
      fill_credits = 0;
    end else if (check_on) begin
      if (frq_valid === 1'b1) begin
        requests++;
        credits_to_grant++;
        fetches.push_back('{tag: frq_tag, mask: frq_mask, ready_edge: edge_count + FILL_LATENCY});
      end
      if (frt_credit === 1'b1) begin
        fill_credits++;
      end
      if (rsp_valid === 1'b1) begin
        responses++;
      end
      if (credits_to_grant > 0) begin
        frq_credit = 1'b1;
        credits_to_grant--;
      end
      if (fetches.size() > 0 && fill_credits > 0 && fetches[0].ready_edge <= edge_count) begin
        fetch_t fetch;

        fetch = fetches.pop_front();
        fill_credits--;
        fills++;
        frt_valid = 1'b1;
        frt_tag = fetch.tag;
        frt_mask = fetch.mask;
        frt_data = {32{32'hC3C3_0000 + 32'(fetch.tag)}};
      end
    end
  end

  // LOOKUPS
  // lkp_ready is a register output, so at the falling edge it already shows
  // whether the coming edge takes the lookup.
  task automatic lookup(input logic [KEY_BITS-1:0] key, input logic [ID_BITS-1:0] id);
    int waited;

    waited = 0;
    @(negedge clk);
    lkp_valid = 1'b1;
    lkp_key = key;
    lkp_mask = 4'hF;
    lkp_id = id;
    while (lkp_ready !== 1'b1 && waited < LOOKUP_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (lkp_ready === 1'b1) begin
      accepted++;
    end
    @(negedge clk);
    lkp_valid = 1'b0;
  endtask

  // REGISTER ACCESSES
  // Driven at the falling clk edge ahead of a rising aclk edge, and judged a
  // quarter cycle later, so that a ready that follows its valid at once is seen.
  int axi_answers;

  task automatic axi_cycle();
    do begin
      @(negedge clk);
    end while (aclk !== 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int waited;

    axi_cycle();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (waited < AXI_TIMEOUT) begin
      #0.178;
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_taken = 1'b1;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_taken = 1'b1;
      end
      if (axi_bready && axi_bvalid === 1'b1) begin
        axi_answers++;
        axi_cycle();
        axi_bready = 1'b0;
        return;
      end
      axi_cycle();
      axi_awvalid = axi_awvalid && !address_taken;
      axi_wvalid = axi_wvalid && !data_taken;
      waited++;
    end
    $error("no write response to address %h", address);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    bit address_taken;
    int waited;

    axi_cycle();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    address_taken = 1'b0;
    waited = 0;
    while (waited < AXI_TIMEOUT) begin
      #0.178;
      if (axi_arvalid && axi_arready === 1'b1) begin
        address_taken = 1'b1;
      end
      if (axi_rready && axi_rvalid === 1'b1) begin
        axi_answers++;
        axi_cycle();
        axi_rready = 1'b0;
        return;
      end
      axi_cycle();
      axi_arvalid = axi_arvalid && !address_taken;
      waited++;
    end
    $error("no read response from address %h", address);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 10);
    rst_n = 1'b0;
    aresetn = 1'b0;
    check_on = 1'b0;
    edge_count = 0;
    credits_to_grant = 0;
    fill_credits = 0;
    requests = 0;
    fills = 0;
    responses = 0;
    accepted = 0;
    axi_answers = 0;
    lkp_valid = 1'b0;
    lkp_key = '0;
    lkp_mask = '0;
    lkp_id = '0;
    frq_credit = 1'b0;
    frt_valid = 1'b0;
    frt_tag = '0;
    frt_mask = '0;
    frt_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;

    // Both resets low, then released together ahead of a rising aclk edge.
    wait_cycles(HELD_BEFORE_CHECK);
    check_on = 1'b1;
    wait_cycles(RESET_CYCLES - HELD_BEFORE_CHECK - 1);
    axi_cycle();
    rst_n = 1'b1;
    aresetn = 1'b1;

    // Sweep after reset, then idle.
    wait_cycles(IDLE_CYCLES);

    // Register accesses: ID, a hot-sector mask, status.
    axi_read(12'h000);
    axi_write(12'h010, 32'h0000_0001);
    axi_read(12'h008);

    // Misses to distinct rows, then hits on two of them once filled.
    for (int index = 0; index < MISSES; index++) begin
      lookup(32'h0400_0000 * index + 32'h0000_1235 * (index + 1), 8'(index + 1));
    end
    wait_cycles(DRAIN_CYCLES);
    for (int index = 0; index < HITS; index++) begin
      lookup(32'h0400_0000 * index + 32'h0000_1235 * (index + 1), 8'(index + 101));
    end
    axi_read(12'h040);
    wait_cycles(DRAIN_CYCLES);

    // SUMMARY
    u_watch.summary();
    $display("%0d lookups accepted, %0d fill requests, %0d fills, %0d responses, %0d AXI responses, %0d edges checked",
             accepted, requests, fills, responses, axi_answers, u_watch.edges);
    if (u_watch.failures() != 0) begin
      $error("RESET X FAIL: %0d of %0d watched outputs unknown", u_watch.failures(), SIGNALS);
    end else if (accepted != MISSES + HITS || responses != MISSES + HITS || axi_answers != 4) begin
      $error("RESET X FAIL: the block answered too little");
    end else begin
      $display("RESET X PASS: %0d outputs known over %0d edges, from %0d edges into reset", SIGNALS,
               u_watch.edges, HELD_BEFORE_CHECK);
    end
    $finish;
  end

endmodule
