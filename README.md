Waterton-BTT
============

Waterton-BTT is a four-plane bunch-by-bunch tune and instability tracker for a collider ring of 192 bunch slots, of which up to 64 are filled.
Each plane keeps a 32-turn sliding DFT of eight bins for every filled bunch, finds the peak bin and sends it to the top, which interpolates the tune, tracks the peak's growth from turn to turn and flags unstable bunches.
It is implemented in IHP SG13G2 at a 120 MHz core clock as two hardened levels: the plane partition `btt_plane`, placed four times, and the top `btt_top`, with 18 SRAM macros in all.

![The routed and filled top level of commit 8a5034c, from `make runs/pictures/btt_top_routed.png`](runs/pictures/btt_top_routed.png)

Status
------

Release 1.1 is commit 67e3fe6, and it is the signed-off release.
One run of `make release` from an empty build folder on that commit gave SIGNOFF PASS at both levels, in `make signoff` and at the release bars, with every one of the project's own checks passing, and built the hand-off (run record Release 1.1).
It carries no fill, so the chip's fill must reach into its outline (Integration notes, Fill and density).

Since then both levels fill their outlines in a stage of their flow, and both sign-off configurations run the kit's density rules (run record Fill of both levels).
On the filled layout of commit 8a5034c the partition gives SIGNOFF PASS, at the release bars too, and the top passes every check but the density rules of the 800 um windows that straddle the notch.
The kit's density deck counts the notch, which holds the neighbour's block, as empty in those windows, and within the outline each of them meets its minimum by the deck's own figures.
Those two rules stand in `signoff/pending` with reasons that start with `tool:`, and `make check-density-windows` stands in for them. The top's sign-off can then at best be SIGNOFF OPEN, which the release bars refuse, so release 1.2 is not cut.
`make release` was run from an empty build folder on commit 8a5034c all the same, and its results are recorded (run record Release run of commit 8a5034c).

What is closed and what is open:

| Item | State |
|---|---|
| Sign-off of release 1.1, release bars | closed: SIGNOFF PASS for `btt_plane` (30 checks) and `btt_top` (31 checks) with `--release` in the release run of 1.1 |
| Fill inside the block | closed on commit 8a5034c: Metal1 to TopMetal2 fill in the database, Activ fill and the L outline in the GDS, decap cells in place of 33,958 of the partition's and 12,675 of the top's filler cells |
| Global density | closed: every global minimum met at both levels, the top measured over its L outline (plan, Fill) |
| Density in 800 um windows, partition | closed: no window under a minimum |
| Density in 800 um windows, top | open (`tool:` rows in `signoff/pending`): 12 Activ windows and 8 to 13 windows a metal, all over the notch, miss 25% over the whole window; within the outline the lowest is 29.2% (Metal2), and `make check-density-windows` passes |
| Sign-off of the filled layout | open: SIGNOFF PASS for `btt_plane`, in `make signoff` and at the release bars; for `btt_top`, SIGNOFF FAIL on the window rules alone in the release run of 8a5034c, before they were listed; with the rows in `signoff/pending` the same results give SIGNOFF OPEN, though no run has been repeated with them |
| DRC and LVS on the filled layouts | closed but for the density windows: the partition passes the deck's main and extra rules and LVS, the top the main rules and LVS in its sign-off run and the 862 extra rules in a run of their own (`make signoff-top-extra`) |
| Timing with the fill | closed: flat setup +0.654 ns (at least +0.60 ns), flat hold +0.060 ns (at least +0.05 ns), flat tree offset -0.020 and -0.021 ns, spread 0.217 ns, `aclk` +0.022 and -0.034 ns, smallest flat hold at a port +0.063 ns (`s_axi_araddr`), read on the flow's extraction, which counts the fill; sign-off's extraction leaves the fill out |
| The project's own checks on the filled layout | closed: all ten in `make signoff` pass in the release run of 8a5034c, and `make check-density-windows` passes on its top's report |
| Antennas with diffusions joined per metal | closed: `make check-antenna` passes on the filled top's GDS, no marker (37 minutes) |
| Outline goals, die area | closed: 1,658,862 um2 (at most 1,690,000) and 11,473,497 um2 (at most 11,700,000) |
| Releases 1.0 and 1.1 | closed: commits d7f9f1c and 67e3fe6 (run records Release 1.0 and Release 1.1) |
| Release 1.2 | open: not cut while the top's window rules stand in `signoff/pending` |
| Alignment of `aclk` | open: within 0.05 ns on the filled layout (+0.022 and -0.034 ns), but a buffer stage cannot correct both corners at once, and an earlier repeated tree stage missed it by 0.008 ns |
| Clock power of the balance | open: the leaf buffers behind early leaves are placed without asking whether the spread needs them |
| Known weaknesses | open: listed in Verification (Known weaknesses), among them the fill that sign-off's extraction leaves out, the partition's TopMetal2 margin, scan checked by shifting only, and netlist simulations without delays |

Release 1.1
-----------

The release commit is 67e3fe6.
`make release THREADS=8` ran on a fresh clone of it with an empty build folder in 8,590 s: `make signoff` (6,642 s), then the sign-off of both levels at the release bars, then the hand-off of 27 files for the partition and 20 for the top.
It is rebuilt from its own commit, in a fresh clone checked out at 67e3fe6 with an empty build folder, by `make release THREADS=8`; the make files of later commits run the release differently.
Release 1.0 is commit d7f9f1c, and its run took 8,373 s (run record Release 1.0); it is rebuilt the same way from its own commit.

Filled layout, commit 8a5034c
-----------------------------

The design commit is 8a5034c, and the commits after it change the list of open items, the check that stands in for them, records and documents, not the design, its constraints or its flow.
`make release THREADS=8` ran on a fresh clone of it with an empty build folder (run record Release run of commit 8a5034c).
The partition gave SIGNOFF PASS with its record renewed and at the release bars, the top's record run passed every check that it ran, the top's extra-rule DRC passed, and every own check passed.
The top's release-bar run ended SIGNOFF FAIL on the density rules of the windows over the notch alone (AFil.g2 and M1Fil.h to M5Fil.h), with its 30 other checks passing, so the run built no hand-off; `make check-density-windows` passes on that run's report.
The run took 7,560 s.
Figures of the filled layout that differ from release 1.1:

| Target | Limit | Release 1.1 | Commit 8a5034c |
|---|---|---|---|
| Global density, partition, lowest layer | Activ 35%, metals 35%, TopMetal 25% | none filled | Activ 37.81%, Metal2 35.82%, TopMetal2 25.14% |
| Global density, top over its outline, lowest layer | same | none filled | Activ 36.93%, Metal2 35.51%, TopMetal1 38.59% |
| Top setup and hold, sign-off (fill left out) | at least 0 | +1.033 and +0.061 ns | +1.132 and +0.062 ns |
| Flat setup and hold, with the fill | at least +0.60 and +0.05 ns | +0.668 and +0.051 ns (no fill) | +0.654 and +0.060 ns |
| Flat offset, slow and fast; spread | within 0.05 ns; at most 0.30 ns | +0.001, -0.033 ns; 0.240 ns | -0.020, -0.021 ns; 0.217 ns |
| `aclk` against `clk`, slow and fast | within 0.05 ns | -0.004, -0.039 ns | +0.022, -0.034 ns |
| Smallest flat hold at a port | at least 0.05 ns | +0.063 ns | +0.063 ns |
| Idle and partial load | at most 15% and 40% | 10.1% and 21.6% | 10.3% and 21.5% (10.4% idle with the decap cells' leakage) |
| Drop at 1.25 times full load | at most 2% | 1.181% and 1.292% | 1.133% and 1.252% |
| Top's power and drop at sign-off | drop at most 1.0% | 147.36 mW, 0.85% | 146.25 mW, 0.81% |
| Top's cell area | | 537,685 um2 | 537,282 um2 |

Targets and results
-------------------

Figures come from the release run on commit 67e3fe6 (run record Release 1.1), from the runs named in each row.
The run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup, slow corner, routed | slack at least 0 at 8.333 ns | +0.750 ns | release-bar sign-off, `runs/signoff_btt_plane.txt` |
| Partition hold, every corner | at least 0 | +0.047 ns | same |
| Top setup, timed with the partition's views | at least 0 | +1.033 ns | release-bar sign-off, `runs/signoff_btt_top.txt` |
| Top hold | at least 0 | +0.061 ns | same |
| Flat setup and hold, every mode, slow and fast | at least 0 | +0.668 ns and +0.051 ns | `make check-flat-timing`, `runs/make_signoff.txt` |
| Flat offset of the partitions' registers from the top's, func | within 0.05 ns at the slow and the fast corner | +0.001 and -0.033 ns | `make check-clock-tree-flat`, same |
| Flat spread of `clk` over its sinks, slow corner | at most 0.30 ns | 0.240 ns | same |
| Flat hold at every port, every mode, both corners | at least 0.05 ns | +0.063 ns (`s_axi_araddr`) | `make port-margins`, same |
| Results per turn | at least 256 | 256 | bench `workload` |
| Flag latency, uncontended | at most 40 cycles | 33 cycles | bench `latency` |
| Idle standard-cell power | at most 15% of full load, no SRAM selected | 10.1%, no SRAM selected | `make power-ratio`, `runs/make_signoff.txt` |
| Partial-load standard-cell power | at most 40% of full load | 21.6% | same |
| Static drop, partition, full load | at most 0.6% | 0.11% | sign-off of the partition |
| Static drop, top, full load | at most 1.0% | 0.85% | sign-off of the top |
| Static drop at 1.25 times full load, both levels | at most 2% | 1.18% (VDD), 1.29% (VSS) | `make ir-maps`, `runs/make_signoff.txt` |
| Memory BIST of 18 SRAMs on the final netlist | passes | 18 of 18 pass | `make bist-netlist` |
| Control outputs known after reset, four states | none unknown | none, on RTL and netlist | `make xcheck` |
| Scan shift through every chain | no mismatch | 0 mismatches, 4 chains of 1051 and 8 of 2760 or 2761 | `make check-scan` |
| DRC and LVS | no marker | 0 markers, LVS clean at both levels; the top's release run on the deck's main rules, and its extra rules in a run of their own (run record Top, DRC with the deck's extra rules) | sign-off runs |
| Die area, partition (outline goal) | at most 1,690,000 um2 | 1,658,862 um2 | sign-off goals |
| Die area, top (outline goal) | at most 11,700,000 um2 | 11,473,497 um2 | sign-off goals |
| Cells, partition | 17,000 estimated by the specification; 23,500 planned | 21,826 logic cells | sign-off size check, the plan (Sizing parameter) |
| Cells, top without partitions | 13,000 estimated by the specification; 20,600 planned | 20,281 logic cells | same |
| Starting utilization, partition | 53% | 53.1% | floorplan check |
| Channels between partitions | under 40 um | 36 and 39.36 um | floorplan check |
| Sample pins | on the notch's edges | all 72 touch the notch | floorplan and notch checks |
| Coverage, lines and branches | at least 90% | top 98.5% and 96.4%, partition 97.8% and 95.7% | sign-off coverage check |
| Mutants caught | 26 of 30 and 14 of 20 | top 28 and 19, partition 27 and 19 | sign-off mutants check |

The specification's cell counts were estimates made before the RTL, and the plan now derives each level's planned size unit by unit from the frozen RTL.
The sign-off size check applies 1.5 times the locked figures of 34,000 and 26,000 cells.

RTL freeze
----------

The RTL is frozen at commit 5d6d23e, the last change under `rtl/`.
Coverage is part of CI from then on.
A later RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

Documents
---------

- `doc/plan.rst`: the plan, with the derivation of throughput, latency, floorplan, drop and timing margins.
- `doc/interface.rst`: ports, registers, exact arithmetic, resets, and the outcome wherever requests meet.
- `doc/integration.rst`: what the chip must provide, the outline and notch, pins by edge, supply taps, budgets, scan, BIST over JTAG, bring-up and the hand-off.
- `doc/verification.rst`: the testbench runs, coverage, mutants and known weaknesses.
- `doc/design_review.rst`: the findings of the plan's reviews and the test or run that covers each.
- `runs/`: the runs table (`runs/runs.csv`), a record of each run that decided something, pictures and sign-off excerpts.

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers and the coefficient package, `plane/` the partition, `top/` the top |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | one Tcl script per layout stage and level, with its settings |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan targets, clock trees and their balance, flat timing, hold paths, port margins, scan chains, power ratios and drop maps, the notch, antennas), the hold buffer classes, and the generators of the integration tables and the hand-off manifest |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools, with their versions |
| `tests/` | test inputs that the project writes (`tests/cases/`) and the model check |

Building
--------

The tools are those installed on the machine; `tools/README.rst` names them, their versions and which one runs each step.
The project also needs the sign-off command `signoff` (1.6d), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Yosys.

    make place-plane          # the partition: synthesis, floorplan, power grid, scan, placement
    make route-plane gds-plane views-plane
    make place-top            # the top, with the partition as a placed block
    make bench-verilator-all  # every testbench run
    make signoff-plane        # the partition's whole sign-off
    make signoff-top          # the top's whole sign-off, after the partition's
    make signoff              # both levels rebuilt to GDS, both sign-off runs, the top's extra-rule DRC and the project's own checks
    make handoff              # build/handoff/btt_plane and btt_top with a manifest each, after make signoff
    make release              # make signoff with both levels also at the release bars, then the hand-off (about 2.1 hours at 8 threads)

The project's own checks also run one by one: `check-floorplan`, `check-clock-tree-plane`, `check-flat`, `hold-paths`, `port-margins`, `check-scan`, `netlist-sim`, `power-ratio`, `ir-maps`, `check-notch`, and `check-density-windows`, which stands in for the top's density windows over the notch and reads the top's sign-off run.
Each has a failing case that must fail: `check-floorplan-bad`, `check-clock-tree-bad`, `check-clock-tree-bad-top`, `check-clock-tree-bad-flat` (the balance and spread limits of the flat tree), `check-flat-timing-bad`, `hold-paths-bad`, `port-margins-bad`, `check-scan-bad`, `netlist-sim-bad`, `power-ratio-bad`, `ir-maps-bad`, `check-notch-bad` and `check-density-windows-bad`.
`make hold-buffers` classes the top's hold buffers by the path that each one fixes.
The integration notes' tables come from `make pin-table` and `make tap-table`, whose scripts fail on input they cannot place (`pin-table-bad`, `tap-table-bad`), and `handoff-bad` shows the manifest refusing an open or absent sign-off run.
The top's DRC with the deck's extra rules, which the top's configuration and a release run leave out above 10,000 cells, runs on its own for about an hour as `make signoff-top-extra`, beside the top's sign-off run in `make signoff`.
Each level's fill is a stage of its flow (`flow/common/fill.py`, with the settings in `flow/plane/fill.json` and `flow/top/fill.json`), and `make runs/pictures/btt_top_fill_edge.png` draws the fill at a partition's edge.

`make check-antenna` runs, for about 35 minutes, a stricter copy of the kit's antenna deck on the merged GDS of the top, in which a diffusion protects a gate only from the metal that joins it (run record Top antennas across the partitions' edges); `check-antenna-bad` is its failing case.

Every result is rebuilt from the committed files under `build/`, which is not committed.
A stage is redone when the content of its inputs changes.
Each stage's stamp is renewed whenever make reads the Makefile, even with `-n`, so after an edit of a stage's inputs any make call marks that stage stale in the build folder that it names.

Testing
-------

The test command is

    bash .ci/run

which runs the testbench, coverage and mutants at both levels (`signoff run ... --only lock,design,bench,mutants,coverage`), the partition's flow through global placement with its constraint gate, the equivalence of the placed partition with its RTL, the early sign-off run of both levels, the floorplan check with its failing case, and the failing cases of the pin table, the hand-off manifest and the antenna check.
It ends with a line `N passed, N failed`.
