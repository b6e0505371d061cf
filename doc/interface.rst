Assisi-IPW interface
====================

This document gives what is seen at the ports and registers of ``ipw_top``.
It is written so that a testbench can be built from it alone. Cycle numbers
count rising edges of ``clk``: a transfer "in cycle t" is sampled at the edge
that ends cycle t.

Terms
-----

A packet arrives as a header cell followed by B body cells. Every cell is
256 bits (32 bytes). The header carries the byte count and the destination set
on the sideband, so::

    B = (bytes - 1) >> 5          for bytes from 1 to 16383
    D = number of ones in dest

A packet with B = 0 is a one-cell packet and has no chain. Body cells are
stored once, striped over the banks and linked in a chain. The header is
stored once for every destination, as a head copy whose bits [63:0] are
replaced by that destination's rewrite entry.

Each packet holds the ingress for ``max(B + 1, ceil(D / 2))`` cycles. This is
the rate that the design sustains while every bank has free cells, the queue
manager takes descriptors, and the releases of the chains that start in each
bank stay within that bank's count rate (Releases). A stream of packets whose
B is a multiple of ``NUM_BANKS`` starts every chain in one bank.

Pointers
~~~~~~~~

``NUM_BANKS`` is 8 in this design (the accepted values are 6 and 8). Bank
``b`` holds body cells 0 to 255 and head slots 0 to 63.

============== ====== ==============================================
pointer        width  layout
============== ====== ==============================================
body pointer   11     ``{bank[2:0], index[7:0]}``
head pointer   9      ``{bank[2:0], index[5:0]}``
read pointer   12     ``{head, bank[2:0], index[7:0]}``; for a head read
                      ``index[7:6]`` is zero
============== ====== ==============================================

Body cell k of a packet (k from 0) lies in bank ``(s + k) mod NUM_BANKS``,
where s continues from the previous packet's stripe and is 0 after a core
reset. The next cell of a chain is therefore always in the next bank, and
``eg_rsp_next`` gives it as a full body pointer.

Ports
-----

Every input is sampled on the rising edge of ``clk`` except the AXI4-Lite
inputs, which are sampled on the rising edge of ``s_axi_aclk``. Every
output changes only after a rising edge of its clock. Per-lane fields are
packed with lane 0 in the low bits.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

======================== === ===== ================================================
port                     dir width description
======================== === ===== ================================================
``clk``                  in  1     core clock, 941 ps
``rst_n``                in  1     core reset, synchronous, active low
``scan_en``              in  1     scan shift enable; 0 in functional mode
``scan_in``              in  20    scan chain inputs (``2 * NUM_BANKS + 4``)
``scan_out``             out 20    scan chain outputs
======================== === ===== ================================================

Ingress (west)
~~~~~~~~~~~~~~

======================== === ===== ================================================
port                     dir width description
======================== === ===== ================================================
``in_valid``             in  1     a cell is offered
``in_ready``             out 1     the cell is taken when both are high
``in_data``              in  256   cell data
``in_sop``               in  1     first cell of a packet (the header)
``in_eop``               in  1     last cell of a packet
``in_bytes``             in  14    byte count, read with ``in_sop`` only
``in_dest``              in  32    destination set, read with ``in_sop`` only
======================== === ===== ================================================

``in_ready`` may fall at any cycle, inside a packet too. The parser may pause
between any two cells.

Egress (east)
~~~~~~~~~~~~~

======================== === ===== ================================================
port                     dir width description
======================== === ===== ================================================
``eg_req_valid``         in  1     a read request is offered
``eg_req_ready``         out 1     the request is taken when both are high
``eg_req_ptr``           in  12    read pointer
``eg_rsp_valid``         out 1     a response is presented for exactly one cycle
``eg_rsp_data``          out 256   cell data
``eg_rsp_next``          out 11    body pointer of the next cell of the chain
``eg_rsp_last``          out 1     this body cell is the last of its chain
======================== === ===== ================================================

Responses come in request order and cannot be held off. Egress must take one
every cycle.

Queue manager (north)
~~~~~~~~~~~~~~~~~~~~~

========================= === ===== ===============================================
port                      dir width description
========================= === ===== ===============================================
``qm_desc_valid``         out 2     descriptor lanes 0 and 1
``qm_desc_ready``         in  1     both lanes are taken when ready is high
``qm_desc_dest``          out 10    destination number, 5 bits a lane
``qm_desc_head``          out 18    head pointer of the copy, 9 bits a lane
``qm_desc_chain``         out 22    body pointer of the chain's first cell
``qm_desc_nobody``        out 2     the packet has no body (B = 0)
``qm_desc_bytes``         out 28    byte count, 14 bits a lane
``qm_rel_valid``          in  2     release lanes 0 and 1
``qm_rel_ready``          out 1     both lanes are taken when ready is high
``qm_rel_head``           in  18    head pointer of the released copy
``qm_rel_chain``          in  22    chain's first cell, as in the descriptor
``qm_rel_nobody``         in  2     no-body flag, as in the descriptor
========================= === ===== ===============================================

A descriptor lane is transferred when its valid and ``qm_desc_ready`` are both
high. Lane 1 is valid only when lane 0 is. A pair that is not taken stays on
the port unchanged, valids and fields of every valid lane, until the cycle in
which it is taken, and each descriptor is presented until taken exactly once.
``qm_desc_chain`` is zero when ``qm_desc_nobody`` is set. The release lanes follow the same rule, and
release lane 1 may be valid alone.

AXI4-Lite (south)
~~~~~~~~~~~~~~~~~

======================== === ===== ================================================
port                     dir width description
======================== === ===== ================================================
``s_axi_aclk``           out 1     ``clk`` divided by two, forwarded to the master
``s_axi_aresetn``        in  1     AXI4-Lite reset, synchronous, active low
``s_axi_awvalid``        in  1
``s_axi_awready``        out 1
``s_axi_awaddr``         in  12    byte address
``s_axi_wvalid``         in  1
``s_axi_wready``         out 1
``s_axi_wdata``          in  32
``s_axi_wstrb``          in  4
``s_axi_bvalid``         out 1
``s_axi_bready``         in  1
``s_axi_bresp``          out 2     ``OKAY`` (0) or ``SLVERR`` (2)
``s_axi_arvalid``        in  1
``s_axi_arready``        out 1
``s_axi_araddr``         in  12    byte address
``s_axi_rvalid``         out 1
``s_axi_rready``         in  1
``s_axi_rdata``          out 32
``s_axi_rresp``          out 2     ``OKAY`` (0) or ``SLVERR`` (2)
======================== === ===== ================================================

The AXI4-Lite port has no protection inputs. The block takes one write and one
read at a time: ``s_axi_awready`` and ``s_axi_wready`` stay low from the
acceptance of a write until its response has been taken, and
``s_axi_arready`` stays low until the read data has been taken. The address
and the data of a write may be accepted in either order. A register is
written in the ``s_axi_aclk`` cycle after both have been accepted, and
``s_axi_bvalid`` rises in the same cycle. ``s_axi_rvalid`` rises with the
read data on the second ``s_axi_aclk`` edge after the one that accepts the
read address.

Ingress behaviour
-----------------

Normal packets
~~~~~~~~~~~~~~

A header (``in_sop`` high) opens a packet. The packet ends with its B-th body
cell. ``in_eop`` is expected on that cell. The packet's body cells are written
to consecutive banks, starting at the bank that follows the previous packet's
last body cell. A bank that has no free body cell holds the ingress until it
has one. No bank is ever skipped.

For each destination d in the set, in increasing order, the header is stored
as a head copy. Copies go to banks in a rotation of their own, which starts at
bank 0 after a core reset and carries on from packet to packet: each copy goes
to the first bank after the previous copy's bank, in bank order, that has a
free head slot ready. While every bank has at least eight free head slots,
consecutive copies therefore go to consecutive banks. Each copy gives one
descriptor. Bits [63:0] of each copy are the 64-bit rewrite entry d, and bits
[255:64] are the header as received.

The chain's first cell holds the chain count, which starts at D.

Descriptors
~~~~~~~~~~~

Descriptors leave in packet order and, inside a packet, in increasing
destination order, two per cycle. A pair can hold the last descriptor of one
packet and the first of the next. A packet's descriptors are transferred no
earlier than the edge at which its last body cell is written into its bank,
so a release or an egress read can never reach a chain whose cells are still
to arrive. For a one-cell packet the same holds for its header.
A descriptor holds the destination, the head pointer of its copy, the chain's
first cell, the no-body flag and the byte count.

Drops and errors
~~~~~~~~~~~~~~~~

================================= =============================================== =================
case                              outcome                                         counter
================================= =============================================== =================
empty destination set, or         the header and every cell up to ``in_eop`` or    ``DROP_EMPTY``
``in_bytes`` of zero              the next header are taken and discarded          (one a packet)
a cell without ``in_sop`` while   the cell is taken and discarded                  ``DROP_ORPHAN``
no packet is open                                                                  (one a cell)
``in_eop`` before the B-th body   the packet is closed: its chain is ended with    ``DROP_TRUNC``
cell, or a header before it       the last flag on one more cell of zero data,     (one a packet)
                                  its head copies are written, and its
                                  descriptors are released inside the block
                                  instead of leaving. No descriptor of the
                                  packet reaches the queue manager. A header
                                  that closes a packet starts the next one.
B-th body cell without            the packet ends there as normal, and the        ``DROP_ORPHAN``
``in_eop``                        following cells until a header are orphans      (one a cell)
================================= =============================================== =================

A closed packet's cells and head slots return to the free lists like those of
any packet whose copies have all been released.

Egress reads
------------

A request is taken when ``eg_req_valid`` and ``eg_req_ready`` are both high.
Its response appears exactly six cycles later when no other request waits
ahead of it and its memory is not written in its slot: a request taken in cycle
t gives ``eg_rsp_valid`` in cycle t + 6. A read whose memory is written in its
slot waits until the memory is free, and requests behind it wait too, so the
response to any request comes at least six cycles after it and never before
the response to an earlier request. A body read waits at most one cycle. A
head read waits one cycle for each consecutive cycle in which its bank takes a
head copy. A bank takes copies in consecutive cycles only when the rotation
comes back to it after at most two copies to other banks, which can happen
while three banks or fewer have a free head slot ready. A bank takes at most four
copies in any eight cycles, and a head read therefore waits at most four
cycles.

============================ ============================================================
read                         response
============================ ============================================================
body read                    the cell's data; ``eg_rsp_next`` gives the next cell's body
                             pointer and ``eg_rsp_last`` is set on a chain's last cell
head read                    the head copy's data; ``eg_rsp_next`` and ``eg_rsp_last``
                             are zero
pointer outside the buffer   zero data, next and last, at the same latency, counted in
(bank of ``NUM_BANKS`` or    ``BAD_POINTER``
above, or a head read with
``index[7:6]`` not zero)
============================ ============================================================

A read of a cell that is free, or of a chain's last cell's next pointer, gives
whatever the memory holds. ``eg_rsp_next`` of a last cell is not defined.

Ordering on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

================================================== ===============================================
requests that meet                                 outcome
================================================== ===============================================
body write and egress read on one bank's body      the write goes first and the read waits one
memories in the same slot                          cycle, with every request behind it
head copy write and egress head read on one bank   as above
two head copies in one cycle                       always in two different banks
a release and a walk on one link word              cannot meet: a walk reads a cell's link word
                                                   only after the chain count has reached zero,
                                                   and a cell is freed only in the cycle that its
                                                   link word has been read
two releases of one chain in one cycle             one decrement by two
a release and the count write-back of the same     the bank handles one count operation at a
chain                                              time, and the next count read starts only
                                                   after the previous write-back has been written
an AXI4-Lite commit of rewrite entry d and a head  the copy carries the whole old entry or the
copy for destination d                             whole new entry, never half of each; copies
                                                   scheduled after the write response carry the
                                                   new entry
a read and a write of the same cell                a read that reaches the memory after the write
                                                   sees the new data; egress is expected to read
                                                   only cells named by descriptors it holds
================================================== ===============================================

Releases
--------

A release frees one head copy and decrements the count of the chain that it
names. The head slot is free again once the release has reached its bank.
When the count reaches zero, the chain's cells return to the free lists one
by one, following the chain from bank to bank. A release with the no-body flag
frees its head copy only.

The bank that holds a chain's first cell counts its releases. A bank takes at
most one count operation every three cycles. Two releases of one chain in one
pair are one operation, and a release of the chain whose write-back is still
held adds one cycle to that operation. A pair is launched to the banks only
when the bank of each of its chains has space for it. While a pair waits, the
pairs behind it wait too and ``qm_rel_ready`` falls, whatever banks they name.

A release whose chain's first cell holds no packet data, or whose chain
pointer does not name a chain's first cell, changes no count and is counted in
``DROP_RELEASE``. Its head copy is still freed. A release that names a head
slot that is already free has no effect on that slot.

A chain count that would go below zero is taken as zero.

Registers
---------

Registers are 32 bits wide at word addresses. Address bits [1:0] are not
decoded. Reserved bits read as zero.
A write with any strobe bit low, or to a read-only or unmapped address, has no
effect and gets ``SLVERR``. A read of an unmapped address gives zero and
``SLVERR``.

=========== ================== ====== =====================================================
address     name               access fields
=========== ================== ====== =====================================================
0x000       ``ID``             RO     [31:16] 0x4950, [15:8] version 1, [7:0] ``NUM_BANKS``
0x004       ``CTRL``           RW     [0] ingress enable (reset 1); [1] write 1 to clear
                                      the counters, reads 0
0x008       ``STATUS``         RO     [0] core ready; [1] packet open at ingress;
                                      [2] descriptor queue empty; [3] release queue empty
0x010       ``DROP_EMPTY``     RO     [15:0] packets dropped for an empty set or no bytes
0x014       ``DROP_ORPHAN``    RO     [15:0] cells taken outside a packet
0x018       ``DROP_TRUNC``     RO     [15:0] packets closed early
0x01C       ``DROP_RELEASE``   RO     [15:0] releases dropped in the banks
0x020       ``BAD_POINTER``    RO     [15:0] egress reads outside the buffer
0x040+4b    ``FREE[b]``        RO     [8:0] free body cells of bank b, [22:16] free head
                                      slots, for b from 0 to 7 (0x040 to 0x05C); zero
                                      for b of ``NUM_BANKS`` or above
0x100+8d    ``REWRITE_LO[d]``  RW     write: bits [31:0] into the staging register; read:
                                      bits [31:0] of entry d
0x104+8d    ``REWRITE_HI[d]``  RW     write: entry d becomes {data, staging register} in
                                      one cycle; read: bits [63:32] of entry d
=========== ================== ====== =====================================================

The counters saturate at 0xFFFF and clear on a core reset or a write of
``CTRL[1]``. ``FREE[b]`` counts cells that hold no packet data, including
those that the bank has offered to the allocator but that are not yet
written.

``STATUS[1]``, ``DROP_EMPTY``, ``DROP_ORPHAN`` and ``DROP_TRUNC`` follow a cell
when it leaves the block's ingress queue, which can be many cycles after the
port took it while the ingress is held. A packet that is being dropped is not
open.

With ingress enable low, ``in_ready`` stays low, and a packet that is open
continues when the enable is set again. ``in_ready`` follows a write of
``CTRL[0]`` from the second ``clk`` edge after the ``s_axi_aclk`` edge that
accepts the write, so at most two more cells are taken after a write that
clears the enable.

The rewrite table and its staging register have no reset. Software writes every
entry that a destination will use before the first packet.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` low resets the whole block. ``in_ready``, ``eg_req_ready`` and
``qm_rel_ready`` are low from the first edge that samples ``rst_n`` low.
A transfer taken at that edge is lost with the rest of the block's state.
``s_axi_aclk`` stops low while ``rst_n`` is low. Every cell and head slot is
free after the reset, and the counters are zero. The rewrite table keeps its
contents.

The readies rise again within 8 cycles of the first edge that samples
``rst_n`` high, and not before the banks are out of reset. No descriptor or
response is presented during the reset or before the readies rise.

The AXI4-Lite logic is held in reset after the clock resumes, whatever
``s_axi_aresetn`` does. ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the
first edge that samples ``rst_n`` low until that hold has ended, so a
transfer that the master started before or during the core reset is never
accepted by logic in reset. The master first samples a ready high at
the fourth rising edge of ``s_axi_aclk`` after the clock resumes, counting the
first as one.

The queue manager and egress must be reset with the core, because their
pointers name cells that a core reset frees.

AXI4-Lite reset
~~~~~~~~~~~~~~~

``s_axi_aresetn`` low resets the AXI4-Lite interface alone. The readies and
response valids are low from the first ``s_axi_aclk`` edge that samples it low
until the first edge that samples it high. A write whose address and data had
both been accepted before that edge is committed; its response is not given.
``CTRL``, the counters and the rewrite table keep their values, and ingress,
egress and the queue manager links go on without a pause.
