Whole sign-off runs of both levels
==================================

Each level was run whole with ``signoff run signoff/LEVEL.toml --record``: the partition on its routed layout
of commit 0fc7f9d with the configuration of commit fb6c582, the top on its layout with M8 and M9 pairs every
7.2 um (commit fb6c582). Both are the functional and the shift mode at the slow, fast and typical corners.

dac_channel
-----------

24 checks passed, among them slack, clocks, electrical, routing, DRC, LVS, equivalence, rtl, crossings, gate
simulation, coverage, power and IR drop::

   PASS  slack        30 of 30 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      0 of 2 items passed
         fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
         fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   figures: setup_slack_ns=0.056277 hold_slack_ns=0.011608 power_mw=16.894 ir_drop_pct=0.446

Open: mutants. Its figures stand in runs/signoff.csv.

dac_backend
-----------

20 checks passed, among them slack, clocks, electrical, routing, DRC, LVS, equivalence, rtl, power and goals::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   FAIL  crossings    3 of 4 items passed
         fail unlisted/func: 8 crossings with no [[crossing]] entry: cclk_rst_n (asynchronous) to u_ch0.cclk_rst_n
   OPEN  ir           1 of 2 items passed
         fail drop/VDD: 1.5853 % (at most 1.5), 11.1 mV at u_ch3 (505.008, 42.234)
   figures: setup_slack_ns=0.022176 hold_slack_ns=0.014711 power_mw=158.46

The reset pins that enter the partitions are now listed as crossings, and a run of the crossings check alone
passes. The bump array was then made denser (the record Static IR drop at the top and the bump array), and a
run of the power and IR checks alone gives 1.36% and 1.41%. The bench, coverage, mutants and gate simulation
failed in this run on two testbench runs, learn_polarity and store_collision, whose new checks were still being
written. Levels stays open until the partition's whole run says PASS.
