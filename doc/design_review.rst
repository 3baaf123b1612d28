Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. A second review of the
plan added the cases R2-1 to R2-5, and a review of the sign-off evidence
added R3-1 to R3-3. A reading of the release 1.0 RTL against the
specification and the interface added RV1-1, which release 1.1 fixes by a
functional ECO. A reading of release 2.0's spare-cell plan against the design,
by a reader who had no part in the plan, added SP-1 to SP-9 before the layout
was signed off. Every finding but SP-9 changed the plan, and each has the test
or run named in its last column. Bench runs are the ``+test=``
runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - A toggle handshake idle at req = ack = 1 repeats the last access after a pixel-only reset (duplicate table write), and its stray
       acknowledge completes the next access with stale data. A reset shorter than a pclk period can fall between edges.
     - high
     - Four-phase handshake; each half reset by its own reset or the other one synchronized; "pixel domain in reset" flag resets to
       set; sticky pixel-reset status bit; each reset at least three periods of the other clock (60 ns func, 120 ns test).
     - bench ``reset_pix``, ``reset_apb``, ``reset_both``
   * - DR-2
     - A scanned per-partition reset register after the test bypass cleared a partition during shift, and a registered ``scan_en``
       delayed the capture pulse by a cycle.
     - high
     - Reset stages inside ``reset_sync``, not scanned, bypassed after them in test modes; ``test_mode``, ``scan_en``, clocks and
       resets never registered; ``scan_en`` gets a buffer tree.
     - scan shift simulation through every chain of the routed netlists, with capture cycles and chain lengths against the
       stitching (run R06: 2 partition chains, 9 top chains)
   * - DR-3
     - A one-cycle gap after pixel 100 makes its write-back meet the read of pixel 108; with both enables the macro writes through and
       corrupts the table.
     - high
     - The input stage turns every accepted line into 512 consecutive slots (a gap becomes a missing pixel) and refuses line starts
       closer than 1,024 cycles, so the schedule never shifts; a read still wins its bank, a write-back that meets one is dropped and
       counted, and the wrapper never asserts both enables.
     - bench ``malformed``
   * - DR-4
     - An APB write to word 255 of the odd bank during the last write-backs is overwritten; a map write changes a line still being
       resampled.
     - medium
     - Tables are accessed only while the stage that uses them is idle; a write takes effect from the next whole line.
     - bench ``tables``
   * - DR-5
     - A 64-bit table word written as two 32-bit halves in different blanking windows gives a torn gain.
     - medium
     - The low-half write is staged and the high-half write commits 64 bits at once; a low-half read latches the whole word.
     - bench ``tables``
   * - DR-6
     - A legal +10 pixel shift reads pixels past the line end, which are blanking.
     - medium
     - Taps clamped to 0 to 511; the window keeps shifting until the last output has left.
     - bench ``edges``
   * - DR-7
     - Shadows copied at every line start tear multi-register settings; a delay change passes through an illegal sum; the two cameras
       of a view switch on different lines.
     - medium
     - Top APPLY register marks the next line-start pair of each view; the stitcher loads its overlap at its own output line start
       for that line; the three delays in one register, refused above a sum of 4.
     - bench ``apply``
   * - DR-8
     - 27,000 cells in 1.0 x 1.2 mm start at 68%, not 62%, since the partition holds 0.422 mm2 of SRAM.
     - medium
     - First estimate 1.0 x 1.27 mm a partition, die about 2.26 x 2.93 mm; the outline is set from trial synthesis.
     - floorplan check at each placement; outline at freeze 1,080 x 1,270.08 um a partition at 61.8% (run R03)
   * - DR-9
     - East output registers balanced to the partitions' 2.65 ns insertion delay miss the 3.2 ns output budget by about 0.44 ns.
     - medium
     - Two latency groups at the top with a register stage between them.
     - top sign-off timing and clocks, flat timing across the levels (run R06)
   * - DR-10
     - Both rails' edge buses and the straps on TopMetal2 can't cross, so each rail is fed from one edge (about 4% drop).
     - high
     - 40 um edge strips with two TopMetal2 buses each, 5 um apart, and TopMetal1 jumpers.
     - sign-off IR at both levels, the IR and EM tables, the TM2.bR spacing check (run R06: VSS at the top 1.61% before the
       taps ran straight on TopMetal2, 0.65% after)
   * - DR-11
     - IR and EM taken at the run's average power, which includes blanking.
     - medium
     - Peak power over the 512 active cycles of a steady-state line with all cameras aligned, printed by the sustained run.
     - bench ``sustained`` (power window figures); sign-off power and IR over that window (run R06)
   * - R2-1
     - With 10 fraction bits and a shift of 12 + rate, a gain 2% low stays low (the step rounds to 0), and an error of -1 costs a
       whole step, so plate noise pulls gains down.
     - medium
     - A dither from a specified 16-bit LFSR, uniform over the discarded bits, is added before the shift, so the mean step is exact.
     - bench ``sustained``: every plate gain within 3 counts of the gain that settles on the target, mean within 0.3 counts;
       without the dither the mean is 0.71 counts low and the check fails
   * - R2-2
     - An asynchronous clear of the SRAM address, data and enable flops between clock edges can write a mixed word.
     - high
     - Pixel resets assert and release on a ``pix_clk`` edge in func (output registers of ``reset_sync`` without a clear), so the
       clear-to-output paths into SRAM pins are timed.
     - sign-off timing (setup and hold into SRAM pins); bench ``reset_pix`` with table read-back
   * - R2-3
     - Back-to-back lines every 512 cycles keep the gain stage busy, so a table access never ends and blocks APB.
     - medium
     - Early line starts are refused, so the stage idles every line; a table access also ends with ``cfg_error`` and ``pslverr``
       after 1,024 cycles; refused settings use the same port.
     - bench ``malformed`` and ``registers``
   * - R2-4
     - A reset during a crossing clears payload registers while the other side captures them (wrong read data without an error, or a
       partly cleared write address).
     - high
     - Payload registers have no reset and load only when a request or response starts; only handshake and state bits reset.
     - bench ``reset_pix``, ``reset_apb``
   * - R2-5
     - After ``presetn``, a partition still holding an aborted request answers the next access with the old result.
     - high
     - ``cfg_valid`` is held until ``cfg_ready``; if it falls earlier, the partition cancels the access and gives no response.
     - bench ``reset_apb``
   * - R3-1
     - The sustained run's power window drove a plate level with 2 counts of noise, so the line buffers, the resampler, the
       stitchers and the view ports hardly toggled and peak power, IR and current density read low. The top band's Metal1 rails
       already carried 75% of the current-density allowance; 30% more band power takes them to about 98%.
     - high
     - The window moves onto six lines of uniformly random 12-bit pixels on all four cameras, aligned, with every gain updating;
       the plate lines and their convergence check run first as a phase of their own.
     - bench ``sustained``; sign-off power, IR and the current-density tables at both levels (runs R08, R10)
   * - R3-2
     - The current-density table named no corner, and sign-off power runs at the typical corner, while supply current is highest
       at the highest supply.
     - medium
     - The table states its corner. Power and IR run again at the fast corner (1.32 V) at both levels, the top counting each
       partition at its fast-corner power, and the 70% bar is checked at both corners.
     - ``make power-fast`` and the current-density check (runs R08, R10)
   * - R3-3
     - The run records gave slack without paths. The partition's worst paths were the resampler's tap select and the
       configuration read-back mux, select nets that repair had left on chains of small inverters once slack reached zero,
       and one map SRAM output register that placement had pulled 660 um toward its loads.
     - medium
     - Repair keeps 0.2 ns of setup in hand at both levels, and every register loaded straight from an SRAM output is placed at
       its pin. Worst-path excerpts of each sign-off are generated by ``make worst-paths`` and kept in runs/.
     - sign-off timing (run R08: partition setup +0.050 to +0.263 ns; run R10 excerpts)
   * - RV1-1
     - An APPLY write that crosses to the pixel side between the two line starts of a view's camera pair applies to one camera
       only. View A, camera 1's line start at P, camera 0's at P+40, the write crossing at P+10: camera 1's line start has
       passed unmarked, camera 0's opens the window and is marked with the overlap, the window closes and disarms the view,
       and partition 1 keeps its old DELAY, TARGET and CONTROL while APPLY reads 0. Wrong pixels, no error flagged.
     - high
     - The pair window opens only at the first line start of a pair, one with no line start of the same view in the 64 cycles
       before it, so a write that crosses in mid-pair waits for the next pair. The rule is in the specification's Apply
       paragraph and the interface's row for APPLY and line starts. Release 1.1 patches the RTL, model and bench in eco/ and
       builds the change into the routed top of release 1.0 by a functional ECO.
     - bench ``apply_pair`` (fails on release 1.0 by ``make eco-bench-1.0``); sign-off of release 1.1 (run R12)
   * - SP-1
     - No cluster fits the top's spine: its rows are 69.6 um wide, the 20 um keepout beside each partition leaves 50 um, and a
       two-row cluster is 67 um wide. The spine's 222 registers (configuration bridge, APB slave, reset synchronizers) are out of
       reach and the top's spare stage stops.
     - high
     - Clusters take four rows at the top (35 um wide).
     - top spare stage (``make r2-top-place``, reports/spares.rpt); spare check of the top
   * - SP-2
     - The spares counted for a repeat of release 1.1's fix lay within reach of the centroid of all ``u_top_config`` registers,
       which spread over 1,300 um, so three of the four counted clusters were 282 to 709 um from the fix's registers; the camera
       pipes' ``partition_apply`` registers were left out.
     - high
     - The group is the fix's registers (``u_top_config.g_window*`` and ``partition_apply``), and a cluster counts only when it
       reaches every one of them.
     - top spare stage; spare check of the top (group demand)
   * - SP-3
     - Four clusters of 4 flops and 19 gates cannot hold release 1.1's fix: its 59 gates rebuilt from the mix take 26 NOR2 and 17
       inverters among others, and it needed 19 buffers, 16 of them for hold, where a cluster had two buffers and no delay cell.
     - high
     - Mix weighted to the netlists (4 NOR2, A21OI and O21AI, 4 inverters, 2 delay cells); the demand is counted per cell type,
       which makes seven clusters within reach of the fix.
     - top spare stage; spare check of the top
   * - SP-4
     - The scan check takes any flop with scan pins to be a scan flop and fails on one that is on no chain, which every spare flop
       is; equivalence and the other checks had no 2.0 targets, and the plan did not say how timing sees unclocked spare flops.
     - high
     - The scan check counts spare flops apart; 2.0 targets for equivalence, scan, reset, gate and floorplan checks; the plan says
       how each check treats spares.
     - ``make check-scan-camera check-scan-top TOP_RELEASE=2.0``; ``make r2-equiv``; sign-off of both 2.0 levels
   * - SP-5
     - *D* = 400 um was typed into the settings, and ``make spare-distance`` did not exist.
     - medium
     - The derivation is a script; the specification states its inputs and result.
     - ``make spare-distance``
   * - SP-6
     - Distance was measured straight across SRAM strips, which no wire crosses north-south; 14 partition registers were beyond
       400 um by any real route (worst 459 um).
     - medium
     - Reach is measured along wire paths, round SRAMs north-south and round partitions, in the stage and in the spare check.
     - partition spare stage; spare check of the partition
   * - SP-7
     - The plan's hook-up of a spare flop could take a gated clock leaf, left the latency group open where launch and capture
       differ, ignored the fanout limit on reset and scan enable, and did not require a chain of the flop's own clock.
     - medium
     - The plan names an ungated leaf or the fixed RTL's gate, the capture side's group with delay cells for hold, a buf_4 branch
       of a full reset or scan-enable leaf, a chain of the same clock and a new chain report.
     - none until a fix uses a spare
   * - SP-8
     - The ECO script set and then cleared don't-touch on every cell of its start database, spares included.
     - medium
     - Cells already don't-touch are left out of the held list and keep the flag. The plan states the metal-only rule: no new
       or resized cell, each gate mapped to a free spare in reach.
     - ``make release-hashes`` (release 1.1's ECO unchanged); no ECO of release 2.0 yet
   * - SP-9
     - Spare flops tied out of reset hold an unknown state; tying ``RESET_B`` low would hold Q at 0.
     - low
     - Not changed: every control of a spare flop is tied inactive, as the release requires, and an open output shows no state.
       A fix joins ``RESET_B`` to the domain's reset, so the flop starts known.
     - none
   * - plan
     - The plan said Metal5 crossed the SRAM strips north-south.
     - 
     - Metal5 runs east-west; the bands join through the side column.
     - floorplan check
   * - plan
     - The gain loop's stage table was missing.
     - 
     - Stage table in the specification; distance 9, no spare stage.
     - bench ``sustained`` (``writeback_cycles``)
   * - plan
     - The stitched line's start was not tied to a camera.
     - 
     - It starts a fixed delay after the left camera's line start.
     - bench ``sustained`` (VIEW_LATENCY)
