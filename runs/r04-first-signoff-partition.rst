R04 First full sign-off of the partition
========================================

``signoff run signoff/nrfe_camera.toml`` on the R03 layout (flow of commit
05dfb02, testbench as in commit 59c2fe6), 8 cores, about 22 minutes.
Verdict SIGNOFF FAIL: 23 checks passed, six failed.

.. list-table::
   :header-rows: 1

   * - check
     - what it said
     - cause
   * - structure
     - unread input ``test_mode``
     - a partition port of the plan that no partition cell needs
   * - parasitics
     - 81 of 29,834 nets with no or partial parasitics (``cam_pixel[0]`` and 80 more), at all corners
     - port diodes named after bus bits (``port_diode_cam_pixel[0]``), which the SPEF escapes and the timer can't match
   * - power, ir
     - instance ``port_diode_cam_pixel\[0\]`` not found
     - the same
   * - slack
     - setup -0.301 ns in func at slow_1p08V_125C, 6 endpoints, TNS -0.747 ns, all from ``u_camera_config.request_addr[3]`` to ``cfg_rdata`` flops
     - the flow extracted once at nominal RC and read +0.163 ns; its only repair ran at global route, so cells stayed undersized for their routed loads (a start flop driving 214 fF at 0.57 ns slew)
   * - record
     - no row in runs/signoff.csv
     - no recorded run yet

Everything else passed: bench 12 of 12 (line_cycles 1024, writeback_cycles
9), gate simulation 18 of 18, coverage, mutants, equivalence, the RTL check
(150 of 16,135 points by random runs), crossings, placement, routing, grid,
antenna, macros, electrical, clocks, DRC (main and extra rules) and LVS.
Worst hold was +0.021 ns at the fast corner.

Fixes that followed (commits 55b826b and 6425eec, run R05):

- ``test_mode`` listed as an unread input with its reason.
- Port diodes named without brackets.
- The flow extracts per corner as sign-off does, with the LEF's via
  resistance and capacitance scaled 1.12 at slow and 0.88 at fast. On the same
  layout it then read -0.372 ns setup and +0.022 ns hold, against sign-off's
  -0.301 and +0.021.
- A post-route repair stage on the routed database with an incremental route
  of the touched nets.

.. list-table::
   :header-rows: 1

   * - partition, ns
     - setup slow
     - hold fast
   * - R03 flow, nominal extraction
     - +0.163
     - +0.053
   * - R04 sign-off
     - -0.301
     - +0.021
   * - R05 flow, before repair
     - -0.177
     - +0.044
   * - R05 flow, after repair
     - +0.013
     - +0.044
   * - R05 sign-off, slack check alone
     - +0.050
     - +0.039
