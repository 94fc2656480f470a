module jec_response_monitor (
  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic [1023:0] rsp_data,
  input  logic [3:0] rsp_mask,
  input  logic [7:0] rsp_id,
  input  logic rsp_err
);
  import jec_ref_model::*;

  // READY POLICY
  int ready_percent = 100;
  longint stall_until = 0;

  // HELD RESPONSE
  bit held = 1'b0;
  logic [1023:0] held_data = '0;
  logic [3:0] held_mask = '0;
  logic [7:0] held_id = '0;
  logic held_err = '0;

  longint taken = 0;

  initial begin
    rsp_ready = 1'b0;
    held = 1'b0;
  end

  // ONE CYCLE
  task automatic step(input bit rst_next);
    bit ready;

    if (x_checks_on && rsp_valid !== 1'b0 && rsp_valid !== 1'b1) begin
      fail("rsp_valid unknown");
    end

    if (rst_next && held) begin
      if (rsp_valid !== 1'b1) begin
        fail($sformatf("rsp_valid dropped while id %0d was held by rsp_ready", held_id));
      end else if (rsp_id !== held_id || rsp_mask !== held_mask || rsp_err !== held_err ||
                   rsp_data !== held_data) begin
        fail($sformatf("response changed while held: id %0d to %0d", held_id, rsp_id));
      end
    end

    ready = (now_edge >= stall_until) && random_percent(ready_percent);
    rsp_ready = ready;

    held = 1'b0;
    if (rst_next && rsp_valid === 1'b1) begin
      if (ready) begin
        check_response(int'(rsp_id), rsp_mask, rsp_data, rsp_err, now_edge);
        taken++;
      end else begin
        held = 1'b1;
        held_data = rsp_data;
        held_mask = rsp_mask;
        held_id = rsp_id;
        held_err = rsp_err;
      end
    end
  endtask

endmodule
