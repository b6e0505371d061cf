Assisi-IPW specification
========================

Assisi-IPW is the ingress packet writer of one pipe of a 3.2 Tb/s switch. It
takes one 256-bit cell per cycle from the ingress parser, stores each packet's
body once, striped over identical bank partitions, and writes one rewritten
copy of the header for every destination. It hands two descriptors per cycle
to the queue manager, serves egress reads by pointer with a fixed latency, and
returns a packet's cells to the free lists when its last copy is released.
The core runs at 1.0625 GHz (941 ps) in ASAP7.

The design has two levels. ``ipw_top`` holds the ingress pipeline, the
allocator, the rewrite table, the descriptor queue, release routing, the read
return and the AXI4-Lite registers. ``ipw_bank`` is one bank partition,
hardened once and placed ``NUM_BANKS`` times as ``u_bank_0`` and up. The port
and register behaviour is given in the interface document (Assisi-IPW
interface); this document describes how the design is built.

Sizes
-----

================================ ======== ====================================
quantity                         value    derivation
================================ ======== ====================================
banks (``NUM_BANKS``)            8        set after the first synthesis
body cells per bank              256      two fakeram_256x128, side by side
head slots per bank              64       one fakeram7_64x256
link words per bank              256      one fakeram7_256x32
body pointer                     11 bits  3 bank bits and 8 index bits
head pointer                     9 bits   3 bank bits and 6 index bits
largest packet                   512      16383 bytes in 32-byte cells
chain count                      6 bits   up to 32 destinations
================================ ======== ====================================

Link word
~~~~~~~~~

Each body cell owns one 32-bit link word, written with the cell.

======= ======== ===============================================
bits    field    meaning
======= ======== ===============================================
[7:0]   next     index of the next cell, in the next bank
[8]     last     the chain's last cell
[14:9]  count    chain count; meaningful in the first cell only
[25:15] chain    body pointer of the chain's first cell
[26]    first    this is the chain's first cell
[31:27] zero
======= ======== ===============================================

Partition interface
-------------------

Every ``ipw_bank`` input is registered in the partition near its pin, and
every output comes straight from a register. A partition input is budgeted to
arrive 600 ps into the cycle and an output to be used 600 ps before the next
edge, so every path between two partitions passes a top register.

=================== === ===== ==========================================================
port                dir width description
=================== === ===== ==========================================================
``clk``             in  1
``rst_n``           in  1     from a top register, one cycle after the top's own reset
``bank_id``         in  3     tied at the top
``scan_en``         in  1
``scan_in``         in  2
``scan_out``        out 2
``wr_valid``        in  1     broadcast write: one cell on the body bus
``wr_header``       in  1     the cell is a header, held in every bank; no memory write
``wr_bank``         in  3     target bank of a body write
``wr_index``        in  8     target cell
``wr_data``         in  256
``wr_next``         in  8     link word fields
``wr_first``        in  1
``wr_last``         in  1
``wr_count``        in  6
``wr_chain``        in  11
``hw_valid``        in  2     head copy lanes 0 and 1
``hw_bank``         in  6     target bank, 3 bits a lane
``hw_index``        in  12    head slot, 6 bits a lane
``hw_field``        in  128   rewrite entry, 64 bits a lane
``rd_valid``        in  1     egress read, broadcast
``rd_head``         in  1
``rd_bank``         in  3
``rd_index``        in  8
``rs_valid``        out 1     response; every bit is zero when there is none
``rs_data``         out 256
``rs_next``         out 8
``rs_last``         out 1
``rel_valid``       in  2     release lanes, broadcast
``rel_head``        in  18    head pointers, 9 bits a lane
``rel_chain``       in  22    chain pointers, 11 bits a lane
``rel_nobody``      in  2
``rel_merge``       in  1     both lanes name one chain: lane 0 decrements by two
``rel_space``       out 1     the count queue can take the releases in flight
``rel_drop``        out 1     one release dropped
``walk_in_valid``   in  1     walk token from the previous bank
``walk_in_index``   in  8
``walk_in_free``    out 1     one walk buffer place freed, to the previous bank
``walk_out_valid``  out 1     walk token to the next bank
``walk_out_index``  out 8
``walk_out_free``   in  1     one place freed in the next bank's walk buffer
``fr_body_valid``   out 1     one free body cell offered to the allocator
``fr_body_index``   out 8
``fr_head_valid``   out 1     one free head slot offered
``fr_head_index``   out 6
``fr_body_count``   out 9     body cells that hold no packet data
``fr_head_count``   out 7     head slots that hold no copy
=================== === ===== ==========================================================

Bank timing
~~~~~~~~~~~

In the table, the inputs are registered at edge t.

=================== ==================================================================
operation           timing
=================== ==================================================================
body write          body and link memories written at t + 1
header              header register loaded at t + 1
head copy           head memory written at t + 1; data is the header with bits
                    [63:0] replaced by the lane's field. A lane that comes with its
                    header in the same input cycle takes that header
egress read         memory read at t + 1, ``rs_*`` registered at t + 2 and driven for
                    one cycle
release             head slot freed at t + 1; the count part enters the count queue
                    at t + 1
=================== ==================================================================

The link memory has one port. Each cycle it serves the first of: the body
write, the egress read, the pending count write-back, a new count read, a walk
read. The top never sends an egress read for a memory that a write takes in
the same slot, so body writes and egress reads both keep their fixed latency.

Count unit
~~~~~~~~~~

The count unit handles one count operation at a time. It reads the chain's
first link word, and in the cycle that the data returns it checks the word,
decrements the count by one or two, and tests for zero. The result is held in a
write-back register, which takes the first link slot that no write or egress
read uses. No new count read starts while a write-back is pending, so a count
read always sees the previous write-back. A release of the chain whose
write-back is still held takes its decrement straight from the held word, so a
multicast burst of one chain runs at one queue entry a cycle (two releases
when the top has merged a pair) without a link read for each. This path
(SRAM data, pointer compare, decrement, zero test, write mux, register) is the
bank's critical one-cycle path, and the count unit stands beside the link
macro's pin edge.

A release is dropped and counted when its chain's first cell holds no
packet data (it is free, or offered but not yet written), or when the link
word read is not a first cell of that chain. When the
count reaches zero the write-back is skipped, the first cell is freed, and a
walk token for the next cell goes to the next bank, unless the first cell is
the last.

Releases wait in two queues of 12, one for each release lane, popped in turn.
``rel_space`` is registered high only while each queue, counting the release
in the input register, holds at most 5 entries. Seven places a lane then stay
free for the releases that can still arrive after ``rel_space`` falls: the one
on the wire, the one launched at the edge where it falls, and up to five more
that the top launches before it sees the change.

Walk unit and ring
~~~~~~~~~~~~~~~~~~

A walk token names a cell in the receiving bank. The walk unit reads that
cell's link word and, in the cycle that the read returns, frees the cell and
sends the next token, unless the cell is the last. A cell is never freed before
its link word has been read, so it cannot be reallocated and overwritten while
the walk still needs it.

Each bank has a walk buffer of four places. The sender keeps a credit for each
place in the next bank, counting tokens in flight. A token already in the ring
has priority on a bank's ring output, and the count unit starts a new walk only
with two credits. One place then always stays free for tokens in the ring, so
the ring cannot deadlock. The ring follows the floorplan: banks 0 to 3 run west
to east along the north row, banks 4 to 7 east to west along the south row, and
each hop passes one top register.

Free lists
~~~~~~~~~~

Each bank keeps a 256-bit body bitmap and a 64-bit head bitmap in flops. A set
bit is a cell that is free and not yet offered. Each cycle the bank offers its
lowest free index of each kind on ``fr_*``, as long as fewer than four of its
offers are still unwritten. An offer counts as written when a write to that
cell reaches the bank's input register. The top keeps the offers of each bank
in a four-entry queue, so the allocator never waits on a round trip. The
scheduler keeps its own copy of each queue's valid bits, updated from the
queue's registered offer and from its own pop, and decides from that copy;
the queue takes the pop through a register one cycle later and shows the
entry behind the popped one until it has shifted. A popped offer stays
unwritten until its write reaches the bank, at least two cycles after the
pop, so the queue still never holds more than four entries.

Size and floorplan
------------------

The planned size was 20,000 cells a bank and 13,000 of the top's own, about
173,000 as placed with eight banks. The first synthesis gave 9,479 cells a
bank and 27,520 at the top, and the placed databases hold 13,003 cells a bank
(taps included) and 38,948 at the top, so the design is about 143,000 cells
as placed. Six banks would give about 117,000, so ``NUM_BANKS`` stays 8, and
the planned size is corrected to about 143,000 cells. Nothing was added or
removed to move the count.

========================== ===================== ===========================
item                       value                 derivation
========================== ===================== ===========================
bank core                  110.1 x 107.7 um      53% utilization of cells,
                                                 taps and the 4,716 um2 of
                                                 macros; the 84 um body
                                                 macros set the height
bank die                   112.2 x 109.9 um      core plus rails and halo
bank pins                  832, south edge       M3 and M5, 0.132 um pitch
spine                      59.4 um               1,140 long wires at 60% of
                                                 M4 and M6 need 52 um, and
                                                 12% for straps and vias
channels                   10.5 um               plain, no rows
end columns                about 26 um           ingress and egress logic
top die                    535.7 x 281.3 um      four banks, three channels
                                                 and two columns wide; two
                                                 banks and the spine tall
========================== ===================== ===========================

The north row (``u_bank_0`` to ``u_bank_3``, west to east) is placed R0 and
the south row (``u_bank_4`` to ``u_bank_7``, east to west) MX, so every bank's
pins face the spine and the walk ring runs between neighbours.

The top's logic is placed mostly without regions. Held in the west column,
the ingress pipeline stretched the scheduler's one-cycle loop through all
eight offer queues, and the rewrite table stretched the AXI4-Lite table read,
to -1,077 and -1,178 ps, against -319 ps with no region. The scheduler and
the offer queues are left to placement, which spreads the scheduler over
about 400 um of the spine (top-route-13). An inclusive region for them in
the spine's west half stopped timing-driven global placement inside OpenSTA
at its 40% and 50% passes and made it diverge at 60%, so it was dropped.

Two regions remain. The descriptor output stage stands in an inclusive
region at the spine's north edge under the queue manager's descriptor pins.

The other is a fence of 48.4 x 8.1 um for the AXI4-Lite logic at the
south side of the spine's centre, above the AXI4-Lite pins, which straddle
``clk`` and ``rst_n`` at the middle of the south edge. The clock divider
stands just north of it, beside the ``clk`` entry. Without them, global
placement pushed the AXI4-Lite control logic, the divider and the port
buffers out over the south banks' edge into the die's south-west corner, and
``clk_axi`` reached its registers 600 ps after ``clk`` (runs/top-route-04.rst).
The tree step clocks the divider from the ``clk`` port through a buffer of
its own and delays ``clk_axi`` until its registers' mean arrival is within
12 ps of ``clk``'s at SS. The divider's flop is therefore clocked about
220 ps ahead of the core's mean arrival, from which the ``rst_n`` budget
counts, so its reset gate takes ``rst_n`` through a buffer of its own beside
it. Through the reset's buffer tree that path missed by 89.8 ps at SS at
closing-01.

The top's supply grid runs from the rails on M1 and M2 through M5 and M6
straps at 10.8 um to M7 pairs at 10.8 um, which also reach the banks' M6
supply pins, and to M8 and M9 pairs of 2 um straps. Each rail has a bump
every 40 um in both directions on its M9 straps. The M8 and M9 pairs repeat
every 6.67 um, a sixth of the bump pitch, since at a quarter the top dropped
2.30% at the west banks' pins at closing-01 against its 2.0% share, and 2 um
is the widest strap that the rules allow.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit ``0c806c5``, whose last change was the
descriptor output stage. From here on an RTL change needs a reason from a
report, a review or a failing test, and the commit that makes it names that
reason. The outlines and placed cell counts at the freeze are these:

============ ===================== ===================== =================
level        die                   core                  cells as placed
============ ===================== ===================== =================
``ipw_bank`` 112.21 x 109.89 um    110.05 x 107.73 um    13,003
             (12,331 um2)          (11,856 um2)
``ipw_top``  535.68 x 281.34 um    532.22 x 279.18 um    38,980 and 8
             (150,709 um2)         (148,586 um2)         banks
============ ===================== ===================== =================

Cells include taps and end caps (1,748 in the bank, 6,007 at the top) and
the scan flops, and leave out the macros. The whole design holds 143,004
cells as placed. The top's setup misses (up to -1.1 ns after the tree, on
the scheduler's loop through the offer queues and on the AXI4-Lite read from
``clk_axi`` into ``clk``) are the open reason for the next RTL change.

Changes after the freeze, each with its reason:

* ``e2a7a49``: the read return's OR stages became a module of their own,
  one a column, with the same function. Synthesis had merged the chain into
  one eight-input OR a bit, and the return then crossed the middle of the
  spine about 900 times, where the top's global routing overflowed
  (runs/top-route-02.rst).
* The AXI4-Lite read takes one more ``clk_axi`` cycle. The core copies the
  read address, and the rewrite table's row select decoded from it, on the
  ``clk`` edge where ``clk_axi`` falls, and loads the read register on the
  next ``clk_axi`` edge; the AXI4-Lite side takes the data one cycle later.
  Every path of the read is then one ``clk`` cycle from a register. With one
  corner loaded, as sign-off times it, the read from the AXI4-Lite address
  flops through the table's 32-row multiplexer into the read register had
  missed by 1.2 ns on the routed top of top-route-03, and still by 313 ps
  after the tree and its repair once ``clk_axi`` was balanced against
  ``clk`` (runs/top-route-04.rst).
* The scheduler decides from its own copy of the sixteen offer queues' valid
  bits, and the queues take its pops one cycle later, with the same function
  cycle for cycle. The scheduler's loop had run from the queues' valid flops,
  spread along the spine, through the decision and back into every queue's
  entries in one cycle: -395 ps placed and -68 ps after global routing and
  repair on top-route-04, the largest group of the top's misses
  (runs/top-route-04.rst).
* The ingress keeps its cells in a three-entry queue with a small head
  register for the scheduler's decision fields, in place of the two-entry
  skid buffer and the full head register, and the descriptor queue works
  out its room and reservation count for each value of the scheduler's
  reservation ahead of it, both with the same function cycle for cycle.
  With the offer change and placement's own repair the top placed at
  -47.1 ps, on the scheduler's take, which loaded about 900 flops of the
  skid buffer and head register, and on its reservation into the
  descriptor queue's room flag (top-route-05).
* The descriptor output stage takes ``qm_desc_ready`` in the last gate before
  each output register, with the held and next pairs selected ahead of it,
  and the spare's valid alike, with the same function cycle for cycle. As an
  enable (ready or no valid pair) Yosys put the ready two complex gates
  before the flops; the stage's input side was the worst path after global
  routing on top-route-05 (-62.9 ps).
* The scheduler's last-cell flag is a flop that follows the remaining count
  (set where the count is loaded with one cell, or steps down from two),
  with the same function cycle for cycle, so that the count's compare leaves
  the loop from the decision into the offer pops, the worst placed path of
  top-route-06 (-116.6 ps).
* The descriptor queue's entries are a packed array, with the same
  function cycle for cycle. As an unpacked array synthesis took them for a
  memory and rebuilt it with words paired, and sign-off's comparison of
  the final netlist with the RTL (``rtl``) found 366 registers without a
  counterpart by name (top-signoff-03).
* The descriptor output stage's data registers take whether a pair is held
  from eight copies of ``qm_desc_valid[0]``'s register, one for each ten
  bits, with the same function cycle for cycle. With one copy, the ready's
  enable gate drove all 80 data registers through three levels of repair
  buffers, 251 ps of the 276 that its port budget leaves, and the stage
  missed by about 40 ps whichever way its clock moved (top-route-09). A
  queue of two slots with a multiplexer at the port, tried first, cut the
  ready's path but added two gates to the output side, which had no more
  to give (-129 ps on ``qm_desc_valid`` placed, top-route-10).

Top pipeline
------------

Ingress and write schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress input register feeds a three-entry queue whose oldest entry is
the cell that the scheduler works from, so that ``in_ready`` is a register.
The scheduler's decision fields (start and end of packet, drop, no body,
multicast, body cell count, destinations) are worked out on the way into the
queue and kept again in a small head register; the cell's data and byte
count are read from the queue. A take moves the read pointer and loads the
head register only, and the queue is written whatever the take does. The
scheduler takes one cell a cycle from it and fixes what the body bus and the
two head lanes carry two cycles before the write is launched. The header goes on the body bus in its own cycle, with the
first two head copies. Each body cell takes the index of the next cell of the
chain from the next bank's offer queue, so the link word is complete when the
cell is written. The chain's first index is taken in the header cycle.

The schedule register sends the banks that each launch will write to the east
end, where they are registered one cycle before the launch. The east input
stage does not launch an egress read into a bank macro that a write takes in
the same slot.

Descriptors
~~~~~~~~~~~

Each head copy makes a descriptor when it is launched. Descriptors wait in a
queue of 40 until their packet's last body write has been launched, then leave
two a cycle through the north output stage. The descriptors of a closed
packet go to the release router instead. A packet's places are reserved
when its copies are scheduled, and 32 of them can wait for one packet's
last body cell while the next packet reserves the other 8, so that a packet
to every destination behind another keeps two copies a cycle.

The output stage holds the output registers and one spare pair beside them,
under the queue-manager pins. ``qm_desc_ready`` only enables the output
registers and sets the spare's valid, so it crosses the 115 um of M7 into one
gate level. The output registers learn whether a pair is held from eight
copies of the first lane's valid, so that the ready meets eight enable gates
and each of them ten multiplexers. The queue hands a pair over whenever the
spare is empty, and the spare catches it when the output registers are held.
A pair that finds the output registers free goes straight into them, so the
stage adds no latency.

Release routing
~~~~~~~~~~~~~~~

Releases enter through an input register and a skid buffer. The router takes
up to two a cycle, merges two that name one chain, and launches them to all
banks once the chain's bank reports space. Descriptors of a closed packet are
routed the same way. When a closed packet's pair and a queue-manager pair
both wait, they take turns at each launch, so neither waits without bound.

Read return
~~~~~~~~~~~

An egress read passes six registers: the east input register, the bank's input
register, the SRAM, the bank's output register, the return register after the
OR of the banks' responses, and the east output register. Banks drive zeros
when idle, so the return is an OR chained column by column towards the east.
Each column's stage east of the first is a module of its own
(``ipw_read_column``), which synthesis keeps, so that the chain stays one
stage beside each bank column and crosses the spine once a bit.

Clocks and resets
-----------------

============== ==================================== ============= =============
clock          source                               func          shift
============== ==================================== ============= =============
``clk``        port                                 941 ps        10 ns
``clk_axi``    divider output, on the buffer after  1882 ps       20 ns
               the divider register
``s_axi_aclk`` ``clk_axi`` forwarded to the port    1882 ps       20 ns
============== ==================================== ============= =============

``clk_axi`` is generated from ``clk``, so the two form one synchronous domain
and no crossing needs a synchronizer. The divider is not on a scan chain and
runs in shift mode.

Resets are synchronous and active low. ``rst_n`` resets the core and holds the
divider, so ``clk_axi`` and ``s_axi_aclk`` stop low during a core reset. The
port ready flops clear from ``rst_n`` directly; the logic behind them resets
from a registered copy one cycle later, and the banks from a further register.
The readies rise once the banks are out of reset.

The AXI4-Lite domain resets from ``s_axi_aresetn`` or from a core-domain hold
that covers its first two cycles after the clock resumes. The registers that
the AXI4-Lite logic reads and writes (``CTRL``, counters and the rewrite
table) are core-domain flops, so an AXI4-Lite reset alone leaves them as they
are. The AXI4-Lite readies and response valids are gated low by a core-domain
flop that ``rst_n`` clears at once and that is set again when the AXI4-Lite
hold ends.

Modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1,
``rst_n`` = 1).

Clock insertion
~~~~~~~~~~~~~~~

Every register of the top and of the eight banks is clocked at one mean
arrival, which is also the reference of every port budget. Port paths get no
common-path credit, so the 5% derate takes 5% of that arrival on each side of
a port register, and the arrival is kept as short as the banks allow. The
budget at SS, from top-route-11:

================================ ============ =================================
part                             SS           how it is set
================================ ============ =================================
``clk`` port to the bank pins    221 ps       trunk of seven SLVT BUFx16f: port,
                                              spine, one buffer a side, one tap
                                              a column
bank pin to the bank's registers 148-260 ps,  the signed-off bank's own tree
                                 mid 193 ps   (its slow view)
banks' registers, mean           about 414 ps sum of the two above
top's registers                  350-429 ps,  SLVT buffers, the builder's own
                                 mean 410 ps  clustering
delay ahead of the top's trees   none         added only while the top's mean
                                              is more than 12 ps before the
                                              banks'
================================ ============ =================================

The banks therefore set the arrival. With LVT buffers the top's tree put its
registers at 435 ps before repair and about 470 ps after global routing, and
the trunk of LVT BUFx12 reached the bank pins at 276 ps, so both levels came
at about 470 ps, where the derate took about 24 ps a side; it now takes
about 21. A tree of larger clusters reached 309 ps on its own but spread the
registers over about 185 ps, which cost more than the derate saved
(runs/top-route-10.rst).

Late change
-----------

After both levels close, a change is expected that holds a count decrement
while the write of its chain's last body cell is still in the bank's write
pipeline. It compares each count operation's chain with the body writes in
flight and holds the write-back until the matching write retires, beside the
link macro in the partition. It will be taken as an ECO on the closed
database, with the partition's outline and pins unchanged.

One rule is fixed now. When the write that a count operation waits for is to
the chain's first cell (a packet with B = 1, whose last body cell is also its
first), the count read is discarded and repeated after the write retires,
because that write sets the count that the read would otherwise overwrite.
The hazard run of the late change releases packets with B = 1 as well as
longer ones.

The change is built as patches on the frozen sources and taken into the
routed bank as an ECO, with its own sign-off configuration. In this bank no count read of a cell starts before the
used map marks the cell, so with B = 1 the check itself waits. It neither
reads nor drops while the write is in the input register, and it is taken
again once the write has retired. Longer chains need no hold here, since
their first cell is written before the last and a walk reaches the last cell
several cycles after its write. The change, its hazard run and what it
leaves open are given in the Assisi-IPW late change document.
