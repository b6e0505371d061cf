Late change 01: the hazard run and the patched bank's synthesis
===============================================================

This run takes the late change's patches through the bench and through the
bank's synthesis. The RTL patch is that of ``58c471c`` and the bench and
model patch that of ``6da1046``, both unchanged since. Every target ran from
a clean ``build/eco`` at ``4d74a14`` with three cores, as
``make -f Makefile -f mk/eco.mk TARGET``.

Targets
-------

========================= ================================================ =======
target                    result                                           time
========================= ================================================ =======
``eco-rtl``               both patches apply, with fuzz off                0.0 s
``eco-hazard-frozen``     the hazard run fails on the frozen RTL in round  34 s
                          5, as the target expects
``eco-hazard``            13 of 13 runs pass on the patched copy           34 s
``eco-trace``             both traces written                              61 s
``eco-registers``         38 registers and register groups                 0.6 s
``eco-synth``             the patched bank synthesizes, 10,440 cells       85 s
``eco-synth``, frozen RTL 10,495 cells                                     99 s
``eco-rtl-bad``           a patch made against older sources fails to      0.0 s
                          apply, as expected
``eco-hazard-frozen-bad`` the frozen check fails on the fixed RTL, as      34 s
                          expected
========================= ================================================ =======

The builds take nearly all of the bench targets' time. The twelve existing
runs print the same lines on the patched copy as on the frozen RTL, and did
so on seeds 2 and 3 as well. The hazard run passed on the patched copy and
failed on the frozen RTL in the same way on seeds 1 to 7.

Frozen RTL
----------

Rounds 0 to 4 pass. Round 5 packs a packet with B = 1 and D = 2 into chain
``0x600`` and sends the count part of one copy five cycles before the
descriptor. Bank 6's trace::

    TRACE tick 1652 bank 6: release of chain 0x600 into lane queue 0
    TRACE tick 1654 bank 6: last body cell of chain 0x600 in the write input register, bank 6 index 0x00, first 1 count 2
    TRACE tick 1654 bank 6: operation on index 0x00: first cell not marked used, its write in the input register
    TRACE tick 1655 bank 6: release dropped
    TRACE tick 1669 bank 6: release of chain 0x600 into lane queue 0
    TRACE tick 1671 bank 6: operation on index 0x00: count read
    TRACE tick 1672 bank 6: read returns count 2, first 1 last 1 chain 0x600
    TRACE tick 1673 bank 6: write-back of count 1

The release is taken at tick 1649, and the descriptors at tick 1654, the
cycle in which the chain's only cell stands in the input register. The
check in that cycle finds the cell not marked used and drops the release.
The second copy's release at tick 1669 then takes the count from 2 to 1, and
the first copy frees its head slot alone, so the cell stays used. The bench
waits 3,000 cycles for ``FREE[6]`` and stops::

    BENCH FAIL FREE[6] reads 0x004000ff (resp 0), expected 256 body and 64 head (test late_release, tick 4755, 4479000)

``DROP_RELEASE`` would have read 1 against 0, which the bench checks after
the free counts.

Patched RTL
-----------

The same round, bank 6::

    TRACE tick 1652 bank 6: release of chain 0x600 into lane queue 0
    TRACE tick 1654 bank 6: last body cell of chain 0x600 in the write input register, bank 6 index 0x00, first 1 count 2
    TRACE tick 1654 bank 6: operation on index 0x00: first cell not marked used, its write in the input register
    TRACE tick 1655 bank 6: operation on index 0x00: count read
    TRACE tick 1656 bank 6: read returns count 2, first 1 last 1 chain 0x600
    TRACE tick 1657 bank 6: write-back of count 1
    TRACE tick 1669 bank 6: release of chain 0x600 into lane queue 0
    TRACE tick 1671 bank 6: operation on index 0x00: count read
    TRACE tick 1672 bank 6: read returns count 1, first 1 last 1 chain 0x600
    TRACE tick 1673 bank 6: count at zero, first cell freed

All nine rounds pass::

    late_release: 25 packets, 49 descriptors, 18 body and 17 head reads checked, 9 rounds of releases ahead of their descriptors, 40 copies checked against the head rotation, 2513 cycles
    BENCH PASS

Synthesis
---------

``eco-synth`` runs the bank's synthesis as ``bank-synth`` does, on a copy
of the RTL, and times the count unit's paths in the netlist before
placement.

=============================== ============ ============
figure                          frozen RTL   patched RTL
=============================== ============ ============
cells                           10,495       10,440
cell area                       5,980.01 um2 5,981.19 um2
count unit cells                820          826
flops                           2,065        2,065
clock gates                     33           33
lane queue pop                  489.2 ps     518.7 ps
``op_valid``                    361.2 ps     378.9 ps
``rel_drop``                    424.6 ps     448.5 ps
walk gate enable, from the read 526.5 ps     530.5 ps
link macro, from the read       447.6 ps     459.9 ps
=============================== ============ ============

The free lists, which the patch leaves alone, came out of synthesis with 62
fewer cells (5,398 against 5,460), and the count unit and write unit
gained 6 and 1. Every flop keeps its name. The count unit's three clock gates, whose names synthesis makes up,
are ``_1493_`` to ``_1495_`` in the frozen netlist and ``_1505_`` to
``_1507_`` in the patched one, the first of them on ``take``.

Registers for the ECO
---------------------

``eco-registers`` lists the registers that the new compare reaches within a
cycle. Their fan-in cones are what the ECO must take into the routed bank.
None of them is new.

=============================== ================================================
instance                        registers, by their names in the netlist
=============================== ================================================
``u_count``                     ``op_valid``, ``op_index[7:0]``, ``op_double``,
                                ``lane1_turn``, ``rel_drop``, ``drop_again``,
                                and the clock gate on ``take``
``u_count/u_lane0_queue``       all 124 flops (``read_ptr``, ``write_ptr``,
                                ``fill``, ``store[0]`` to ``store[11]``, and
                                ``_681_`` to ``_684_``, the read pointer's
                                copy) and their 12 clock gates
``u_count/u_lane1_queue``       all 112 flops, the same with ``_630_`` to
                                ``_633_``, and their 12 clock gates
=============================== ================================================

The queues' write side is in the list because a push into a full queue waits
for the pop. The link macro's pins, the walk unit and the count read are not
reached.

Not checked
-----------

* Placement, routing, timing and sign-off of the patched bank, and the ECO
  itself. The path figures above have no wires, no clock tree and no
  buffering, and an unchanged path moved by up to 21 ps between syntheses.
* Gate-level simulation, coverage and mutants on the patched bank. Sign-off
  allows twelve bench runs, which the bench already has, so the hazard run
  is not among sign-off's runs.
* Releases that reach the bank before the last write is in its input
  register, which the bank cannot see.
