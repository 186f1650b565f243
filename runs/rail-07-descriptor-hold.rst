rail-07: descriptor hold inside the partition, delay cells for hold repair
=========================================================================

rail-07 is rail-06 with two changes, built from a clean build folder on
eight threads (``make rail-early-views rail-final NUM_THREADS=8``).

Cause
-----

top-08 put 12,474 of its 15,865 hold buffers on the descriptor inputs
(``railN_desc_valid``, ``railN_desc_data``), 129 bits per partition. The
specification's minimum input delay at the top pins is 0, counted from the
mean clock arrival at the registers. The partition's own constraints also
counted the 0 from its registers' mean arrival, about 310 ps down
``rx_clk``'s tree, so its timing view asked the top for that whole tree
latency of hold on every bit: a timing view carries no clock latency for the
top to count from.

Changes
-------

- ``constraints/rmu_rail.func.sdc``: the descriptor inputs' ``-min 0`` counts
  from ``rx_clk`` at the partition pin (``-clock rx_clk`` without the
  reference pin). That is tighter than the port budget by the tree's latency,
  and the partition repairs it once, beside its input register, for all
  eight copies. The ``-max`` budget still counts from the mean arrival.
- ``flow/common/load.tcl`` (``repair_hold``): hold repair may use the kit's
  ``HB1xp67`` to ``HB4xp67`` delay cells, which the platform's ``*xp*`` bar
  takes out. At FF, ``HB4xp67`` gives about 34 ps for 0.10 um2 and ``BUFx2``
  13 ps for 0.07 um2 (the kit's INVBUF Liberty, first table entry). They are
  freed only around ``repair_timing -hold``.

Results
-------

::

   clock stage (cts_slack_before_repair.txt)  SS hold -308.4, FF hold -185.4 (desc inputs)
   [INFO RSZ-0032] Inserted 590 hold buffers.   (all HB4xp67; area +2.4%)
   clock stage after repair (cts_slack.txt)   SS setup +2.2, hold +5.8; FF hold +3.6
   Design area 2536 um^2 58% utilization.
   global route (grt_slack.txt)               SS setup -1.1, hold +10.4; FF hold +10.0
   shift repair: [INFO RSZ-0032] Inserted 16 hold buffers.
   detailed route                             0 violations (1,568 s)
   final (final_slack.txt)                    SS setup -82.1, hold +12.7; FF hold +5.3

The top built against this partition's early views (top-09) needed 1,652
hold buffers after its tree, against 15,865 in top-08.

The final setup miss::

   Startpoint: cfg_seq_check_en (input port clocked by core_clk)
   Endpoint: seq_check_en$_SDFF_PN1_
     825.0 1164.2 v input external delay
     106.7 1273.7 v hold1947/Y (HB4xp67_ASAP7_75t_R)
                             -82.1   slack (VIOLATED)

Diagnosis: ``hold1947`` came from the ``shift`` hold repair (``5_2``),
which times ``shift`` alone at 10 ns and so cannot see the functional setup
of the path that it lengthens. With ``BUFx2`` (about 24 ps at SS) rail-06
passed; one ``HB4xp67`` costs 107 ps at SS on these two ``core_clk``
inputs, whose ``-max`` budget is 825 ps. The same happened on
``cfg_stat_clear`` (-79.5 ps).

Fix: the ``shift`` repair (``flow/common/hold_shift.tcl``) uses buffers only
again. The functional repairs at the clock stage and at global route, which
see setup at SS, keep the delay cells. rail-08 is the rebuilt partition.
Neither this database's sign-off run nor its layout checks were finished;
both were stopped once the miss above was read.
