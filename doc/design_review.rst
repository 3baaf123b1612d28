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
or run named in its last column. A functional reading of release 2.0's RTL
added RV2-1 and RV2-2, which release 2.1 fixes in metal, and a reading of that
fix's plan against the design, again by a reader with no part in it, added
EC-1 to EC-13 before its layout was signed off. A reading of release 3.0's
power plan against the design, by a reader with no part in the plan and
before its RTL was written, added PW-1 to PW-8. Each changed the plan or its
estimate. RV21-1 and RV21-2 come from a functional reading of release 2.1,
and RV3-1 to RV3-5 from a reading of release 3.0's sign-off configuration
and of its window in place against release 2.1's shift register. A reading
of release 3.1's marking rule and fix-in-metal plan against the design, by a
reader with no part in either, before the RTL was written, added MR-1 to
MR-9; each changed the specification, the plan or the tests, and MR-6
changed the fix itself. The same reader's second reading, of the fix as
built and before its sign-off, added MS-1 to MS-8. RV31-1 to RV31-4 come from
a reading of release 3.1's rule, patch, bench cases, ECO records and hand-off
documents. The review of release 4.0's plan, by a reader with the
requirements and the plan, added DR4-1 to DR4-4, and a reading of the
specification's release 4.0 sections and the floorplan as built, by a reader
with no part in the plan and before the layout was signed off, added DR4-5
to DR4-14. The same kind of reader's reading of release 4.0 as built, after
its sign-off R24 and before its release run, added RS4-1 to RS4-14. RP-1 to
RP-9 come from an access simulated before ``pix_clk`` has run, a reading of
the constraints against the test pins' budget, and the layout of releases
3.2 and 4.1 (R26).
Bench runs are the ``+test=`` runs of the top-level testbench.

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
   * - RV2-1
     - A marked line start that its partition refuses (one camera a few cycles early in the pair that carries ``cam_apply``)
       drops that camera's apply while the other camera and the overlap apply, and the window closes with the view disarmed:
       the view stays split for good and APPLY reads 0.
     - high
     - Release 2.1: the view stays armed until both partitions' output line starts of the marked pair have reached the
       stitcher (verdict 108 cycles after the pair's first line start), otherwise the next pair is marked again. A metal-only
       ECO of release 2.0's routed top with its spares.
     - bench ``apply_refused`` (each camera of each view early in the marked pair); ``make eco-bench-2.0`` (the run fails on
       release 2.0); sign-off of ``nrfe_top_r21``
   * - RV2-2
     - A stray line start of one camera opens the window and uses up the APPLY: refused, nothing applies and the settings are
       lost; accepted at a longer line period, one camera applies alone.
     - medium
     - As RV2-1; a pair that starts while the window waits for its verdict opens it again, so after a refused stray start the
       real pair applies.
     - bench ``apply_refused`` (stray start refused and accepted); ``make eco-bench-2.0``
   * - EC-1
     - The fix had no model or bench change, and its design description named a run that did not exist.
     - high
     - Model and bench patches of release 2.1 with the ``apply_refused`` run, written from the rule by a reader of the
       specification; a make target that sees the run fail on release 2.0.
     - bench ``apply_refused``; ``make eco-bench-2.0``
   * - EC-2
     - While the window waited for its verdict, a pair's first line start neither opened a window nor was marked, so RV2-2's
       real pair 74 cycles after a stray start applied one line late, and a stray start 65 to 107 cycles before every pair
       kept the view armed for good.
     - medium
     - The window opens again at such a line start (the RTL and the cone changed).
     - bench ``apply_refused`` (stray start then the real pair)
   * - EC-3
     - A view that stays armed marks every pair again, so a shadow written while APPLY reads 1 takes effect at once on one side.
     - medium
     - Not changed in the RTL: the specification and the interface state that the host writes shadows only while APPLY reads 0,
       and what to do when APPLY stays at 1.
     - bench ``apply_refused`` (host staging after APPLY reads 0)
   * - EC-4
     - An APPLY write that reached the top while the window waited for its verdict, or in the verdict cycle, was absorbed and
       lost when the verdict disarmed the view.
     - medium
     - A write while the window is open keeps the view armed past its verdict (one flag for each view).
     - bench ``apply_refused`` (writes in, after and at the end of a window)
   * - EC-5
     - The specification, the interface and the integration notes still described release 2.0's rule and chain lengths.
     - medium
     - Apply section, interface rows and integration notes rewritten for release 2.1, with release 2.0's rule kept for its
       integrators.
     - reading of the documents
   * - EC-6
     - The route stage rebuilt the database from DEF and lost the core area, so the flow gate failed on release 2.1.
     - medium
     - The stage sets release 2.0's core area again.
     - ``make gate-top TOP_RELEASE=2.1``
   * - EC-7
     - Release 2.1 was in neither CI nor the full sign-off, and scan, reset and flat timing checks had not run on it.
     - medium
     - Both targets cover release 2.1, and every own check runs on it.
     - ``make ci``; ``make signoff``
   * - EC-8
     - The bound on rerouted nets had no sign-off goal, came from the stage that released the wiring, and nets freed for pin
       access had no cap.
     - medium
     - The goal is derived by category in the specification; the patch stage fails when more nets are freed for pin access
       than the used spares have outputs.
     - sign-off goal ``nets_rerouted``; ``net_diff``
   * - EC-9
     - Two far loads ran unbuffered over 1.3 mm, and the plan went on silently.
     - low
     - Buffers are placed for the longest wires first, within *D* of the driver, with a second one half way on long branches;
       the plan lists any load left unbuffered.
     - slew, capacitance and fanout in sign-off
   * - EC-10
     - Statements of the plan that the scripts did not match (pattern regeneration, latency group, the buf_4 branch,
       global-route timing in ``func`` only).
     - low
     - The specification states what the scripts do.
     - reading of the documents
   * - EC-11
     - A cone net that is almost never 1 could be reused from a net of another function, since random patterns do not tell them
       apart; ends that the fixed RTL drops were listed but not refused.
     - low
     - A net is reused only when enumeration over its sources proves it equal; dropped ends stop the comparison.
     - ``make r21-cone`` (matches refuted and left unproven are counted); ``make r21-equiv``
   * - EC-12
     - The window's counts hold only while the partition latency leaves room for the verdict, and nothing checked that.
     - low
     - An elaboration check in ``top_config``.
     - synthesis and simulation of release 2.1
   * - EC-13
     - The splice kept the patched DEF's via definitions without comparing them, and nothing measured the clock nets'
       non-default spacing after the route.
     - low
     - The splice fails when the two DEFs define vias differently; the obstructions carry the wire's width, and the router's
       count of non-default spacing intrusions is read against release 2.0's.
     - ``make r21-route``; run record of release 2.1
   * - PW-1
     - The position stage holds 3.4 ns of logic on release 2.0's layout, not 2.5 ns. A 6-bit subtraction with the add of 47
       (1.7 ns alone) in series after the clamp would leave about 0.1 ns, and an extra stage would make L_P 42.
     - high
     - The entry of the unclamped tap is formed from the pointer and the whole offset beside the clamp's compares, and the
       clamped taps take the registered entries of pixel 0 and pixel 511, so the compares pick one of three.
     - slack into the entry registers at placement and sign-off; bench ``edges`` and ``sustained``; the LATENCY register and
       the L_P assertion in ``nrfe_camera``
   * - PW-2
     - A register for the newest entry is never needed: in every cycle whose entry is used the line is active, so its next
       value is the pointer. Its mutants would all survive, and its mux put the line start on the entry path.
     - low
     - Entries are taken from the write pointer; no newest-entry register. An assertion in the resampler holds that the
       line is active in every cycle that forms the entries (``offset_valid``); in the position-stage cycle of output 511
       it is already inactive (RV3-4).
     - the assertion in every bench run; the mutant run
   * - PW-3
     - The floorplan derives the width from the cell area. With about 5,500 um2 more cells it would step from 1,080 um to
       1,110 um, and the partition would no longer fit release 2.1's top.
     - high
     - Release 3.0's floorplan takes release 2.0's width as a setting; the utilization rises to about 62.5%.
     - floorplan log and floorplan check; the sign-off's frozen outline; the LEF comparison with release 2.0
   * - PW-4
     - Nothing sets the partition's clock arrival, yet the top of release 2.1 is not rebuilt and flat timing holds only
       +0.047 ns of hold. Rebuilding the same RTL moved the mean insertion by 0.153 ns, and 43% of the flops move under new
       gates.
     - high
     - Target release 2.0's arrival at the port registers at both corners; the new gates' subtrees are built like the
       existing ones.
     - partition timing views and insertion against release 2.0's; the top's sign-off with release 3.0's views; flat timing
   * - PW-5
     - The plan's savings did not hold line by line (window flops 14.6 mW saved, not 12; D pins 2.2 mW; candidates 2.2 mW; the
       first mux level about 0.1 mW, not 2), though the total of about 21 mW still meets the goal.
     - low
     - The plan's table gives the measured estimates and the new costs.
     - power by unit and class at placement and at sign-off (run records of release 3.0)
   * - PW-6
     - The plan cited a breakdown that no run record held.
     - low
     - Run record R18 gives release 2.0's breakdown and how it was made.
     - run record R18
   * - PW-7
     - A group enable decoded from the pointer can pulse when the pointer crosses from entry 31 to 32 (both group bits
       change), driving a bus that should hold still.
     - low
     - The three group enables are registered, loaded from the pointer's next value.
     - none functional (power only); the zero-delay power run does not count glitches
   * - PW-8
     - "Clocked when the position stage's entry falls in group g" could be built on the entry still being formed, which
       belongs to the next output; two outputs in three would then take a stale candidate.
     - low
     - The specification states that the enable is the registered entry's group in the select cycle.
     - bench ``sustained`` and ``edges``; the port comparison of releases 2.1 and 3.0
   * - RV21-1
     - View armed, a camera's stray line start refused and taken as T0, then a skewed real pair: the first real start is marked
       within T0 + 64, the second comes after T0 + 64 and is neither marked nor the first start of a pair. That output line
       has one camera's new half and the other's old half; APPLY reads 1 throughout and the next pair completes the apply.
     - medium
     - Fixed in release 3.1 in metal on the top: every marked line start restarts the window's marking, and the verdict falls
       108 cycles after the latest marked start (specification, Apply, release 3.1's rule and table). Releases 2.1 and 3.0
       keep it as a stated limitation.
     - bench ``apply_marking`` (stray starts before pairs whose gap and skew sum past 64 cycles, each camera of each view,
       refused and accepted), seen failing on release 3.0's RTL and passing on 3.1's (``make eco-bench-3.0``)
   * - RV21-2
     - The outcome row for a refused marked start said that the next pair applies the refused camera and the overlap. With the
       right camera refused, the overlap changes on the mixed line itself, with the left camera.
     - low
     - The specification gives one row for each camera refused.
     - bench ``apply_refused`` case 1 (both views), as it stands
   * - RV3-1
     - Release 3.0's top configuration named one DEF as its final layout and as its frozen start; the frozen check refuses a
       comparison that cannot fail, and three 'tool:' rows blamed the command.
     - medium
     - No [frozen] table and no ECO figure goals for a top that release 3.0 does not change (power goal kept); the rows are
       removed. ``make release-hashes`` and ``make r3-mask-list`` show that the top is release 2.1's.
     - run R21: SIGNOFF PASS nrfe_top_r3
   * - RV3-2
     - The port comparison of releases 2.1 and 3.0 never ran release 3.0's window run, and only one seed.
     - low
     - ``make r3-port-compare`` also runs ``edges`` then ``window`` with release 3.0's bench and model on both trees, and a
       second seed of ``sustained`` and of the window run; a run fails when its log's seed or a chained run is missing.
     - ``make r3-port-compare`` (15 of 15 runs equal) and its bad case
   * - RV3-3
     - The edge entries assume that no line start reaches the resampler while its line and tail are active; no assertion
       held it.
     - low
     - Release 3.1's bench holds it on each partition's resampler signals (release 3.0's RTL stays as released), in a module
       of its own that the simulator binds into the bench, since the sign-off's bench may not reach inside the design.
     - ``make tb-resampler-starts`` (every bench run with the assertion bound; none fires) and ``make tb-tail-start-bad``
       (one start forced into camera 0's tail; it fires once)
   * - RV3-4
     - The specification and PW-2 said the line is active in every cycle of the position stage; in the position-stage cycle of
       output 511 it is not.
     - low
     - Both name the cycle that forms the entries (``offset_valid``), which the RTL's assertion checks.
     - reading of the documents
   * - RV3-5
     - The 21 new flops lengthen every chain through a partition, so release 2.1's scan patterns shift out of step on 3.0.
     - low
     - The integration notes give the chain lengths of 2.1 and 3.0 and state that 3.0 and 3.1 need their own patterns, and
       that port equality holds in functional mode.
     - scan shift check at the new lengths (each release in ``make signoff``)
   * - MR-1
     - Release 3.1's table had no row for a late start of the camera whose marked start was refused: under 3.1 it is marked
       (within 64 cycles of the other camera's restart, or re-opening in the wait), so its line is whole where 2.1 mixed it.
     - medium
     - A row for a later start of the view before the verdict (late start of the refused camera, stray after the pair).
     - bench ``apply_refused`` cases whose outcome changes under 3.1 (testbench notes), ``apply_marking``
   * - MR-2
     - The model and the testbench notes followed release 2.1's window; several ``apply_refused`` cases change outcome.
     - medium
     - Model and bench patches of release 3.1 (window start at every marked start; T0 the latest marked start), each changed
       case stated in the testbench notes.
     - ``make eco-bench-3.0`` on release 3.0; every bench run on 3.1
   * - MR-3
     - The interface's APPLY and ``cam_apply`` rows gave release 2.1's rule without a release; the limitation and RV21-1 still
       said open.
     - low
     - Rows by release; RV21-1 closed by release 3.1, the integration notes' limitation kept for 2.1 and 3.0.
     - reading of the documents
   * - MR-4
     - The bound on how long a window stays open forgot strays after the pair (a stray at F + 171 after a pair at F, F + 64
       moves the verdict to F + 279).
     - low
     - The bound counts the run of the view's starts each within 108 cycles of the one before, after the opening.
     - bench ``apply_marking`` (strays after a pair)
   * - MR-5
     - The plan's timing claim was not derived; the new signal sits behind release 2.1's marking cone, whose margin was small,
       and the line start comes from the camera pipes' middle stage.
     - medium
     - The plan names the path; the patch reports it at global route at both corners and ``make r31-paths`` at every mode and
       corner on the finished top.
     - ``make r31-patch`` (+1.187 ns setup, +0.259 ns hold through the fix at global route), ``make r31-paths``, sign-off
   * - MR-6
     - Release 2.1's fix already holds twelve count bits behind a gate on its opening signal; moving that input to the restart
       gives release 3.1 exactly, with no gate level added, where stacking a gate behind each bit takes about 18 spares.
     - low
     - The cone step keeps a gate of an earlier fix with one input moved, where enumeration proves the gate's function; all
       14 count bits take it, on 4 spares.
     - ``make r31-cone`` and ``r31-equiv`` (equivalence of the final netlist with release 3.1's RTL)
   * - MR-7
     - The plan did not count free spares near the count registers, and called reach a report where the rule requires it.
     - low
     - The plan leaves out spares that release 2.1 took and places 4 cells in clusters 7 and 9; reach stays a rule.
     - ``make r31-plan`` report; ``make r31-spare-check`` on the final DEF
   * - MR-8
     - The rerouted-net estimate did not add up, and a goal taken from the patch's own list cannot fail.
     - low
     - The bound (21) is derived by category from the plan before the patch and written in the sign-off configuration.
     - the ``nets_rerouted`` goal of ``nrfe_top_r31``; ``net_diff`` after the route
   * - MR-9
     - The row for a stray in the same cycle as a real start named the wrong marking, and with an accepted stray the view
       disarms in that window.
     - low
     - The row gives both outcomes with the cycle in which APPLY returns to 0.
     - bench ``apply_marking`` (same-cycle stray, refused and accepted)
   * - MS-1
     - At the second reading the model and bench patches of release 3.1 and the targets that run them were not yet written,
       and release 3.0's bench failed on release 3.1's RTL where the rule changes outcomes (``apply_pair``,
       ``apply_refused``).
     - high
     - Model and bench patches in eco/3.1 written from the specification by a reader who did not write the RTL; each case
       whose outcome changes by design stated in the testbench notes.
     - ``make eco-bench-3.0`` (the new cases fail on 3.0 and pass on 3.1), every bench run in the sign-off of
       ``nrfe_top_r31``, ``make tb-tail-start-bad``
   * - MS-2
     - The timing reports covered only the 14 count registers, not the loads that the reused nets gained (the
       ``cam_apply`` nets into the camera pipes' apply registers, the open flags).
     - low
     - ``make r31-paths`` also reports the worst path through every changed net in every mode and corner.
     - ``make r31-paths`` (worst +1.012 ns setup, +0.205 ns hold through a changed net)
   * - MS-3
     - The specification named the wrong timing path; the new select adds three gate levels behind the ``cam_apply`` nets, and
       the worst count setup at the slow corner falls from +1.971 ns (2.1) to +1.012 ns; the global route read up to 0.19 ns
       optimistic.
     - low
     - The path as built and the three figures (2.1 final, 3.1 global route, 3.1 final) in the specification.
     - ``make r31-patch`` and ``make r31-paths``
   * - MS-4
     - The moved inputs were counted as 10 multiplexers; they are 7 MUX2 selects, 4 AND2, 2 NOR2 and 1 OR2 inputs, and the
       moved-from nets are !open | opening and !opening.
     - low
     - The specification gives the counts and the functions.
     - reading of ``cone.json`` and ``edits.tcl``
   * - MS-5
     - Only new nets take the prefix; the plan's labels for spares come from the mix netlist and one equals an existing
       instance name (the label is only printed).
     - low
     - The specification says so; the name check covers new nets, the only names the patch creates.
     - the plan fails on a new net name already in the layout
   * - MS-6
     - The far-load rule was not shown load by load; the new net ``eco31_net_5`` routes to 330 um in all.
     - low
     - The specification states that the rule measures each load's wire distance from its driver, under 300 um here.
     - ``make r31-plan`` (no buffer hung)
   * - MS-7
     - The spare check after the fix and the mask list had not run on the build that was read.
     - low
     - Both run in ``make ci`` and ``make signoff``.
     - ``make r31-spare-check`` (pass, 105 spares used, worst wire distance 440 um) and ``make r31-mask-list`` (9 metal and
       via layers of the top cell, partition unchanged)
   * - MS-8
     - The equivalence job passes release 2.0's synthesis stages as hints, which the checker leaves out (the partition box is
       undefined there), as it did for release 2.1.
     - low
     - Stated in the run record: the verdict rests on the direct proof of the final netlist against release 3.1's RTL.
     - ``make r31-equiv`` (EQUIVALENT)
   * - RV31-1
     - The README had grown to about 20,000 characters and read as a release history.
     - medium
     - The README keeps the design, one picture, the status with the run and commit of each figure, the targets table of
       the current releases, the commands and the documents; each release's changes, runs and drop-in notes moved to
       the release notes.
     - reading of the README (under 8,000 characters) and of doc/release_notes.rst
   * - RV31-2
     - The mask list by cell called the top cell "the partition" where the top cell alone may change.
     - low
     - The check names the allowed cell by its role from its arguments (top cell or partition cell).
     - ``make r31-mask-list`` ("PASS  1 cell differs, the top cell nrfe_top alone") and ``r31-mask-list-bad`` ("FAIL  1 of 1
       cells that differ are not the top cell nrfe_top: nrfe_camera"); ``r3-mask-list`` and its bad case
   * - RV31-3
     - make power-fast repeated a partition's typical power run when its DEF was only newer than the report.
     - low
     - The typical runs follow a stamp of their inputs' SHA-256, rewritten only when a sum changes.
     - a touch of the DEF repeats nothing and a changed DEF repeats the run (run record R24)
   * - RV31-4
     - The partition's tree clocked its SRAMs 0.14 ns after their capture registers, taken from the reads that bound it.
     - low
     - In release 4.0's clock tree an SRAM later than its earliest capture register less 0.25 ns (placement estimate) gets
       a buffer of its own on the first row outside its halo, one to three levels up the tree.
     - ``final_sram_clock.rpt`` of the partition (every SRAM early at both corners on extraction) and the SRAM read rows of
       release 4.0's worst-path table (R24)
   * - DR4-1
     - The partition width was thought unable to hold the strip, halos and column (not a fault: 1,004.48 um fits in
       1,020 um).
     - high as reported
     - The specification gives the fit; the floorplan script derives the outline.
     - ``make r4-floorplan-check`` (60.8% at the floorplan, 1,020.00 x 1,190.70 um)
   * - DR4-2
     - A derivative's outline and power could grow unnoticed, with only the 3.x outlines locked.
     - medium
     - Release 4.0's configurations carry die_area_um2 goals at the derived outlines and the derived power goals; the
       floorplan check holds utilization at the floorplan to the target.
     - ``make r4-floorplan-check-bad`` (the same floorplan at 1,080 um fails at 49.1%); the goals in R24
   * - DR4-3
     - Two layouts carry one cell name, so a top could read the other variant's abstract.
     - medium
     - Each release builds in its own tree; release 4.0's top checks every partition view it reads against the record
       of the partition's build (see DR4-7); the integration notes say the variants cannot share a library.
     - ``make r4-abstract-check-bad`` (release 3.1's abstract fails)
   * - DR4-4
     - A new strap pitch would leave the partition origins off the top's straps.
     - low
     - The pitch stays 30 um; only the widths were derived again.
     - the sign-off grid checks and the IR tables of both levels (R24)
   * - DR4-5
     - The SRAM clock step gave its buffer and its net one name, and the netlist could not be read by the sign-off.
     - high
     - The buffer is named ``<macro>_clock_buffer`` and the net ``<macro>_clock``; the step stops if either exists.
     - the sign-off of ``nrfe_camera_r4`` (rtl, structure, crossings, equiv) and ``make r4-equiv``
   * - DR4-6
     - The SRAMs were early at the placement estimate (0.05 ns margin) but up to 0.07 ns late on the final extraction, and
       the buffer was placed inside the halo.
     - medium
     - Margin 0.25 ns at the estimate, up to three levels, the buffer on the first row outside the halo; the finishing
       stage reports each SRAM against its earliest capture register on extraction at both corners.
     - ``final_sram_clock.rpt`` (R24)
   * - DR4-7
     - The abstract check covered only the LEF, ran once as a file target and did not cover the timing views,
       insertion delay or GDS.
     - medium
     - The partition's build records the SHA-256 of its LEF, timing views, insertion delay and GDS with the outline; the
       top's layout stages check the views they read in every session, and the GDS merge checks the partition GDS.
     - ``make r4-abstract-check`` and ``r4-abstract-check-bad`` (release 3.1's abstract, and release 3.1's insertion
       delay beside release 4.0's abstract, both fail)
   * - DR4-8
     - The APPLY verdict follows L_P, so release 4.0's falls at T0 + 107, which the documents did not say.
     - medium
     - The specification and the interface give the verdict as T0 + 1 + L_P + 1 + 64 + 1 with both releases' values.
     - reading; the bench's apply runs on release 4.0 (R24)
   * - DR4-9
     - The top's Metal1 rails carried the highest current density in release 3.0 (65.7% of the allowance) and the top's
       own logic does not shrink, while its band is denser.
     - medium
     - The specification says the figure is not expected to fall; it is measured at the fast corner on release 4.0's top.
     - the current-density table of release 4.0 (R24)
   * - DR4-10
     - LATENCY and VIEW_LATENCY are pixel-domain reads, and the bench adapts to the taps it sees.
     - medium
     - The interface states when the reads answer; release 4.0's bench expects LATENCY 40 and VIEW_LATENCY 51.
     - the ``registers`` run on release 4.0 and ``make eco-bench-3.1``
   * - DR4-11
     - The power estimate scales classes by area and flop count; by unit from R18 the partition comes to 74 to 75 mW, so
       the 77.0 mW goal has about 3% margin.
     - low
     - Stated; the goal stays and is measured at sign-off.
     - the partition's power at sign-off (R24)
   * - DR4-12
     - The floorplan check held a utilization band, not the derived shape.
     - low
     - The check also compares the height with the die relation's for the width.
     - ``make r4-floorplan-check-bad`` (the height one row short fails)
   * - DR4-13
     - The specification gave the window 48 entries (it has 47) and no chain lengths; the design review lacked the
       release 4.0 and RV31 rows.
     - low
     - Corrected; chain lengths in the specification and integration notes; these rows.
     - reading; the scan shift check of release 4.0
   * - DR4-14
     - The SRAM clock buffers load nets higher up the tree, and skew and slew after the step were not reported.
     - low
     - The stage reports the tree after the step; the sign-off checks slew.
     - ``cts_clock.rpt`` and the sign-off's electrical checks of ``nrfe_camera_r4``
   * - RS4-1
     - The documents named a release run before its record existed, and the README still read "in progress".
     - high
     - The release run's record and run-table row, and the README with R24's figures and the measured runtimes.
     - run record R25
   * - RS4-2
     - Nothing had yet shown that release 4.0's changes to shared stage scripts left the released layouts unchanged.
     - medium
     - ``make release-hashes`` in the release run; release 4.0's own hashes join the record before the next release
       changes a shared script, as every earlier release's did.
     - ``make release-hashes`` in R25
   * - RS4-3
     - ``gain_bank_odd`` reached only 0.113 ns of the step's 0.25 ns margin (its next net up was full) and is 0.05 ns
       late at the sign-off's derated timing; nothing flags a miss, and the specification mixed two margins.
     - medium
     - One rule in the specification; the SRAM stays a listed miss of release 4.0 (its read has +0.379 ns). For the
       next hardening: climb past a full net, and fail the stage on a derated miss.
     - open; R24's SRAM table and worst-path rows
   * - RS4-4
     - The partition's reset recovery (+0.096 ns) runs through a chain of buf_16 cells over little distance, below
       the repair's 0.2 ns margin; flat timing gives the same path 1.568 ns.
     - medium
     - Stated in the run record, the release notes and the integration notes; for the next hardening, a buffer tree
       for ``pix_rst_n`` before repair.
     - open; R24
   * - RS4-5
     - The worst-path table counted the reference clock's tree as data stages of a port path.
     - low
     - Data stages counted from the port.
     - ``make worst-paths`` on R24 (28 stages, longest sg13g2_buf_16 0.18 ns)
   * - RS4-6
     - The integration notes gave release 4.0's drop-in but release 3.x's clock arrivals, tap positions and
       currents, spares, and no word on density.
     - medium
     - Release 4.0's tap table, clock arrivals, spares and limitations; the density the chip must check.
     - reading against R24's reports
   * - RS4-7
     - make ci had no clean-clone pass with release 4.0, skipped release 4.0's top floorplan check and ran more
       threads than the machine's cores.
     - medium
     - ``check-floorplan-top`` of release 4.0 in ``make ci``; seven threads for the function checks beside two
       four-thread layouts.
     - ``.ci/run`` in a clean clone (release notes)
   * - RS4-8
     - Nothing in the hand-off told the two variants' views apart.
     - medium
     - ``build/handoff/RELEASE/manifest.txt`` with the release and every view's SHA-256.
     - ``make handoff TOP_RELEASE=4.0``
   * - RS4-9
     - The clusters by the APPLY window group hold exactly the NOR2 that two fixes need (52 for 52).
     - low
     - Stated; the requirement is met with no margin in that type.
     - ``make r4-spare-check``
   * - RS4-10
     - R24 said every bad input ran and listed nothing unchecked.
     - low
     - R24 names the bad inputs run and what the sign-off left unchecked.
     - reading of R24
   * - RS4-11
     - RV31-3's test had not run on the real tree.
     - low
     - A touch of release 4.0's partition DEF and then a changed DEF, with the power step's output.
     - trial in run record R25
   * - RS4-12
     - The specification gave no chain lengths for release 4.0.
     - low
     - The lengths are in the specification and the integration notes.
     - reading; the scan check of release 4.0
   * - RS4-13
     - One top net (the inverted ``test_mode`` to the partitions' reset bypass) reaches a slew of 2.281 ns against its
       limit of 2.507 ns.
     - low
     - Stated in the integration notes; it is static in each mode. For the next hardening, a buffer.
     - open; the sign-off's electrical check passes
   * - RS4-14
     - The hand-off tables of the working tree named a commit with uncommitted changes.
     - low
     - The release run builds every table from a clean checkout.
     - R25
   * - RP-1
     - The "pixel domain in reset" flag followed the resets' pins through the pclk half's synchronizer, not the pixel
       domain: with ``pix_clk`` stopped, STATUS read 0x1 and a pixel-domain read held the bus until ``pix_clk`` ran,
       then was served late.
     - high
     - Releases 3.2 and 4.1: three ``pix_clk`` flops cleared by the crossing's raw reset count the edges after its
       release, and a synchronizer without a clear brings the count into pclk; the flag is set until both halves
       have left reset. The interface states its timing.
     - bench ``clock_stopped``; ``make eco-bench-3.2`` and ``make eco-bench-4.1`` (the run fails on 3.1 and 4.0)
   * - RP-2
     - ``scan_en`` had no budget in any mode: every SDC held it by case analysis, so its tree to about 22,200 scan
       flops and every clock gate's test enable was never timed, and the test-mode views carried no constraint on it.
     - medium
     - ``capture`` times it at both levels, 0 to 9 ns at the top's pin against each test clock and 0 to 15 ns at the
       partition's (specification, Timing budgets); the partition's views carry its setup and hold.
     - sign-off timing of ``nrfe_camera_r3``, ``nrfe_camera_r41``, ``nrfe_top_r32`` and ``nrfe_top_r41`` (R26)
   * - RP-3
     - Once ``scan_en`` switches, its pin met logic with no buffer: release 4.0's partition pin drove a scan flop's
       enable, and release 3.2's first top layout drove one at the top.
     - medium
     - A buffer at the pin: an ECO on release 4.0's routed partition, and a placement step in both new tops.
     - the sign-off's electrical check (``port_buffers``); the frozen table of ``nrfe_camera_r41``
   * - RP-4
     - Release 4.1's first top layout placed its pins again (the floorplan's pin placer), 586 pin differences from
       release 4.0's abstract.
     - medium
     - Release 4.0's pins from its routed DEF (flow/nrfe_top/pins_4.0.tcl), as release 2.0 took release 1.1's.
     - ``make r41-lef-compare`` (and ``r41-lef-compare-bad``)
   * - RP-5
     - Release 4.1's first top layout stopped at global route (overflow at the mouth of the channel between the south
       partitions), where release 4.0's routed with a like overflow.
     - low
     - The layout with release 4.0's pins and the port buffer routed with no violation; the router's warning at that
       place stays.
     - R26
   * - RP-6
     - The flag's count flops are not bypassed in the test modes, so there the flag needs clock edges to clear.
     - low
     - The function at the ports is specified in ``func`` only (specification, Clocks, resets and modes).
     - reading
   * - RP-7
     - A ``pix_clk`` that stops after the pixel domain has left reset is not seen by the flag, and a pixel-domain
       transfer then waits with no bound (the table time-out counts ``pix_clk`` cycles).
     - low
     - Not specified; stated as a limitation in the integration notes.
     - open
   * - RP-8
     - The documents disagreed with the design on STATUS timing, transfers held across a ``presetn`` release, APPLY
       writes with bit 0 at 0, line starts right after a pixel reset, the stitcher without a right line, reset
       values and the per-view shadow rule.
     - low
     - Interface, specification and integration notes state what the design does.
     - reading of the RTL of release 3.2; a simulation of the flag's timing
   * - RP-9
     - The earlier releases' layouts (1.0 to 4.0) time ``scan_en`` nowhere and so cannot meet the locked limits' new
       entry.
     - low
     - They are superseded by 3.2 and 4.1 and leave the build; the README names the commit at which they run.
     - README
