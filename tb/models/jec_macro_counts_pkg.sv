package jec_macro_counts_pkg;

  // MACRO KINDS
  localparam int KIND_TAG = 0;
  localparam int KIND_DATA = 1;
  localparam int KIND_CHECK = 2;
  localparam int KINDS = 3;

  // Index MAX_SLICES counts macros outside any slice instance.
  localparam int MAX_SLICES = 8;

  // ENABLE COUNTS
  longint unsigned reads [KINDS] = '{default: 0};
  longint unsigned writes [KINDS] = '{default: 0};
  longint unsigned slice_reads [KINDS][MAX_SLICES + 1] = '{default: '{default: 0}};
  longint unsigned slice_writes [KINDS][MAX_SLICES + 1] = '{default: '{default: 0}};

  // READ ERROR INJECTION
  // Each request inverts bits in the read data of the next read of one macro of its kind,
  // in its slice (-1 for any), whose instance path contains scope ("" for any).
  typedef struct {
    int kind;
    int slice;
    string scope;
    bit [127:0] bits;
  } read_flip_t;

  read_flip_t read_flips [$];
  int read_flips_done = 0;

  // STORED WORD CORRUPTION
  // Each request inverts bits of the word at address in every macro of its kind, in its
  // slice (-1 for any), whose instance path contains scope ("" for any).
  typedef struct {
    int kind;
    int slice;
    string scope;
    int address;
    bit [127:0] bits;
  } corruption_t;

  corruption_t corruptions [$];
  int store_flip_generation = 0;
  int store_flips_done = 0;

  // STUCK-AT BITS
  // A bit of one word, in every macro of its kind in its slice, reads as a fixed value.
  typedef struct {
    int kind;
    int slice;
    int address;
    int bit_index;
    bit value;
  } stuck_t;

  stuck_t stuck_bits [$];

  function automatic void add_stuck_bit(input int kind, input int slice, input int address, input int bit_index,
                                        input bit value);
    stuck_bits.push_back('{kind: kind, slice: slice, address: address, bit_index: bit_index, value: value});
  endfunction

  function automatic void clear_stuck_bits();
    stuck_bits.delete();
  endfunction

  function automatic bit [127:0] apply_stuck_bits(input int kind, input int slice, input int address,
                                                  input bit [127:0] data);
    foreach (stuck_bits[index]) begin
      if (stuck_bits[index].kind == kind && stuck_bits[index].slice == slice &&
          stuck_bits[index].address == address) begin
        data[stuck_bits[index].bit_index] = stuck_bits[index].value;
      end
    end
    return data;
  endfunction

  function automatic void clear_counts();
    for (int kind = 0; kind < KINDS; kind++) begin
      reads[kind] = 0;
      writes[kind] = 0;
      for (int slice = 0; slice <= MAX_SLICES; slice++) begin
        slice_reads[kind][slice] = 0;
        slice_writes[kind][slice] = 0;
      end
    end
  endfunction

  function automatic void count_access(input int kind, input int slice, input bit write);
    if (write) begin
      writes[kind]++;
      slice_writes[kind][slice]++;
    end else begin
      reads[kind]++;
      slice_reads[kind][slice]++;
    end
  endfunction

  function automatic longint unsigned enables(input int kind);
    return reads[kind] + writes[kind];
  endfunction

  // INSTANCE PATH HELPERS
  function automatic bit path_contains(input string path, input string scope);
    if (scope.len() == 0) begin
      return 1'b1;
    end
    for (int start = 0; start + scope.len() <= path.len(); start++) begin
      if (path.substr(start, start + scope.len() - 1) == scope) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Slice number from an instance path: the digit after "slice_" or "slice[" (u_slice_3,
  // g_slice[3].u_slice).
  function automatic int slice_of_path(input string path);
    for (int start = 0; start + 6 < path.len(); start++) begin
      if (path.substr(start, start + 4) == "slice" &&
          (path.getc(start + 5) == "_" || path.getc(start + 5) == "[")) begin
        int digit;
        digit = int'(path.getc(start + 6)) - int'("0");
        if (digit >= 0 && digit < MAX_SLICES) begin
          return digit;
        end
      end
    end
    return MAX_SLICES;
  endfunction

  // INJECTION REQUESTS FROM THE BENCH
  function automatic void arm_read_flip(input int kind, input int slice, input string scope, input bit [127:0] bits);
    read_flips.push_back('{kind: kind, slice: slice, scope: scope, bits: bits});
  endfunction

  function automatic int read_flips_pending();
    return read_flips.size();
  endfunction

  function automatic int read_flips_pending_in(input int slice);
    int count;
    count = 0;
    foreach (read_flips[index]) begin
      if (read_flips[index].slice == slice) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void disarm_read_flips();
    read_flips.delete();
  endfunction

  function automatic void corrupt_stored_word(input int kind, input int slice, input string scope, input int address,
                                              input bit [127:0] bits);
    corruptions.push_back('{kind: kind, slice: slice, scope: scope, address: address, bits: bits});
    store_flip_generation++;
  endfunction

  // Called by a model on each read; gives the bits to invert in its read data.
  function automatic bit [127:0] take_read_flip(input int kind, input int slice, input string path);
    foreach (read_flips[index]) begin
      if (read_flips[index].kind == kind && (read_flips[index].slice < 0 || read_flips[index].slice == slice) &&
          path_contains(path, read_flips[index].scope)) begin
        bit [127:0] bits;
        bits = read_flips[index].bits;
        read_flips.delete(index);
        read_flips_done++;
        return bits;
      end
    end
    return '0;
  endfunction

endpackage
