module jec_lookup_driver (
  output logic lkp_valid,
  input  logic lkp_ready,
  output logic [31:0] lkp_key,
  output logic [3:0] lkp_mask,
  output logic [7:0] lkp_id
);
  import jec_ref_model::*;

  typedef struct {
    logic [31:0] key;
    logic [3:0] mask;
    bit uncontended;
    int forced_id;
    logic [127:0] flip;
    bit flip_err;
  } request_t;

  request_t queue [$];
  request_t current;
  bit offering = 1'b0;
  int current_id = 0;

  // MEASUREMENT
  bit measuring = 1'b0;
  longint offered_cycles = 0;
  longint accepted_cycles = 0;
  longint refused_cycles = 0;
  int refusal_run = 0;
  int longest_refusal = 0;
  longint accepted_count = 0;
  bit logging = 1'b0;
  longint accept_log [$];
  int last_id = 0;
  longint accepted_per_slice [SLICES] = '{default: 0};

  initial begin
    lkp_valid = 1'b0;
    lkp_key = '0;
    lkp_mask = '0;
    lkp_id = '0;
    offering = 1'b0;
  end

  task automatic push(input logic [31:0] key, input logic [3:0] mask, input bit uncontended = 1'b0);
    queue.push_back('{key: key, mask: mask, uncontended: uncontended, forced_id: -1, flip: '0, flip_err: 1'b0});
  endtask

  // Offer a lookup whose read carries an injected error, expected back as given by expect_flip.
  task automatic push_with_flip(input logic [31:0] key, input logic [3:0] mask, input logic [127:0] flip,
                                input bit flip_err);
    queue.push_back('{key: key, mask: mask, uncontended: 1'b0, forced_id: -1, flip: flip, flip_err: flip_err});
  endtask

  // Offer a lookup under a given ID, which may be that of an outstanding lookup.
  task automatic push_with_id(input logic [31:0] key, input logic [3:0] mask, input int id);
    queue.push_back('{key: key, mask: mask, uncontended: 1'b0, forced_id: id, flip: '0, flip_err: 1'b0});
  endtask

  function automatic bit idle();
    return !offering && queue.size() == 0;
  endfunction

  function automatic void clear_measurement();
    offered_cycles = 0;
    accepted_cycles = 0;
    refused_cycles = 0;
    refusal_run = 0;
    longest_refusal = 0;
  endfunction

  // ONE CYCLE
  task automatic step(input bit rst_next);
    if (!offering && queue.size() > 0) begin
      int id;
      id = (queue[0].forced_id >= 0) ? queue[0].forced_id : take_id();
      if (id >= 0) begin
        current = queue.pop_front();
        current_id = id;
        offering = 1'b1;
      end
    end

    if (offering) begin
      lkp_valid = 1'b1;
      lkp_key = current.key;
      lkp_mask = current.mask;
      lkp_id = 8'(current_id);
    end else begin
      lkp_valid = 1'b0;
      lkp_key = random32();
      lkp_mask = 4'(random32());
      lkp_id = 8'(random32());
    end

    if (x_checks_on && lkp_ready !== 1'b0 && lkp_ready !== 1'b1) begin
      fail("lkp_ready unknown");
    end

    if (offering && rst_next) begin
      if (measuring) begin
        offered_cycles++;
      end
      if (lkp_ready === 1'b1) begin
        note_accept(current_id, current.key, current.mask, now_edge, current.uncontended);
        if (current.flip != 0 || current.flip_err) begin
          expect_flip(current_id, current.flip, current.flip_err);
        end
        accepted_count++;
        if (logging) begin
          accept_log.push_back(now_edge);
        end
        accepted_per_slice[slice_of(current.key)]++;
        last_id = current_id;
        offering = 1'b0;
        refusal_run = 0;
        if (measuring) begin
          accepted_cycles++;
        end
      end else if (measuring) begin
        refused_cycles++;
        refusal_run++;
        if (refusal_run > longest_refusal) begin
          longest_refusal = refusal_run;
        end
      end
    end
  endtask

endmodule
