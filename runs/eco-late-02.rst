ECO late 02: the late change signed off, with its count paths, scan shift and views
===================================================================================

The late change was taken again into the signed-off bank's ECO database
(``build/flow/ipw_bank/results/asap7/ipw_bank/eco``), from a checkout of
``79bc5b0``, on the 15-core AMD EPYC machine ``vm`` at four threads
(``NUM_CORES=4``, sign-off at ``-j 4``). The top's flow ran beside it on
ten threads. The bank itself was not rebuilt. Every step passed, and the
steps that ECO late 01 could not reach before its time limit ran this time.

``make eco-late`` synthesized the patched copy from scratch and then ran the
ECO script once, in 38 minutes in all. It repeated the kept attempt of ECO late 01
to the last digit printed: 255 endpoints changed (36 in support alone),
182 cells added and 161 removed, the same four isolation buffers, and
+9.05 ps of setup in the flow's final report. ``make eco-late-except``
printed the same 161 names, in the same order and layout, as the
``[frozen]`` exceptions of ``signoff/ipw_bank_eco.toml``, so the toml is
unchanged.

Results
-------

================================= ======================== ========================
figure                            eco-late-01 (kept)       eco-late-02
================================= ======================== ========================
endpoints changed                 255                      255
cells added / removed             182 / 161                182 / 161
nets rerouted                     327, then 8              327, then 8
detailed routing violations       0, then 1 to 0           759 to 0 in six passes,
                                                           then 51 to 0 in four
setup, flow's final report (SS)   +9.05 ps                 +9.05 ps
TNS                               0                        0
hold, flow's final report (FF)    not read                 +5.40 ps
sign-off                          SIGNOFF PASS, 29 checks  SIGNOFF PASS, 29 checks
sign-off setup / hold             +10.4 ps / +6.5 ps       +10.4 ps / +6.5 ps
sign-off power                    41.44 mW                 41.44 mW
================================= ======================== ========================

Both detailed routings ended with empty violation reports. ECO late 01 gives
its routing counts in a shorter form, so only the end states can be compared.
The thirteen figures that ``--record`` wrote to ``runs/signoff.csv`` equal
the ones already there for ``ipw_bank_eco``. Sign-off's ``frozen`` check
counted 182 cells added, 161 removed, none moved or resized, and 592 nets
rerouted. The static drop stayed at 0.44%.

From ``eco_late.log``::

   eco_late: 255 endpoints changed or new, 0 registers removed
   eco_late: 67 endpoints reached by the change, 0 of them below the hold margin, 69 others left out of hold repair
   eco_late: 327 nets rerouted
   worst slack max -35.85
   eco_late: 3 new loads of u_count/_0180_ behind u_count/_1418__late
   eco_late: 4 cells added or resized after routing
   eco_late: 8 nets rerouted
   eco_late: 182 cells added, 161 removed
   eco_late: chain 0, 1033 flops
   eco_late: chain 1, 1032 flops

From sign-off::

   PASS  frozen       6 of 6 items passed, 84 s
           note: placement: frozen.except allows 161 changes
   PASS  equiv        6 of 6 items passed, 369 s
   SIGNOFF PASS ipw_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Count write-back paths
----------------------

``make eco-late-paths`` timed the paths from the count unit's write-back
register on the signed-off bank and on the late bank, with each database's
own SPEF and one corner a session. The pattern matched one register in both,
``u_count/count_write``. The patched synthesis keeps that name, so
``write_pending`` matched nothing. The figures are from the four
``count_paths_*.log`` files under the late variant's logs.

============ ================ ============ ==========
check        signed-off bank  late change  change
============ ================ ============ ==========
setup at SS  +232.5 ps        +198.3 ps    -34.2 ps
hold at FF   +42.6 ps         +51.7 ps     +9.1 ps
============ ================ ============ ==========

At SS the worst path from ``count_write`` ends at the enable of the walk
buffer's clock gate ``u_walk/u_buffer/_245_`` before the change, through the
link port. After it, the worst path runs through the copied cones into the
enable of the lane 0 queue's store gate ``u_count/u_lane0_queue/_679_``.
From ``count_paths_late_slow.log``, with the clock lines left out::

   Startpoint: u_count/count_write$_SDFFE_PN0P_
   Endpoint: u_count/u_lane0_queue/_679_
        2    2.5   43.9   73.3  315.0 ^ u_count/count_write$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
       21   16.7  108.0   69.3  384.3 ^ place2445/Y (BUFx2_ASAP7_75t_L)
        2    2.8   55.0   98.8  483.1 ^ u_count/_1269_/Y (AND5x1_ASAP7_75t_R)
        1    1.1   24.7   25.6  508.6 v u_count/_1285__late/Y (INVx1_ASAP7_75t_R)
        3    4.7   56.6   60.5  569.1 v u_count/_1286__late/Y (AO21x1_ASAP7_75t_R)
        5    9.3   62.4   35.6  604.8 ^ u_count/_1287__late/Y (NOR2x2_ASAP7_75t_SL)
        7    5.2   39.1   46.6  651.4 ^ u_count/_1436__late/Y (OA211x2_ASAP7_75t_SL)
        9    6.5   72.5   53.7  705.1 ^ u_count/u_lane0_queue/_586__late/Y (OR5x1_ASAP7_75t_SL)
        4    3.0   25.9   32.3  737.4 ^ u_count/u_lane0_queue/_629__late/Y (AND2x2_ASAP7_75t_SL)
        1    2.6   40.4   45.5  782.9 ^ u_count/u_lane0_queue/_632__late/Y (AND5x1_ASAP7_75t_SL)
                   40.5    0.9  783.9 ^ u_count/u_lane0_queue/_679_/ENA (ICGx1_ASAP7_75t_R)
                                198.3   slack (MET)

The flow's SDC sets no mode and leaves ``scan_en`` free, so the worst hold
path in both databases is the scan link from ``count_write`` into the SI of
``rel_drop``, not a functional path. Sign-off holds ``scan_en`` by case
analysis in each mode and found +6.5 ps of hold over the whole bank.

Scan shift, picture and views
-----------------------------

``make eco-late-scan-sim`` passed on the late database::

   PASS chain 0 on clk: 1033 flops, inverted, 1097 bits compared (report: 1033 flops, inverted)
   PASS chain 1 on clk: 1032 flops, true, 1098 bits compared (report: 1032 flops, true)
   scan_shift_sim: all passed

The chains are the signed-off bank's, with the same lengths and end flops,
since the ECO adds no flop.

``runs/ipw_bank_late_route.png`` was drawn as ``runs/ipw_bank_route.png``
was, by ``flow/ipw_bank/image.py`` on the level's ``6_final.odb``. Run on
the signed-off bank's ECO database, the same command gives the committed
route picture exactly. The script has no way to mark the added cells, so
they are not marked.

``make bank-late-abstract NUM_CORES=4`` wrote the LEF and the slow, typical
and fast Liberty views into the late results from the final report's SPEF,
in one minute. The LEF equals the signed-off bank's byte for byte, since
the outline and pins are unchanged. The three Liberty views differ from the
signed-off bank's in their timing, pin capacitances and area (6,376.9
against 6,373.3 um2 in the slow view).

Not run
-------

* Flat timing through the top with the late bank, which would time the
  count write-back path across both levels. It belongs to the top's runs,
  which were not part of this one.
* The top's sign-off on the late bank's views. The top in this checkout
  still takes the signed-off bank's views.
* The hazard run (``+test=late_release``) at gate level. Sign-off's gate
  simulation ran the bench's six tests on the late bank's synthesized and
  final netlists, and none of them reaches the new compare's hazard.
