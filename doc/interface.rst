=====================
Jesolo-EC interface
=====================

Jesolo-EC is seen through four links on the core clock (lookup, response,
fill request and fill return), an AXI4-Lite register slave on ``aclk``, and
its clock, reset and test pins. The lookup and response links face the
pooling unit, the fill links face the NoC port. Everything below is what a
testbench can observe at these pins. The design behind them is in
`specification.rst <specification.rst>`__.

Ports
=====

Budgets are the input and output delays of mode ``func``, taken from the
clock's rising edge at the pin. Every link output is driven from a register.

=================  ===  =====  =====  ======  ====================================================
Port               Dir  Width  Clock  Budget  Meaning
=================  ===  =====  =====  ======  ====================================================
clk                in   1                     core clock, 714 ps
rst_n              in   1      clk    357 ps  core reset, synchronous, active low
aclk               in   1                     register clock, 1,428 ps, rises with every second ``clk`` edge
aresetn            in   1      aclk   357 ps  register reset, synchronous, active low
lkp_valid          in   1      clk    286 ps  lookup offered
lkp_ready          out  1      clk    286 ps  lookup can be taken (a register output)
lkp_key            in   32     clk    286 ps  table in 31:26, row in 25:0
lkp_mask           in   4      clk    286 ps  requested sectors, 0 means all four
lkp_id             in   8      clk    286 ps  requester's ID
rsp_valid          out  1      clk    286 ps  response offered
rsp_ready          in   1      clk    286 ps  response can be taken
rsp_data           out  1024   clk    286 ps  bit ``256*s + b`` is bit ``b`` of sector ``s``
rsp_mask           out  4      clk    286 ps  sectors returned
rsp_id             out  8      clk    286 ps  the lookup's ID
rsp_err            out  1      clk    286 ps  an uncorrectable error in a returned sector
frq_valid          out  1      clk    357 ps  fill request, one cycle per request
frq_key            out  32     clk    357 ps  row key
frq_mask           out  4      clk    357 ps  sectors to fetch, never 0
frq_tag            out  5      clk    357 ps  request tag, unique among requests in flight
frq_credit         in   1      clk    357 ps  one request credit per cycle high
frt_valid          in   1      clk    357 ps  fill return, one cycle per return
frt_tag            in   5      clk    357 ps  tag of the request answered
frt_mask           in   4      clk    357 ps  equal to the request's mask
frt_data           in   1024   clk    357 ps  all four sectors, same layout as ``rsp_data``
frt_credit         out  1      clk    357 ps  one return credit per cycle high
axi_awvalid        in   1      aclk   715 ps  write address valid
axi_awready        out  1      aclk   715 ps  write address ready
axi_awaddr         in   12     aclk   715 ps  byte address
axi_wvalid         in   1      aclk   715 ps  write data valid
axi_wready         out  1      aclk   715 ps  write data ready
axi_wdata          in   32     aclk   715 ps  write data
axi_wstrb          in   4      aclk   715 ps  byte strobes
axi_bvalid         out  1      aclk   715 ps  write response valid
axi_bready         in   1      aclk   715 ps  write response ready
axi_bresp          out  2      aclk   715 ps  OKAY (0) or SLVERR (2)
axi_arvalid        in   1      aclk   715 ps  read address valid
axi_arready        out  1      aclk   715 ps  read address ready
axi_araddr         in   12     aclk   715 ps  byte address
axi_rvalid         out  1      aclk   715 ps  read data valid
axi_rready         in   1      aclk   715 ps  read data ready
axi_rdata          out  32     aclk   715 ps  read data
axi_rresp          out  2      aclk   715 ps  OKAY (0) or SLVERR (2)
scan_en            in   1      clk    36 ps   scan shift enable, forces clock gates open
test_mode          in   1      clk    36 ps   test mode, forces clock gates open
scan_in            in   17     both   36 ps   chains 0 to 15 on ``clk``, chain 16 on ``aclk``
scan_out           out  17     both   36 ps   chains 0 to 15 on ``clk``, chain 16 on ``aclk``
=================  ===  =====  =====  ======  ====================================================

In mode ``shift`` both clocks run at 100 MHz and every port has a budget of
2,000 ps. ``scan_en`` and ``test_mode`` are held low in mode ``func``, where
the scan ports keep nearly the whole cycle for the block.

Lookup and response
===================

A lookup is taken at the rising edge of ``clk`` at which ``lkp_valid`` and
``lkp_ready`` are both high, and the payload is sampled at that edge only.
``lkp_ready`` does not depend on ``lkp_valid``. Nothing happens in a cycle in
which ``lkp_ready`` is low.

- A mask of 0 asks for all four sectors.
- IDs of lookups that are taken and not yet answered must be distinct. This is
  the requester's rule.
- Every lookup taken is answered exactly once, unless ``rst_n`` falls first.
- At most 82 lookups are taken and not yet answered. Each holds one of 64
  waiting slots until its response is written into a response bank, and the
  two banks hold 9 responses each.

A response is taken at the edge at which ``rsp_valid`` and ``rsp_ready`` are
both high. While ``rsp_valid`` is high and ``rsp_ready`` low, every ``rsp_``
output holds its value. The other ``rsp_`` outputs have no reset and carry
meaning only while ``rsp_valid`` is high. After a reset they stay unknown
until the first response, so a receiver must qualify them with
``rsp_valid``.

- ``rsp_mask`` is the lookup's mask, or 4'hF for a mask of 0. Sectors outside
  it read as zero.
- ``rsp_err`` is high when any 64-bit word of a returned sector had an
  uncorrectable error. That word is returned as stored. Single-bit errors are
  corrected and not flagged.
- Responses may leave in any order.
- A lookup that hits every requested sector, taken at edge 0 with no
  contention, is offered from edge 7 and taken at edge 8 if ``rsp_ready`` is
  high. The specification's limit is 9.
- A lookup that misses any sector is answered after the last of its sectors
  has returned on the fill link.

``lkp_ready`` is low while ``rst_n`` is low, during the sweep that follows
reset, during a sweep or BIST started from ``CTRL`` and the drain before it, and
when the block's tables or response banks have no room. It may also drop for
single cycles to let internal fill and replay operations in.

Fill request and fill return
============================

Both fill links are credit links. A sender holds a counter of credits, sends
one transfer per credit, and the receiver returns a credit by holding its
credit output high for one cycle per credit.

Fill request (block to NoC port):

- The block's request credit counter is 0 while ``rst_n`` is low. It counts
  every ``frq_credit`` pulse sampled at an edge at which ``rst_n`` is sampled
  high, and ignores the others.
- ``frq_valid`` is high for one cycle per request, and only when the block
  holds a credit.
- Each request fetches the sectors in ``frq_mask`` of row ``frq_key``. The block
  never has two requests in flight for one row.
- ``frq_tag`` is the index of the block's row entry (0 to 31), unique among
  requests that have not been returned.

Fill return (NoC port to block):

- The block has two return buffers. After a reset it pulses ``frt_credit`` once
  per buffer, one pulse a cycle, only after its sweep has ended, and then once
  each time a buffer is freed.
- The NoC port sends ``frt_valid`` only when it holds a credit. Every request is
  returned exactly once, with its own ``frq_tag`` and mask. Returns may come in
  any order.
- ``frt_data`` carries all four sectors. Sectors outside ``frt_mask`` are
  ignored.

The NoC port and the pooling unit share ``rst_n`` with the block. After a
reset the NoC port grants its first request credit only
when every reply to a request from before the reset has arrived at the NoC
port and been discarded there. A reply to an old request can then never meet
a new request that reuses its tag.

Registers
=========

The registers are on ``aclk``, at 12-bit byte addresses, with 32-bit
word-aligned data. Address bits 1:0 are ignored. ``wstrb`` is honoured per
byte on read-write registers.
The slave takes one write (address and data) and one read at a time, and its
ready outputs stay low until the response of the one in progress is taken.

=============  ======================  ======  ====================================================
Address        Name                    Access  Content
=============  ======================  ======  ====================================================
0x000          ID                      RO      32'h4A45_4301
0x004          CTRL                    RW      bit 0 SWEEP, bit 1 BIST, started by writing 1, read as 0
0x008          STATUS                  RO      see below
0x010..0x02C   HOT_MASK0..HOT_MASK7    RW      bits ``4j+3:4j`` of HOT_MASKk hold the hot-sector mask of table ``8k+j``, reset 0
0x040          CNT_LOOKUPS             RO      lookups taken
0x044          CNT_HITS                RO      full hits, first pass only (replays are not counted)
0x048          CNT_PARTIAL             RO      partial hits (tag match, a requested sector not valid), first pass only
0x04C          CNT_MISSES              RO      misses (no tag match), first pass only
0x050          CNT_FETCHES             RO      fill requests sent
0x054          CNT_CORRECTED           RO      64-bit words corrected
0x058          CNT_UNCORRECTABLE       RO      64-bit words with an uncorrectable error
=============  ======================  ======  ====================================================

STATUS:

=======  ===========  =============================================================
Bits     Name         Meaning
=======  ===========  =============================================================
0        CORE_READY   core out of reset and not draining, sweeping or running BIST
1        SWEEP_DONE   set when a sweep ends, cleared when a sweep command reaches the
                      core, before its drain, and left as it was by a BIST
2        BIST_DONE    set when a BIST ends, cleared with BIST_FAIL when a BIST command
                      reaches the core, before its drain
3        BUSY         drain, sweep or BIST running
15:8     BIST_FAIL    one bit per slice, from the last BIST
=======  ===========  =============================================================

- CTRL acts only on bits 0 and 1 of a write with ``wstrb[0]`` set. Writing
  both bits runs BIST, which ends with a sweep. Writing neither has no effect.
- Counters are 32 bits, wrap, count in the core domain and are cleared by
  ``rst_n``. Writing any value to a counter clears it, whatever its strobes,
  with response OKAY.
- CTRL and the counters are core-domain registers. A read or write of one of
  them while CORE_READY is low (core in reset, sweeping after reset, draining,
  sweeping or running BIST) gets SLVERR and has no effect, and the read data
  is 0.
- ID, STATUS and the HOT_MASK registers always answer OKAY. Writes to ID and
  STATUS have no effect.
- An unmapped address gets SLVERR. A read returns 0 and a write has no effect.
- A read's data is sampled one ``aclk`` cycle after its address is taken. A
  read whose address is taken after a write's response has been offered sees
  that write's effect (a cleared counter, BUSY after a CTRL write, a new
  HOT_MASK). A read taken earlier may see the state before it.
- A counter clear acts at a core edge within two core cycles after the write
  response is offered. Events up to four core cycles before the response may
  be lost with it, and every event after that edge is counted.
- A counter holds an event from the core edge given below, and a read whose
  data is sampled at a later edge includes it. Edges are counted from the
  lookup's acceptance edge 0.

  =================  ==============================================================
  Counter            Holds the event from
  =================  ==============================================================
  CNT_LOOKUPS        edge 2
  CNT_HITS           edge 9, two edges after the response is written into its bank
  CNT_PARTIAL        edge 7, two edges after the slice's report reaches the tracker
  CNT_MISSES         edge 7, as CNT_PARTIAL
  CNT_FETCHES        the edge after the one at which its ``frq_valid`` is sampled
  CNT_CORRECTED      two edges after the response that carries the word is written
                     into its bank, edge 9 on the first pass
  CNT_UNCORRECTABLE  as CNT_CORRECTED
  =================  ==============================================================

Where requests meet
===================

==============================================  ==================================================================
Case                                            Outcome
==============================================  ==================================================================
two lookups to one row, both missing            one fetch per sector, both answered after the sectors return
a sector asked by the second, not the first     fetched by a later request, after the row's request in flight returns
partial hit on a row with sectors in flight     in-flight sectors shared, the others fetched, answered when all land
lookup to a row while its fill is written       answered with the filled data, never with a stale sector
lookup to the old row of a way being replaced   never hits the old row, handled as a miss of that row
two lookups to one set, every way pinned        both wait, and the set's next freed way goes to the older one's row
same ID on two outstanding lookups              both answered with that ID, order free (the requester's rule is broken)
response order                                  free, each lookup answered exactly once
HOT_MASK write and a miss of that table         the miss uses either the old or the new mask, order free
counter clear and counted events around it      events within the window above may be lost
CTRL write while CORE_READY is low              SLVERR, no effect
sweep or BIST started during traffic            lookups taken before ``lkp_ready`` fell are answered, then every row is invalid
uncorrectable error in a stored sector          ``rsp_err`` on every lookup of that sector until the row is replaced or swept
fill return with sectors outside its mask       those sectors ignored
==============================================  ==================================================================

Resets
======

The two resets are independent. Neither needs the other, and they may be
released in either order. Below, edge R is the first rising edge of ``clk``
at which ``rst_n`` is sampled high, and edge A the first rising edge of
``aclk`` at which ``aresetn`` is sampled high.

``rst_n`` alone (``aresetn`` high):

- One cycle low is enough. The block holds the slices in reset for at least 8
  cycles after edge R, with their clocks running.
- The block is in reset from the first edge at which ``rst_n`` is sampled
  low. ``lkp_ready``, ``rsp_valid``, ``frq_valid`` and ``frt_credit`` are low
  from the cycle after that edge, ``frq_credit`` and ``frt_valid`` are ignored,
  and a lookup or fill return taken at that edge is dropped with those in
  flight.
- Lookups in flight and responses not yet taken are dropped without a
  response. Fetches in flight are forgotten, and their replies are discarded
  by the NoC port. A CTRL command still on its way to the core is dropped.
- After edge R every row is invalid. ``lkp_ready`` stays low until the slices
  have swept their 64 sets, more than 72 cycles after edge R. The two return
  credits follow.
- The counters read 0. STATUS reads 0 until the slices leave reset, shows
  BUSY during the sweep, and then CORE_READY and SWEEP_DONE. BIST_FAIL is
  cleared. HOT_MASK keeps its value. The AXI4-Lite slave keeps answering,
  with SLVERR for CTRL and the counters until CORE_READY is set.

``aresetn`` alone (``rst_n`` high):

- While ``aresetn`` is low the slave's ready and valid outputs are low, and
  it takes no request. A request in progress is dropped without a response.
  A write whose address and data have both been taken acts at the next
  ``aclk`` edge, where its response is registered. If ``aresetn`` is sampled
  low at that edge the write has no effect, and after it only the response
  is dropped.
- Every HOT_MASK register returns to 0, so misses fetch only their requested
  sectors until the mask is written again.
- Lookups, responses, fills, counters, STATUS and a sweep or BIST in progress
  go on undisturbed. The reset of the slave never starts a sweep or BIST.

First cycle after each reset:

- A lookup offered in the cycle after edge R is not taken (``lkp_ready`` is
  low). The first lookup taken after the sweep misses.
- A ``frq_credit`` pulse sampled at edge R or later is counted. One sampled
  while ``rst_n`` is sampled low is ignored.
- The slave's ready outputs are high in the cycle that ends at edge A, so a
  request offered there is taken at edge A and answered normally. A request to CTRL or a counter
  in the first cycle after edge R gets SLVERR.
