Release 1.4 base: release 1.3 at 800 ps
=======================================

Release 1.4 is the 1.25 GHz speed grade: ``core_clk`` at 800 ps in
``func`` (24 ps setup and 8 ps hold uncertainty), every other limit of the
specification as before, and the macros at 2.0 mW each for the drop check.
Commit 46776c2 took the specification's new limits file and ``design.json``
at 0.8 ns, and made the constraints take their periods, uncertainties, port
budgets and bounds from the limits (``scripts/gen_sdc_limits.py`` writes
``sdc/limits.tcl``, and ``make sdc-limits`` checks it). The RTL, floorplan,
flow and spare stage stayed release 1.3's. That layout is ``1.4-base``, the
before of every figure of release 1.4.

Run ``base14`` was ``make all``, ``make views`` and the whole sign-off
(``signoff run signoff/chitwan_ipk.toml -j 8 --out build/signoff/base14``,
24.4 minutes). Its build folder was on an earlier machine and is not kept;
the figures below were read from its reports and logs at the time.

The flow's own timing
---------------------

.. list-table:: Worst slack in the flow's reports (ps)
   :header-rows: 1

   * - Stage
     - Setup, core_clk at SS
     - Hold at FF
     - Hold at SS
   * - after the clock tree, placement parasitics
     - +13.5
     - +15.0
     - +39.3
   * - global routes after repair
     - +62.8
     - +15.1
     -
   * - final, extracted
     - +72.5
     - +15.0
     - +36.3

No setup or hold endpoint failed at any stage. The worst paths at placement
(ideal clocks, ``worst_paths_summary.rpt``) were, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Slack (ps)
   * - state memory read data to the forwarding compare
     - ``u_state.u_ram_info`` ``rd_data[13]`` (launched at 337.8 ps) to
       ``end_position2[2]``, 14 levels
     - +19.2
   * - calendar pointer to the slot buffer
     - ``u_calendar.entry_pointer[1]`` to ``buffer[2][0]``, 17 levels
     - +25.6
   * - lane read side
     - ``u_lane0.read_pointer`` to ``fill[6]``
     - +43.4
   * - segment port
     - ``seg_ready`` to ``u_seg_queue.count``
     - +50.6

Sign-off
--------

``SIGNOFF FAIL``, 27 checks passed. Setup +75.6 ps (func SS), hold +14.1 ps,
power 31.692 mW of which 13.227 mW in standard cells (the goal is at most
15.03 mW), 35,332 synthesized cells, 40,848 placed standard cells with 995
spares, 7,014 um2 of cells, 288,250 um of wire, utilization 49.28%, SLVT
3.89%, throughput 212.31 Gb/s. Slack, clocks, electrical, DRC, LVS, IR,
power, bench, coverage, mutants and the gate-level runs passed. The
failing classes:

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoints
     - Cause
   * - crossings
     - 38 unlisted crossings from ``rx_rst_n3`` into ``u_lane3`` registers
       on ``core_clk``: ``read_pointer``, ``fill``, ``fetch_pointer``,
       ``head_*``, ``read_gray``, ``overflow``, ``u_deskew.lane_fault``
     - At 0.8 ns synthesis folded the scan bypass of the lane's core-side
       reset synchronizer (``rst_n_out = test_mode ? rst_n_in : stage2``)
       into the logic of the registers it resets: an AO221 took
       ``~rx_rst_n3`` on one input and ``test_mode | stage2`` on another.
       With ``test_mode`` at 0 the term is redundant, but the structural
       path from the asynchronous pin into data registers is there.
   * - sdc
     - 11 ``scan_in`` and 11 ``scan_out`` ports of the ``core_clk`` chains
     - The configuration still gave their ``func`` budgets as 177.8 ps, a
       fifth of 888.88 ps, where the SDC now writes a fifth of 800 ps.
   * - record
     - period, power and the longest bound
     - The record was release 1.3's.

So the speed grade itself cost no path class its timing: the same RTL and
flow met 800 ps with 75.6 ps to spare, since release 1.3's flow repairs
setup 60 ps beyond met on global routes and its paths had that margin in
hand. What failed was a structure that synthesis built differently at the
new period, a configuration figure, and the record.
