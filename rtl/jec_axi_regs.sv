// AXI4-Lite slave and the registers that live on aclk.
module jec_axi_regs
  import jec_pkg::*;
(
  input  logic aclk,
  input  logic aresetn,

  // AXI4-LITE
  input  logic axi_awvalid,
  output logic axi_awready,
  // Byte addresses are word aligned, so bits 1:0 are not decoded.
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // CORE DOMAIN STATE
  input  logic core_ready,
  input  logic [31:0] status_word,
  input  logic [6:0][31:0] counters,

  // TO THE CORE DOMAIN
  output logic [TABLES*SECTORS-1:0] hot_masks,
  output logic command_toggle,
  output logic command_alive,
  output logic [8:0] command
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4A45_4301;

  // ADDRESS MAP
  typedef enum logic [2:0] {
    REG_NONE,
    REG_ID,
    REG_CTRL,
    REG_STATUS,
    REG_HOT,
    REG_COUNTER
  } register_kind_e;

  function automatic register_kind_e kind_of(input logic [9:0] word);
    if (word == 10'h000) begin
      return REG_ID;
    end else if (word == 10'h001) begin
      return REG_CTRL;
    end else if (word == 10'h002) begin
      return REG_STATUS;
    end else if (word >= 10'h004 && word <= 10'h00B) begin
      return REG_HOT;
    end else if (word >= 10'h010 && word <= 10'h016) begin
      return REG_COUNTER;
    end
    return REG_NONE;
  endfunction

  function automatic logic [2:0] hot_index(input logic [3:0] word);
    return 3'(word - 4'd4);
  endfunction

  // WRITE CHANNEL
  logic address_held;
  logic data_held;
  logic write_response;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_resp;
  logic write_do;
  register_kind_e write_kind;
  logic write_allowed;

  // The ready and valid outputs are qualified by aresetn itself, so the slave is silent while
  // the reset is low and takes a request in the first cycle after it rises.
  logic alive;

  always_ff @(posedge aclk) begin
    alive <= aresetn;
  end

  assign axi_awready = aresetn && !address_held && !write_response;
  assign axi_wready = aresetn && !data_held && !write_response;
  assign axi_bvalid = aresetn && write_response;
  assign axi_bresp = write_resp;

  assign write_do = address_held && data_held && !write_response;
  assign write_kind = kind_of(write_address[11:2]);
  assign write_allowed = (write_kind == REG_ID) || (write_kind == REG_STATUS) || (write_kind == REG_HOT)
                      || (((write_kind == REG_CTRL) || (write_kind == REG_COUNTER)) && core_ready);

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_response <= 1'b0;
      write_resp <= RESP_OKAY;
    end else begin
      if (axi_awvalid && axi_awready) begin
        address_held <= 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        data_held <= 1'b1;
      end
      if (write_do) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        write_response <= 1'b1;
        write_resp <= write_allowed ? RESP_OKAY : RESP_SLVERR;
      end
      if (axi_bvalid && axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_awvalid && axi_awready) begin
      write_address <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // HOT MASKS
  for (genvar index = 0; index < 8; index++) begin : g_hot
    always_ff @(posedge aclk) begin
      if (!aresetn) begin
        hot_masks[index*32 +: 32] <= '0;
      end else if (write_do && (write_kind == REG_HOT) && (hot_index(write_address[5:2]) == 3'(index))) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_strobe[lane]) begin
            hot_masks[index*32 + lane*8 +: 8] <= write_data[lane*8 +: 8];
          end
        end
      end
    end
  end

  // CORE COMMANDS
  // A command is held in a register and announced by a toggle. The core turns the toggle
  // into a one-cycle event and ignores it while command_alive is low.
  assign command_alive = alive;

  logic [8:0] command_next;

  always_comb begin
    command_next = '0;
    if (write_kind == REG_CTRL) begin
      command_next[0] = write_strobe[0] && write_data[0];
      command_next[1] = write_strobe[0] && write_data[1];
    end
    if (write_kind == REG_COUNTER) begin
      command_next[2 + write_address[4:2]] = 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      command_toggle <= 1'b0;
      command <= '0;
    end else begin
      if (write_do && write_allowed && ((write_kind == REG_CTRL) || (write_kind == REG_COUNTER))) begin
        command_toggle <= !command_toggle;
        command <= command_next;
      end
    end
  end

  // READ CHANNEL
  // The read address is registered first and the data one aclk cycle later, so the read
  // multiplexer of the core-domain registers starts from a register.
  logic read_pending;
  logic [11:2] read_address;
  logic read_response;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  register_kind_e read_kind;
  logic [31:0] read_value;
  logic read_allowed;

  assign axi_arready = aresetn && !read_pending && !read_response;
  assign axi_rvalid = aresetn && read_response;
  assign axi_rdata = read_data;
  assign axi_rresp = read_resp;

  assign read_kind = kind_of(read_address[11:2]);
  assign read_allowed = (read_kind == REG_ID) || (read_kind == REG_STATUS) || (read_kind == REG_HOT)
                     || (((read_kind == REG_CTRL) || (read_kind == REG_COUNTER)) && core_ready);

  always_comb begin
    case (read_kind)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = status_word;
      REG_HOT: read_value = hot_masks[hot_index(read_address[5:2])*32 +: 32];
      REG_COUNTER: read_value = counters[read_address[4:2]];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (axi_arvalid && axi_arready) begin
      read_address <= axi_araddr[11:2];
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      read_pending <= 1'b0;
      read_response <= 1'b0;
      read_data <= '0;
      read_resp <= RESP_OKAY;
    end else begin
      if (axi_arvalid && axi_arready) begin
        read_pending <= 1'b1;
      end
      if (read_pending) begin
        read_pending <= 1'b0;
        read_response <= 1'b1;
        read_data <= read_allowed ? read_value : '0;
        read_resp <= read_allowed ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_rvalid && axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

endmodule
