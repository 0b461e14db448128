checks-final-1: own checks on the final layouts of both levels
===============================================================

This run is ``make check-all`` on the final databases of ``slice-route-1`` and ``top-route-1`` (layout B), with the slice's and the top's extracted parasitics and each slice's SPEF read by its instance path. The stage outputs were taken as they stood (``CHECK_KEEP``), so no layout stage was rebuilt.

=====================  =======  ==========================================================================
Check                  Verdict  Figures
=====================  =======  ==========================================================================
``check-scan-slice``   pass     5 chains of 1,262 to 1,263 and 113 flops
``check-scan-top``     pass     24 chains, top chains of 662 and 155 flops
``check-vt``           pass     SLVT 0.2% of cells
``check-clock``        pass     ``core_clk`` insertion 353.6 ps and skew 51.9 ps at SS, 224.8 and 42.9 ps at FF
``check-flat-timing``  pass     func SS setup +59.0 ps, hold +28.8 ps; func FF hold +9.1 ps; shift met
``check-budgets``      miss     10 of 36 groups, source inputs at 530 to 534 ps against 400
``check-channel``      pass     3.504 um between both stacked pairs
``check-ir``           miss     3.86%: 0.78% slice (SS) and 3.08% top (layout B, rerun after the top's second whole run)
``check-floorplan``    pass     utilization, keep-outs, pins, macros, chains and layers
=====================  =======  ==========================================================================

The budget check reads, at each slice port in each placed copy, the time that the top spends before the pin (or after it, for outputs) and compares it with the slice's budget. The source inputs miss in all four copies::

  MISS u_slice_1  src_*       input      529.8     400      17.1       0  src_record[8] in func_SS, src_record[225] in func_FF
  MISS u_slice_1  ts_value*   input      459.4     400      84.6       0  ts_value[11] in func_SS, ts_value[27] in func_FF
  MISS u_slice_2  drn_*       input      443.4     400      36.9       0  drn_cmd_queue[1] in func_SS, drn_cmd_valid in func_FF

The cause is on the top's side. Each source port passes a delay cell in the margin row (placed for hold), which adds about 150 ps to the 380 ps input delay, and the upper slices' spine inputs run up to about 180 um from the drain engine at the foot. The flat run meets setup and hold in every mode and corner, so the layout works. The slice's budgets must be widened to what the top needs (about 560 ps for the sources and 480 ps for the spine inputs), and the slice closed again against them. That change and the new slice views were not made in this run.
