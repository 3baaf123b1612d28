Runs
====

One row for each run that decided something. Slack in ns at the slow corner
for setup and the fast corner for hold, from the flow's own extraction unless
the row says sign-off. Area is standard-cell area without SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - R01
     - partition (TAPS 2)
     - synthesis
     - +0.12 est.
     - 
     - 
     - 
     - 
     - 329,487
     - r01-synthesis-taps.rst
   * - R01
     - partition (TAPS 4)
     - synthesis
     - +0.08 est.
     - 
     - 
     - 
     - 
     - 427,649
     - r01-synthesis-taps.rst
   * - R01
     - top
     - synthesis
     - +0.004 est.
     - 
     - 
     - 
     - 
     - 169,831
     - r01-synthesis-taps.rst
   * - R02
     - partition
     - detailed route
     - +0.16
     - 0
     - +0.06
     - 0
     - 0
     - 
     - r02-first-layout.rst
   * - R02
     - top
     - global route
     - +0.36 (placed)
     - 0
     - 
     - 0
     - 
     - 220,188 (placed)
     - r02-first-layout.rst
   * - R03
     - partition
     - detailed route
     - +0.163
     - 0
     - +0.053
     - 0
     - 0
     - 
     - r03-outline-freeze.rst
   * - R03
     - top
     - detailed route
     - +0.415
     - 0
     - +0.002
     - 0
     - 0
     - 
     - r03-outline-freeze.rst
   * - R04
     - partition
     - sign-off (FAIL)
     - -0.301
     - -0.747
     - +0.021
     - 0
     - 0
     - 
     - r04-first-signoff-partition.rst
   * - R05
     - partition
     - sign-off
     - +0.050
     - 0
     - +0.039
     - 0
     - 0
     - 547,365
     - r05-signoff-both-levels.rst
   * - R05
     - top
     - sign-off
     - +0.288
     - 0
     - +0.035
     - 0
     - 0
     - 254,644
     - r05-signoff-both-levels.rst
   * - R06
     - partition
     - SIGNOFF PASS
     - +0.050
     - 0
     - +0.039
     - 0
     - 0
     - 547,365
     - r06-signoff-pass.rst
   * - R06
     - top
     - SIGNOFF PASS
     - +0.288
     - 0
     - +0.035
     - 0
     - 0
     - 254,644
     - r06-signoff-pass.rst
   * - R07
     - both, clean checkout
     - SIGNOFF PASS
     - +0.050 / +0.288
     - 0
     - +0.039 / +0.035
     - 0
     - 0
     - 
     - r07-clean-signoff.rst
   * - R08
     - partition
     - sign-off, random-texture window
     - +0.263
     - 0
     - +0.053
     - 0
     - 0
     - 548,130
     - r08-peak-load-closure.rst
   * - R08
     - top
     - sign-off timing after the scan change
     - +0.687
     - 0
     - +0.072
     - 0
     - 0
     - 
     - r08-peak-load-closure.rst
   * - R09
     - partition, clean checkout
     - SIGNOFF PASS
     - +0.263
     - 0
     - +0.053
     - 0
     - 0
     - 548,132
     - r09-clean-signoff-trunk-spacing.rst
   * - R09
     - top, clean checkout
     - sign-off, routing failed, stopped
     - 
     - 
     - 
     - 0
     - 1
     - 
     - r09-clean-signoff-trunk-spacing.rst
   * - R10
     - partition, clean checkout
     - SIGNOFF PASS
     - +0.263
     - 0
     - +0.053
     - 0
     - 0
     - 548,132
     - r10-clean-signoff-record.rst
   * - R10
     - top, clean checkout
     - SIGNOFF PASS
     - +0.617
     - 0
     - +0.069
     - 0
     - 0
     - 253,510
     - r10-clean-signoff-record.rst
   * - R11
     - both, clean checkout, release bars
     - SIGNOFF PASS
     - +0.263 / +0.617
     - 0
     - +0.053 / +0.069
     - 0
     - 0
     - 
     - r11-release.rst
   * - R12
     - top, release 1.1 ECO on 1.0's routed top
     - SIGNOFF PASS
     - +0.619
     - 0
     - +0.069
     - 0
     - 0
     - 254,992
     - r12-eco-release-1.1.rst
   * - R12
     - partition and top 1.0, clean checkout
     - SIGNOFF PASS
     - +0.263 / +0.617
     - 0
     - +0.053 / +0.069
     - 0
     - 0
     - 
     - r12-eco-release-1.1.rst
   * - R13
     - partition and both releases of the top, clean checkout, release bars
     - SIGNOFF PASS
     - +0.263 / +0.617 / +0.619
     - 0
     - +0.053 / +0.069 / +0.069
     - 0
     - 0
     - 
     - r13-release-1.1.rst
   * - R14
     - partition, release 2.0 with spares
     - SIGNOFF PASS
     - +0.246
     - 0
     - +0.048
     - 0
     - 0
     - 553,762
     - r14-release-2.0-spares.rst
   * - R14
     - top, release 2.0 with spares
     - SIGNOFF PASS
     - +0.814
     - 0
     - +0.072
     - 0
     - 0
     - 262,867
     - r14-release-2.0-spares.rst
   * - R15
     - partition and top 1.0, top 1.1, partition and top 2.0, clean checkout, release bars
     - SIGNOFF PASS
     - +0.263 / +0.617 / +0.619 / +0.246 / +0.814
     - 0
     - +0.053 / +0.069 / +0.069 / +0.048 / +0.072
     - 0
     - 0
     - 
     - r15-release-2.0.rst
   * - R16
     - top, release 2.1, metal-only fix on release 2.0's routed top
     - SIGNOFF PASS
     - +0.801
     - 0
     - +0.072
     - 0
     - 0
     - 262,867
     - r16-release-2.1-metal-fix.rst
   * - R17
     - partition and top 1.0, top 1.1, partition and top 2.0, top 2.1, clean checkout, release bars
     - SIGNOFF PASS
     - +0.263 / +0.617 / +0.619 / +0.246 / +0.814 / +0.801
     - 0
     - +0.053 / +0.069 / +0.069 / +0.048 / +0.072 / +0.072
     - 0
     - 0
     - 
     - r17-release-2.1.rst
   * - R18
     - partition 2.0, power breakdown by unit and class (no layout run)
     - read of sign-off power
     - 
     - 
     - 
     - 
     - 
     - 
     - r18-release-3.0-power-breakdown.rst
   * - R19
     - partition 3.0 (power respin) and top 2.1 around it, record
     - SIGNOFF PASS / OPEN (frozen: tool)
     - +0.232 / +0.801
     - 0
     - +0.050 / +0.072
     - 0
     - 0
     - 574,143 / 262,867
     - r19-release-3.0-power.rst
   * - R20
     - all releases 1.0 to 3.0, clean checkout, release bars
     - SIGNOFF PASS (7 configurations); nrfe_top_r3 FAIL on frozen and goals (tool)
     - +0.263 / +0.617 / +0.619 / +0.246 / +0.814 / +0.801 / +0.232 / +0.801
     - 0
     - +0.053 / +0.069 / +0.069 / +0.048 / +0.072 / +0.072 / +0.050 / +0.072
     - 0
     - 0
     - 
     - r20-release-3.0.rst
   * - R21
     - top 3.0 (release 2.1's DEF), configuration without a frozen table
     - SIGNOFF PASS
     - +0.801
     - 0
     - +0.072
     - 0
     - 0
     - 
     - r21-release-3.0-top-configuration.rst
   * - R22
     - top 3.1 (metal-only fix on release 2.1's routed top), record
     - SIGNOFF PASS
     - +0.801
     - 0
     - +0.072
     - 0
     - 0
     - 
     - r22-release-3.1-metal-fix.rst
   * - R23
     - all releases 1.0 to 3.1, clean checkout, release bars
     - SIGNOFF PASS (9 configurations)
     - +0.263 / +0.617 / +0.619 / +0.246 / +0.814 / +0.801 / +0.232 / +0.801 / +0.801
     - 0
     - +0.053 / +0.069 / +0.069 / +0.048 / +0.072 / +0.072 / +0.050 / +0.072 / +0.072
     - 0
     - 0
     - 
     - r23-release-3.1.rst
   * - R24
     - partition and top 4.0 (two taps, both levels hardened again), record
     - SIGNOFF PASS (2 configurations)
     - +0.096 / +0.456
     - 0
     - +0.066 / +0.058
     - 0
     - 0
     - 452,981 / 270,525
     - r24-release-4.0.rst
   * - R25
     - all releases 1.0 to 4.0, clean checkout, release bars
     - SIGNOFF PASS (11 configurations), every check and bad input as expected, exit 0
     - +0.263 / +0.617 / +0.619 / +0.246 / +0.814 / +0.801 / +0.232 / +0.801 / +0.801 / +0.096 / +0.456
     - 0
     - +0.053 / +0.069 / +0.069 / +0.048 / +0.072 / +0.072 / +0.050 / +0.072 / +0.072 / +0.066 / +0.058
     - 0
     - 0
     - 
     - r25-release-4.0.rst
   * - R26
     - partitions 3.0 (release 3.2) and 4.1 (port buffer ECO), tops 3.2 and 4.1 (laid out again), record
     - SIGNOFF PASS both partitions; tops FAIL on gatesim alone (bench run clock_stopped, one random start)
     - +0.232 / +0.096 / +0.165 / +0.567
     - 0
     - +0.050 / +0.062 / +0.065 / +0.071
     - 7,548 / 7,730 (tops, router's total)
     - 0
     - 
     - r26-releases-3.2-4.1.rst
   * - R27
     - releases 3.2 and 4.1, clean checkout of 8677343, release bars
     - SIGNOFF PASS (4 configurations), every check and bad input as expected, exit 0
     - +0.232 / +0.165 / +0.096 / +0.567
     - 0
     - +0.050 / +0.065 / +0.062 / +0.071
     - 
     - 0
     - 
     - r27-releases-3.2-4.1.rst
