Run 16: clean rebuild of three releases, and repeatability of the ECOs
=======================================================================

Run 16 cloned commit ``7d85a55`` into a fresh folder with an empty build
folder and ran ``make signoff BACKEND_CPUS=0-14``. It rebuilt release 1.0,
signed it off and ran every project script on it, did the same for release
1.1's ECO, and then built release 1.2's timing ECO and started its whole
sign-off. That sign-off found a clock slew over its limit, and the run was
stopped before release 1.2's own scripts; no ``--release`` run was made and
release 1.2 is not declared.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS scioto_bmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scioto_bmc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scioto_bmc_timing (stopped): frozen, slack, electrical, parasitics, corners, lvs,
     constrained, exceptions, sdc, routing and others PASS;
     FAIL clocks 14 of 16: slew/func/TT 65.911 ps (at most 60),
     u_update.coef_less_leak[4][6]$_DFF_P_/CLK; 11 of 6648 pins over

On releases 1.0 and 1.1 every project script passed: lockup links in shift,
power breakdown, known risks, stage spread 114.2 ps, fanout, floorplan and
scan check, scan shift through all eight chains, and both four-state reset
checks. Release 1.1's risk report now reads its ECO's own global route
(two congested gcell edges in the whole core, none in the SRAM channels;
most used channel edges 100% of the 16 free M3 tracks, 315 and 253 full
edges).

The clock slew came from attempt c of run 15: eight new registers on each
of twelve leaves of the update clock, each driven by an LVT BUFx6f. Commit
``bea191a`` drives those leaves from the SLVT twins of their buffers; on
that layout the sign-off command's clock and frozen checks pass (``--only
clocks,frozen``: 16 of 16 and 5 of 5), at the cost of a worse coupling
estimate (run 15, attempt e).

Release 1.2 at commit ``bea191a``
---------------------------------

``make signoff-timing`` then ran on a working build of commit ``bea191a``
(not a clean checkout). The whole sign-off gave 29 checks passed, the
``record`` check failed because ``runs/signoff.csv`` has no row for the
configuration yet, and every other check passed: clocks 16 of 16, frozen 5 of
5, goals 14 of 14, bench, coverage and mutants (93.3%, control 95.0%),
equivalence, DRC and LVS.

.. code-block:: text

   setup at SS +24.1 ps, hold at FF +12.1 ps (release 1.1: +22.3, +12.1)
   shift setup at SS +4.64 ns, hold at FF +12.1 ps
   52,063 placed cells, 58.8% utilization, power 46.59 mW, IR drop 1.25%
   port skew 21.1 ps
   cells added 6,691, removed 5,066, resized 607, moved 158; 17,369 nets routed again

Of the project's scripts, the lockup links and the risk report passed
(worst ``adc_*`` setup +24.1 ps; channels' most used edges 100% of 16 free M3
tracks, 337 and 217 full edges, no congested edge), the stage spread is
114.2 ps, and the crosstalk report of releases 1.0 and 1.1 ran. The
floorplan and scan check and the scan shift failed on one rule: the chains
hold 825 to 831 flops, and the check allows a spread of one. The ECO's
stitching bounded each chain at an even share but did not fill the chain
far from the update. The four-state reset checks of release 1.2 did not run,
because the scan shift stopped that make call.

A trial that gave every chain its exact share (830 or 831 flops, the
chains that were longest before taking the odd flops) passed the floorplan
and scan check, the scan shift, both four-state reset checks and the stage
spread (119.8 ps), and the sign-off command's slack, clock and frozen
checks (``--only``). But its routed repair went another way: setup at SS
+14.1 ps and hold at FF +12.1 ps by the sign-off command, 7,032 cells added
(over the configuration's bound of 7,000), and the coupling estimate -34.1
ps on 26 ends. Its plain setup falls more than 5 ps below release 1.1's
+22.3 ps, so it was not committed, and release 1.2 stays at commit
``bea191a``'s layout.

Repeatability
-------------

Run 11 recorded -4.6 ps of setup at SS where a later rebuild of the same
commit gave -10.9 ps. Rebuilds of run 11's commit (``a25345a``) at 4, 6 and
8 threads, on six and on three CPUs, and twice at the same settings, all
gave the same final DEF and -10.9 ps; run 11's table row with more routed
rounds (-13.0 ps) came back exactly as well. The thread count and CPU set do
not change the result. The ECO read its repair settings from an environment
variable that its input stamp did not record, and run 11's trials ran on
uncommitted settings files, so -4.6 ps most likely came from a state that was
never committed; no log of run 11 survives to show which. Three settings
files gave three different final DEFs under one stamp. The settings file is
now a make variable, stamped with the ECO's options, and the ECO writes the
scripts' commit to ``eco/source.txt``.

``scripts/compare_builds.sh`` compares two ECO builds: the final DEF and
netlist by checksum and every summary figure but the run time. It failed on
run 11's build against the current one and on a copy without a DEF or with
a damaged summary line.

.. code-block:: text

   release 1.1, run 16 against run 13 and against the working build
     final DEF sha256 5f994fa52dc277bd... in all three
     compare: PASS, summary figures identical (11 lines)
   release 1.2 (attempt c), run 16 against the working build of the same scripts
     compare: PASS, summary figures identical (15 lines)
   release 1.0, run 16 against the working build
     final DEF sha256 7d405cbf5c9730c4... in both

What was not done
-----------------

- Release 1.2's whole sign-off on a clean checkout, its own scripts, the
  ``--release`` run and its hand-off views (``make handoff-timing``).
- Release 1.2 with the SLVT leaf buffers was not built twice for comparison.
- The ``--record`` run of release 1.2's configuration.
