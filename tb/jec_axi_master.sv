module jec_axi_master (
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [11:0] axi_awaddr,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0] axi_wstrb,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [11:0] axi_araddr,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0] axi_rresp
);
  import jec_ref_model::*;

  localparam int TIMEOUT = 400;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } access_t;

  access_t queue [$];
  access_t current;
  bit active = 1'b0;
  bit address_done = 1'b0;
  bit data_done = 1'b0;
  int waited = 0;

  // Per access, AW, W and the response ready are each held back 0 to 2 aclk cycles.
  bit vary_timing = 1'b1;
  int address_delay = 0;
  int data_delay = 0;
  int ready_delay = 0;
  bit response_held = 1'b0;
  logic [1:0] held_response = '0;
  logic [31:0] held_data = '0;

  // RESULTS
  bit abort_allowed = 1'b0;                   // an access cut by aresetn is expected, not an error
  int aborted = 0;
  longint address_edge = 0;
  longint response_seen_edge = 0;
  int completed = 0;
  logic [31:0] read_data = '0;
  logic [1:0] response = '0;
  longint complete_edge = 0;

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    active = 1'b0;
  end

  task automatic request(input bit write, input logic [11:0] address, input logic [31:0] data,
                         input logic [3:0] strobe);
    queue.push_back('{write: write, address: address, data: data, strobe: strobe});
  endtask

  function automatic bit idle();
    return !active && queue.size() == 0;
  endfunction

  function automatic void check_known(input logic value, input string name);
    if (x_checks_on && value !== 1'b0 && value !== 1'b1) begin
      fail($sformatf("%s unknown", name));
    end
  endfunction

  // DRIVE
  // Called at the falling core edge before a rising aclk edge; areset_next is aresetn at that edge.
  task automatic drive(input bit areset_next);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = 12'(random32());
    axi_araddr = 12'(random32());
    axi_wdata = random32();
    axi_wstrb = 4'(random32());

    if (!areset_next) begin
      if (active) begin
        if (abort_allowed) begin
          aborted++;
          response = 2'b11;
          completed++;
        end else begin
          fail($sformatf("AXI access to %h cut by aresetn", current.address));
        end
      end
      active = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      return;
    end

    if (!active && queue.size() > 0) begin
      current = queue.pop_front();
      active = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      response_held = 1'b0;
      waited = 0;
      address_delay = vary_timing ? int'(random_below(3)) : 0;
      data_delay = vary_timing ? int'(random_below(3)) : 0;
      ready_delay = vary_timing ? int'(random_below(3)) : 0;
    end

    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (active) begin
      if (current.write) begin
        if (!address_done && waited >= address_delay) begin
          axi_awvalid = 1'b1;
          axi_awaddr = current.address;
        end
        if (!data_done && waited >= data_delay) begin
          axi_wvalid = 1'b1;
          axi_wdata = current.data;
          axi_wstrb = current.strobe;
        end
        axi_bready = address_done && data_done && ready_delay == 0;
      end else begin
        if (!address_done && waited >= address_delay) begin
          axi_arvalid = 1'b1;
          axi_araddr = current.address;
        end
        axi_rready = address_done && ready_delay == 0;
      end
    end
  endtask

  // SAMPLE
  // Called a quarter cycle later, once outputs that follow the inputs combinationally have
  // settled; judges the handshakes of the coming aclk edge.
  task automatic sample(input bit areset_next, input bit in_reset_before);
    check_known(axi_awready, "axi_awready");
    check_known(axi_wready, "axi_wready");
    check_known(axi_bvalid, "axi_bvalid");
    check_known(axi_arready, "axi_arready");
    check_known(axi_rvalid, "axi_rvalid");

    if (!areset_next) begin
      if (in_reset_before && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail("AXI port offers a transfer while aresetn is low");
      end
      return;
    end

    if (axi_bvalid && !(active && current.write && address_done && data_done)) begin
      fail("axi_bvalid with no write pending");
    end
    if (axi_rvalid && !(active && !current.write && address_done)) begin
      fail("axi_rvalid with no read pending");
    end
    if (!active) begin
      return;
    end

    waited++;
    if (waited > TIMEOUT) begin
      fail($sformatf("AXI access to %h not answered", current.address));
      active = 1'b0;
      response = 2'b11;
      completed++;
      return;
    end
    // One access at a time: no new address or data is taken before the response.
    if (current.write) begin
      if ((address_done && axi_awready) || (data_done && axi_wready)) begin
        fail("AXI write channel ready again before the write response was taken");
      end
    end else if (address_done && axi_arready) begin
      fail("axi_arready high again before the read data was taken");
    end

    // A response held by its ready stays as it is.
    if (response_held) begin
      if (current.write ? (!axi_bvalid || axi_bresp !== held_response) :
                          (!axi_rvalid || axi_rresp !== held_response || axi_rdata !== held_data)) begin
        fail($sformatf("AXI response for %h changed while held by its ready", current.address));
      end
    end

    if (!response_held && (current.write ? axi_bvalid : axi_rvalid)) begin
      response_seen_edge = now_edge;
    end
    if (current.write) begin
      if (address_done && data_done && axi_bvalid) begin
        if (axi_bready) begin
          response = axi_bresp;
          complete_edge = now_edge;
          active = 1'b0;
          completed++;
        end else begin
          response_held = 1'b1;
          held_response = axi_bresp;
        end
      end
      if (address_done && data_done && ready_delay > 0) begin
        ready_delay--;
      end
      if (axi_awvalid && axi_awready) begin
        address_done = 1'b1;
        address_edge = now_edge;
      end
      if (axi_wvalid && axi_wready) begin
        data_done = 1'b1;
      end
    end else begin
      if (address_done && axi_rvalid) begin
        if (axi_rready) begin
          response = axi_rresp;
          read_data = axi_rdata;
          complete_edge = now_edge;
          active = 1'b0;
          completed++;
        end else begin
          response_held = 1'b1;
          held_response = axi_rresp;
          held_data = axi_rdata;
        end
      end
      if (address_done && ready_delay > 0) begin
        ready_delay--;
      end
      if (axi_arvalid && axi_arready) begin
        address_done = 1'b1;
        address_edge = now_edge;
      end
    end
  endtask

endmodule
