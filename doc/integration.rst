Integration notes
=================

These notes are for the chip team that places ``ipw_top`` in the pipe.

Clocks
------

``clk`` is the only clock input. The block divides it by two for its
AXI4-Lite logic and forwards the divided clock on ``s_axi_aclk``. The
AXI4-Lite master must run on ``s_axi_aclk`` and time its inputs and outputs
from that pin (940 ps each way within the 1882 ps cycle). The forwarded clock
rises with every other rising edge of ``clk``, so the two are one synchronous
domain and no crossing inside the block needs a synchronizer.

``s_axi_aclk`` is low while ``rst_n`` is low. A master that needs a free-running
clock during the core reset must not use it.

Resets
------

Both resets are synchronous and active low, so ``clk`` must run while they
are asserted.

* ``rst_n`` resets the whole block. Hold it low for at least four ``clk``
  cycles. All packet state is lost and every cell is free afterwards.
* The queue manager and egress must be reset together with the core, because
  their descriptors and pointers name cells that a core reset frees. A
  release or a read for a cell from before the reset is not detected and can
  free or return another packet's cell.
* The AXI4-Lite master must be reset with the core too. It first samples a
  ready high at the fourth rising edge of ``s_axi_aclk`` after the clock
  resumes, counting the first as one.
* ``s_axi_aresetn`` resets the AXI4-Lite port alone. Packet traffic goes on,
  and the control register, counters and rewrite table keep their values.
* The rewrite table has no reset. Software writes every entry that a
  destination will use after power-up and before the first packet. The table
  keeps its contents through both resets.

Scan
----

Every flop but the clock divider is on a scan chain. ``scan_en`` high selects
shift. In shift mode ``rst_n`` must be held high, because the divider (and so
the AXI4-Lite chains) stops while ``rst_n`` is low. Chains clocked by
``clk_axi`` shift at half the rate and are at most half as long as the core
chains. There are ``2 * NUM_BANKS + 4`` chains: two in each bank and four of
the top's own.

Port timing
-----------

Every port is budgeted against the mean clock arrival at the block's
registers. Inputs are driven by a BUFx4 and outputs loaded with 10 fF.

============== ============== ============== ====================================
interface      input delay    output delay   note
============== ============== ============== ====================================
ingress        425 ps         425 ps
egress         375 ps         470 ps
queue manager  612 ps         612 ps         the queue manager's own loop takes
                                             the rest of its cycle
AXI4-Lite      940 ps         940 ps         against ``s_axi_aclk``
``rst_n``      470 ps
scan           3 ns           3 ns           shift mode at 100 MHz
============== ============== ============== ====================================

Hand-off
--------

``make handoff`` builds both levels as sign-off does, the bank through its
timing ECO and the top through its own, writes the views of the bank's late
change, and copies every level's views and frozen database into
``build/handoff``. The folder is written anew on each run. The late change
keeps the bank's outline and pins, so its files stand in ``ipw_bank/late``
under the same names.

=============================== ================================================ ====================
file                            content                                          corner or mode
=============================== ================================================ ====================
``ipw_top/ipw_top.odb``         routed top after its ECO, as frozen
``ipw_top/ipw_top.gds``         layout, with the frozen bank's layout merged in
``ipw_top/ipw_top.lef``         abstract: outline, pins and blockages
``ipw_top/ipw_top_slow.lib``    timing model                                     SS
``ipw_top/ipw_top_typ.lib``     timing model                                     TT
``ipw_top/ipw_top_fast.lib``    timing model                                     FF
``ipw_top/ipw_top.v``           netlist, banks as cells, no physical-only cells
``ipw_top/ipw_top.spef``        parasitics of the top's own nets                 SS, TT and FF
``ipw_top/ipw_top.sdc``         constraints                                      ``func`` with ``SIGNOFF_MODE=func``
``ipw_top/ipw_top_shift.sdc``   constraints                                      ``shift``
``ipw_bank/ipw_bank.odb``       routed bank after its timing ECO, as frozen
``ipw_bank/ipw_bank.gds``       layout
``ipw_bank/ipw_bank.lef``       abstract: outline, pins and blockages
``ipw_bank/ipw_bank_slow.lib``  timing model                                     SS
``ipw_bank/ipw_bank_typ.lib``   timing model                                     TT
``ipw_bank/ipw_bank_fast.lib``  timing model                                     FF
``ipw_bank/ipw_bank.v``         netlist, no physical-only cells
``ipw_bank/ipw_bank.spef``      parasitics                                       SS, TT and FF
``ipw_bank/ipw_bank.sdc``       constraints and partition budgets                ``func`` and ``shift``
``ipw_bank/late/``              the same nine files for the bank with the late   as above
                                change
``SHA256SUMS``                  checksum of every other file
=============================== ================================================ ====================

========= ================= ======== ============
corner    Liberty view      supply   temperature
========= ================= ======== ============
SS        ``*_slow.lib``    0.63 V   100 C
TT        ``*_typ.lib``     0.70 V   25 C
FF        ``*_fast.lib``    0.77 V   0 C
========= ================= ======== ============

Each routed level is extracted once. The kit's OpenRCX rules describe a
single process corner and its layer RC for estimates is one set, so the
wires have the same parasitics at every corner. Each level's one SPEF
serves SS, TT and FF, each Liberty view was written with it, and the
corners differ in the cells only. Where the late change comes without a SPEF, ``make
handoff`` extracts it as the final report does.

The Liberty views are written with no mode set, so they hold the scan arcs
beside the functional ones. The bank's SDC holds both modes, and
``SIGNOFF_MODE`` (``func`` or ``shift``) in the environment selects one. The
top's ``ipw_top.sdc`` is its ``func`` mode with ``SIGNOFF_MODE=func``. Without
``SIGNOFF_MODE`` both files give the flow's constraints, which leave
``scan_en`` free and were not signed off. Both levels' SDCs take
the reference of their port budgets from ``at_mean_arrival`` in sign-off's
``sdc.tcl``, so a tool that reads them needs that file too.

The top in the hand-off was built and timed on the frozen bank. Before the
late change replaces the frozen bank in the chip, the top has to be timed
again on the views in ``ipw_bank/late``.

Partition budgets
-----------------

The bank is built once against ``ipw_bank/ipw_bank.sdc`` and placed eight
times, so each port has one budget that holds wherever the bank stands.
Every port but ``clk`` gets a maximum of 600 ps and a minimum of 0 in both
directions and both modes. The reference is the clock pin of the bank
register whose arrival is nearest the mean of all the bank's registers. The
top clocks its own registers at that same mean (Assisi-IPW specification,
Clock insertion), so a top register's edge and the reference coincide. The
941 ps cycle then splits into 600 ps for the top, 28 ps of setup
uncertainty and 313 ps for the bank.

The top's side also carries 5% of its register's clock arrival, 21 ps of
its 415 ps at SS, because port paths get no common-path credit. The groups
that cross most of the spine need the most of the 600 ps: the write
broadcast, which the write launch sends from one end of the spine to the
banks at the other, the egress read from the east end, and the response OR
chain from the west banks to the return register in the east column. The
worst input and the worst output at SS:

======================================= ============ ============
part of the cycle (ps)                  ``wr_*``     ``rs_*``
======================================= ============ ============
derate of the top register's clock      21           21
top register, clock to output           110
top wire and logic                      409          418
top register, setup                                  21
**top side, of 600**                    **539**      **460**
clock uncertainty                       28           28
**bank side, of 313**                   **296**      **180**
left over                               78           273
======================================= ============ ============

Every group, with the top's end of its worst path and that path's run from
the bank pin:

================================ ==== === ============================ ==== ======== =========
group                            bits dir top end                      run  top side bank side
                                                                       (um) (ps)     (ps)
================================ ==== === ============================ ==== ======== =========
``wr_*``                         296  in  write launch                 425  539      296
``hw_*``                         148  in  write launch                 345  472      213
``rd_*``                         13   in  read issue, east end         415  488      213
``rel_*`` to the bank            45   in  release router, spine middle 245  320      200
``walk_in_*``, ``walk_out_free`` 10   in  ring register of the hop     115  308      198
``rst_n``                        1    in  bank reset register          355  464      189
``rs_*``                         266  out return register, east column 475  460      180
``rel_space``, ``rel_drop``      2    out drop counters                275  385      174
``walk_out_*``, ``walk_in_free`` 10   out ring register of the hop     135  161      175
``fr_*``                         32   out offer queue of the bank      145  263      210
================================ ==== === ============================ ==== ======== =========

``bank_id`` is tied at the top. ``scan_en`` is held by both modes, and the
scan ports keep the same 600 ps in shift mode, where the cycle is 10 ns.

The bank's side is measured on the signed-off bank with its SPEF, at SS in
``func`` mode, as 313 ps less the group's worst slack. The minimum of 0 ps
lets a top register on the same edge reach a bank pin at once, so each of
the bank's 519 inputs carries a hold buffer at its pin, up to 178 ps at SS
on ``wr_data``. They are most of what the inputs take of their 313 ps, and
they leave ``wr_data`` 17 ps.

The budgets assume a sharp edge at each bank input: the bank's SDC drives
its inputs with a BUFx4, and the bank's Liberty views carry scalar setup
and hold constraints and no slew limit, so a tool that times the top on
those views does not see what a slow edge costs inside the bank. Its input
cells are standard cells, held to 320 ps of slew at SS. The routed top
delivers more than that at 404 bank input pins on 208 nets (up to 1.03 ns,
on the release chain's broadcast), which only flat timing shows
(Known weaknesses; top-eco-02). Until the bank's views carry a limit, a
chip that reuses the bank should hold the slew at its pins to 320 ps.

The top's figures are estimates. The floorplan fixes the banks, the spine
and the bank pins' order, but not where the top's registers stand, so the
runs are measured from the bank pins to the registers as top-route-08
placed them. Its delays are read on that placement at SS with Steiner
wires at the RC of the spine's layers (M4 and M6 along the spine, M5
across it) and the signed-off bank's slow view. With the flow's average
layer RC instead they come out up to 18% higher, and ``wr_*`` then needs
587 ps.
