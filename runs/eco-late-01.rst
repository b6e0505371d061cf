ECO late 01: the late change on the rebuilt bank
================================================

The late change was taken into the rebuilt bank's routed ECO database
(``make eco-late NUM_CORES=4``, four threads). It took five attempts. The
fifth completed with the final report and GDS. The session ended at its time
limit before sign-off, so this bank is not signed off.

Cause and fix
-------------

The script as committed stopped in hold repair with ``RSZ-3009`` on
``bank_rst_n$_DFF_P_/QN``. The routed bank has 70 endpoints between +5.3 ps
and the 10 ps hold margin, all outside the change. Endpoints that no new
cell or rewired pin reaches are now false paths for hold in the ECO session.

The second attempt found only 6 changed endpoints (``count_free`` and the
link macro's ``wd_in[27:31]``). Random values never excite the new compare,
so the drop, ``op_valid`` and the lane queues kept their old cones, although
``make eco-registers`` lists them. It was stopped. Each net now also carries
its support, which is the set of registers, ports and macro outputs that its
cone reads. An endpoint whose support differs is changed, and a routed net
is reused only where value and support both match. The change then covered
255 endpoints (36 by support alone) and 25 clock-gate enables.

Routed, that attempt missed setup by 35.9 ps (TNS -98.8 ps) on four of the
walk buffer's clock-gate enables. The copied cones had added loads to
``op_index[2]`` and ``u_count/_0180_`` on the count read path, and the
earlier repair could not see wires on new nets. Buffering with repair on the
routed bank failed twice with ``RSZ-0074``. The script now extracts the bank
after the first routing. Where a routed driver has less than 40 ps of setup
slack, it moves the new loads behind a buffer of their own, then sizes and
reroutes.

Results
-------

=============================== ================= =================
figure                          attempt 3         attempt 5 (kept)
=============================== ================= =================
endpoints changed               255               255
cells added / removed           178 / 161         182 / 161
nets rerouted                   327               327, then 8
detailed routing                759 to 0          0, then 1 to 0
setup, flow's final report (SS) -35.85 ps         +9.05 ps
TNS                             -98.80 ps         0
=============================== ================= =================

The four buffers of the fifth attempt are for ``u_count/_0180_`` (three
loads), ``net1367`` (``op_index[2]``), ``u_count/_0040_`` and ``net1369``.
The 161 swept cells are the [frozen] exceptions in
``signoff/ipw_bank_eco.toml`` (``make eco-late-except``).

Not run
-------

The time limit was reached, so the following did not run:

* ``signoff run signoff/ipw_bank_eco.toml`` (no verdict, and no frozen or
  equivalence figures)
* ``make eco-late-paths`` (no count write-back slack before and after)
* ``make eco-late-scan-sim``
* the layout picture

Hold in the flow's final report was not read either.

Sign-off
--------

After this record was first written, ``signoff run signoff/ipw_bank_eco.toml
-j 4 --record`` ran on the kept database: ``SIGNOFF PASS ipw_bank_eco: 29
passed``, setup +10.4 ps, hold +6.5 ps, 41.44 mW. The count path report and
the scan shift through the ECO bank were still not run.
