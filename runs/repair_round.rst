Repair round, parasitics, slack correlation and the ECO stage
=============================================================

Runs 23 and 24. Run 23 is the repair round of ``flow/route_repair.tcl`` (commit ddf87b1) on the routed base of run 22. Run 24 is the ECO stage of ``flow/eco.tcl`` (commit 8257560) on run 23's repaired database, with the final stage, the GDS, the views and both sign-off runs after it. Both ran at 8 threads.

Parasitics of the port nets
---------------------------

The first sign-off run (run 16) could not read 60 output port nets (``cand_data``, ``reg_rdata``, ``scan_out``) from its SPEF, and power and IR stopped on them::

   [WARNING STA-1652] build/study/spef_so/slow.spef line 1800680, pin reg_rdata[31]:10 not found.

The input port nets read back. The difference was the netlist, not the command: synthesis names each output register after its port (a flop ``cand_data[13]``), and ``buffer_ports`` leaves the port's name on the net from the port buffer to the port. The SPEF reader then takes the net's internal node ``cand_data[13]:8`` for pin ``8`` of the instance ``cand_data[13]``, finds no such pin and drops the node, so the net is only partly annotated. An input port net has no instance of its name, so it reads. The repair round now renames each port net that shares its name with an instance (``cand_data_port[13]``; 63 nets), and fails if any SPEF that it reads back gives an STA warning. No ``tool:`` row was needed: from run 23 on, ``parasitics``, ``power`` and ``ir`` pass (32.3 mW; static drop 0.13% on VDD and 0.09% on VSS in run 23).

Slack correlation
-----------------

The flow's hold figure in run 16 read hold as met where sign-off found −0.17 to −0.20 ns on ``feat_data``. Three causes were found and removed: the port nets above; the SDC read before the parasitics, which chose the port budgets' reference register 0.56 ns off the mean clock arrival (the constraints are now read after the SPEF); and resistance scaled with the corner and an ``adjust_rc`` that compounded (extraction now scales only capacitance, 12% up and down, each from the nominal values, as sign-off's parasitics do).

``scripts/slack_correlation.tcl`` writes every endpoint's slack as the flow sees it (three corners, the flow's extraction, the functional SDC after the SPEF), and ``scripts/slack_correlation.py`` sets it against sign-off's ``timing/func/CORNER/sta.tsv`` for the endpoints with sign-off slack under 1 ns. On run 23's final database and its sign-off run, flow minus sign-off:

::

   kit Liberty (what the flow reads)
   corner   check endpoints     mean      min      max within 20 ps
   slow     setup        15  -306.7p  -343.3p  -178.9p            0
   slow     hold       9924   -33.8p  -116.8p    -2.0p         3321
   typical  hold      11907   -27.8p   -98.8p    -1.1p         3807
   fast     hold      12668   -23.3p   -81.0p    -1.0p         4991

   sign-off's Liberty files in place of the kit's (CORRELATION_LIBERTY)
   corner   check endpoints     mean      min      max within 20 ps
   slow     setup        15    +0.0p    -0.0p    +0.0p           15
   slow     hold       9924    +0.0p    -0.0p    +6.4p         9924
   typical  hold      11907    -0.0p    -6.8p    +1.3p        11907
   fast     hold      12668    -0.1p   -11.0p    +0.1p        12668

(No endpoint has setup slack under 1 ns at typical or fast.) With the same models the flow's slack is within 11 ps of sign-off's on every endpoint, so extraction, constraints and clock arrival now agree. The rest of the gap is the models: the kit's standard-cell Liberty gives pin capacitance ranges that sign-off's copy lacks, and reads every endpoint lower, by up to 117 ps on hold and 343 ps on setup. The flow keeps the kit's Liberty: it is never optimistic against sign-off (the largest flow-minus-sign-off difference is −1.0 ps), so a repair that meets the flow's figure meets sign-off's. The flow's 20 ps hold margin covers the reroute of the repaired nets.

Repair round (run 23)
---------------------

Each pass reads the extraction of the saved database, repairs antennas with diodes, slew and capacitance (``repair_design`` and a ``buf_8`` beside each driver still over a limit), hold at all three corners (``repair_timing`` and a delay cell in front of each endpoint it leaves) and, in the first pass, setup, then reroutes what changed. Figures from ``reports/route_repair_summary.rpt``:

::

   pass                setup    hold    hold    hold      TNS  slew   cap fanout  antenna markers
                        slow    slow typical    fast     slow
   before repair      -1.116   0.047  -0.056  -0.105   -8.360   122    66      2       26       0
   after reroute 1     0.276   0.143   0.070   0.016    0.000    23     8      0       26       0
   after reroute 2     0.312   0.154   0.074   0.022    0.000     2     0      0        1       0
   after reroute 3     0.310   0.147   0.075   0.023    0.000     1     0      0        0       0

The round stopped at its limit of four passes with one slew pin left, and sign-off found two: the write enable of leaf macro 1 (0.654 ns against 0.595 at slow), driven by a ``buf_8`` that the round had put beside its driver 400 um away, and ``place10182/X``, a ``buf_1`` from placement driving 700 um into ``read_data[1]`` (300.1 fF against 300). ``repair_design`` sizes its buffers by Steiner estimates and does not see the routed wire of either.

After the procedures moved to ``flow/edit.tcl`` (commit 8257560), the repair round was run again on run 22's routed database in a folder of its own and gave the same four pass lines.

ECO stage (run 24)
------------------

``flow/eco.tcl`` runs on the repaired database. It lists every pin over 95% of its slew or capacitance limit at any corner (``report_check_types -max_count 1000`` per corner) and mends each: a driver gets a ``buf_8`` beside it (a macro output a ``buf_4``, for its small input); a load pin more than 100 um from its driver gets a ``buf_4`` beside it, whose input sees the slew against a cell's limit of 2.5 ns instead of a macro's 0.38 to 0.60 ns. Antennas and hold are repaired in the same edit if any is found. Sign-off's slew and capacitance on the two pins came within 0.1% of the flow's (0.6544 ns in both; 300.1 fF against 300.3), and the 5% margin covers the reroute.

::

   pass                setup    hold    hold    hold      TNS  slew   cap fanout  antenna markers  > 95%
                        slow    slow typical    fast     slow
   start               0.310   0.147   0.075   0.023    0.000     1     0      0        0       -     13
   after reroute 1     0.298   0.145   0.075   0.017    0.000     0     0      0        2       0      1
   after reroute 2     0.298   0.145   0.075   0.017    0.000     0     0      0        0       0      2
   after reroute 3     0.298   0.145   0.075   0.017    0.000     0     0      0        0       0      0
   16 buffers at pins near their limits, 0 delay cells

The first edit put in 13 buffers: the macro write enable, ``_31932_/A2`` and its driver, ``place10182``, ``wire15222``, four macro outputs (``A_DOUT``, 60.9 to 62.8 fF against 64) and four flop or buffer outputs at 288 to 297 fF. Its reroute left two antenna nets, mended with two diodes in the second edit, and the second and third edits buffered ``free_row[2]/Q``, ``free_row[6]/Q`` and ``_31762_/Y``, which the reroutes had pushed over 95%. The flow's setup fell by 12 ps and its fast hold by 6 ps; no pin is left over 95% of a limit.
