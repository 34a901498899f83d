Waterton-BTT
============

Waterton-BTT is a four-plane bunch-by-bunch tune and instability tracker for a collider ring of 192 bunch slots, of which up to 64 are filled.
Each plane keeps a 32-turn sliding DFT of eight bins for every filled bunch, finds the peak bin and sends it to the top, which interpolates the tune, tracks the peak's growth from turn to turn and flags unstable bunches.
It is implemented in IHP SG13G2 at a 120 MHz core clock as two hardened levels: the plane partition `btt_plane`, placed four times, and the top `btt_top`, with 18 SRAM macros in all.

![The routed and filled top level of commit 8a5034c, whose GDS release 1.2 ships unchanged, from `make runs/pictures/btt_top_routed.png`](runs/pictures/btt_top_routed.png)

Status
------

Release 1.2 is commit cbeb9f8, the first release from the filled layouts, and its top is not signed off.
One run of `make release` from an empty build folder on that commit built it (run record Release 1.2):

    SIGNOFF PASS btt_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN btt_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL btt_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The first line is the partition at the release bars, the second the top's sign-off run and the third the top at the release bars.
The partition is signed off, in `make signoff` and at the release bars.
The top is SIGNOFF OPEN: its DRC fails only on the density rules of the 800 um windows that straddle the notch, rule/AFil.g2 and rule/M1Fil.h to rule/M5Fil.h, which stand in `signoff/pending` with reasons that start with `tool:`, and its release-bar run fails on exactly those rules.
The kit's density deck counts the notch, which holds the neighbour's block, as empty in those windows; within the outline each of them meets its minimum by the deck's own figures, and `make check-density-windows` stands in for the rules.
No content of the block can meet them: the worst window, with 100,096 um2 inside the outline, would reach at most 15.6% even if that part were full (run record Fill of both levels).

Release 1.1 (commit 67e3fe6) is the last release signed off at both levels, in `make signoff` and at the release bars, and it carries no fill.

Which release to take:

| Purpose | Release | What the chip must still do |
|---|---|---|
| A filled block: metal and Activ fill, decap cells and the prBoundary in its GDS, every view from the filled layout | 1.2 | bring the neighbour's part of each window that straddles the notch to at least 24.2% of Metal2, 21.1% to 23.7% of the other metals and 22.9% of Activ, against the 25% that the rule asks of any window, and run the density rules on the whole chip (Integration notes, Fill and density) |
| A block signed off at both levels by the sign-off command | 1.1 | fill the outline on Activ and every metal to the kit's global minimums and to 25% in any 800 um window (Integration notes, Fill and density) |

What is closed and what is open:

| Item | State |
|---|---|
| Sign-off of release 1.2, partition | closed: SIGNOFF PASS with the record renewed (29 checks) and at the release bars (30 checks) |
| Sign-off of release 1.2, top | open: SIGNOFF OPEN (29 checks pass, `drc` open) and SIGNOFF FAIL at the release bars (30 pass), both on the six window rules over the notch alone |
| Sign-off of release 1.1, release bars | closed: SIGNOFF PASS for `btt_plane` (30 checks) and `btt_top` (31 checks) with `--release` in the release run of 1.1 |
| Fill inside the block | closed in release 1.2: Metal1 to TopMetal2 fill in the database, Activ fill and the L outline in the GDS, decap cells in place of 33,958 of the partition's and 12,675 of the top's filler cells |
| Global density | closed: every global minimum met at both levels, the top measured over its L outline (plan, Fill) |
| Density in 800 um windows, partition | closed: no window under a minimum |
| Density in 800 um windows, top | open (`tool:` rows in `signoff/pending`): 12 Activ windows and 8 to 13 windows a metal, all over the notch, miss 25% over the whole window; within the outline the lowest is 29.25% (Metal2), and `make check-density-windows` passes |
| DRC and LVS on the filled layouts | closed but for the density windows: the partition passes the deck's main and extra rules and LVS, the top the main rules and LVS in both its runs and the deck's extra rules in a run of their own (`make signoff-top-extra`) |
| Timing with the fill | closed: flat setup +0.654 ns (at least +0.60 ns), flat hold +0.060 ns (at least +0.05 ns), read on the flow's extraction, which adds the fill as capacitance to ground at less than grounded shapes would; with every fill shape grounded the flat setup is +0.636 ns (run record Fill in the flow's extraction); sign-off's extraction leaves the fill out |
| The project's own checks on release 1.2 | closed: all ten in `make signoff` and `make check-density-windows` pass in the release run, and `make check-antenna` passes on its GDS (no marker, 1,377 s) |
| Outline goals, die area | closed: 1,658,862 um2 (at most 1,690,000) and 11,473,497 um2 (at most 11,700,000) |
| Releases 1.0, 1.1 and 1.2 | closed: commits d7f9f1c, 67e3fe6 and cbeb9f8 (run records Release 1.0, Release 1.1 and Release 1.2) |
| Alignment of `aclk` | open: within 0.05 ns on the filled layout (+0.022 and -0.034 ns), but a buffer stage cannot correct both corners at once, and an earlier repeated tree stage missed it by 0.008 ns |
| Clock power of the balance | open: the leaf buffers behind early leaves are placed without asking whether the spread needs them |
| Known weaknesses | open: listed in Verification (Known weaknesses), among them the fill that sign-off's extraction leaves out and whose floating value no field solver gave, the partition's TopMetal2 margin, scan checked by shifting only, and netlist simulations without delays |

Release 1.2
-----------

The release commit is cbeb9f8.
Its design, constraints and flow are those of commit 8a5034c, which filled both levels; the commits after it list the window rules over the notch as open, add the check that stands in for them, the release gate and the study of the fill in the flow's extraction.
`make release THREADS=8` ran on a fresh clone of it with an empty build folder in 4,622 s (run record Release 1.2).
It built both levels, ran the partition's sign-off, then side by side the top's sign-off run, the top's and the partition's release-bar runs, the top's extra-rule DRC and the project's own checks, then the density-window check, the gate and the hand-off of 27 files for the partition and 20 for the top.
The top's density deck ran twice, in its two runs side by side (2,283 and 2,291 s), as few times as the sign-off command allows for the two verdicts.
The hand-off's GDS checksums (SHA-256) are `91032e14f196...` for the partition and `6bb6af949f3a...` for the top, in full in the run record.
The top's manifest says that it is not signed off and names the open items; the partition's says that it is signed off.

Release 1.1
-----------

The release commit is 67e3fe6.
`make release THREADS=8` ran on a fresh clone of it with an empty build folder in 8,590 s: `make signoff` (6,642 s), then the sign-off of both levels at the release bars, then the hand-off of 27 files for the partition and 20 for the top (run record Release 1.1).
Release 1.0 is commit d7f9f1c, and its run took 8,373 s (run record Release 1.0).

Each release is rebuilt from its own commit, in a fresh clone checked out at that commit with an empty build folder, by `make release THREADS=8`: about 2.4 hours for 1.1 and 2.3 hours for 1.0.
The make files of later commits run the release differently, so they do not rebuild an earlier release.

Targets and results
-------------------

Figures come from the release run of release 1.2 on commit cbeb9f8 (run record Release 1.2), with those of release 1.1 beside them (run record Release 1.1).
The run records are in `runs/`.

| Target | Limit | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Partition setup, slow corner, routed | slack at least 0 at 8.333 ns | +0.750 ns | +0.750 ns | partition's release-bar sign-off, `runs/signoff_release_1_2.txt` |
| Partition hold, every corner | at least 0 | +0.047 ns | +0.047 ns | same |
| Top setup, timed with the partition's views (fill left out) | at least 0 | +1.132 ns | +1.033 ns | top's sign-off and release-bar runs, same |
| Top hold | at least 0 | +0.062 ns | +0.061 ns | same |
| Flat setup and hold, every mode, slow and fast | at least +0.60 and +0.05 ns | +0.654 and +0.060 ns, with the fill | +0.668 and +0.051 ns, no fill | `make check-flat` |
| Flat offset of the partitions' registers from the top's, func | within 0.05 ns at the slow and the fast corner | -0.020 and -0.021 ns | +0.001 and -0.033 ns | same |
| Flat spread of `clk` over its sinks, slow corner | at most 0.30 ns | 0.217 ns | 0.240 ns | same |
| `aclk` against `clk`, slow and fast | within 0.05 ns | +0.022 and -0.034 ns | -0.004 and -0.039 ns | same |
| Flat hold at every port, every mode, both corners | at least 0.05 ns | +0.063 ns (`s_axi_araddr`) | +0.063 ns (`s_axi_araddr`) | `make port-margins` |
| Results per turn | at least 256 | 256 | 256 | bench `workload` |
| Flag latency, uncontended | at most 40 cycles | 33 cycles | 33 cycles | bench `latency` |
| Idle standard-cell power | at most 15% of full load, no SRAM selected | 10.3%, no SRAM selected (10.4% with the decap cells' leakage) | 10.1%, no SRAM selected | `make power-ratio` |
| Partial-load standard-cell power | at most 40% of full load | 21.5% | 21.6% | same |
| Static drop, partition, full load | at most 0.6% | 0.11% | 0.11% | sign-off of the partition |
| Static drop, top, full load | at most 1.0% | 0.81% | 0.85% | sign-off of the top |
| Static drop at 1.25 times full load, both levels | at most 2% | 1.133% (VDD), 1.252% (VSS) | 1.181%, 1.292% | `make ir-maps` |
| Global density, partition, lowest layer | Activ 35%, metals 35%, TopMetal 25% | Activ 37.81%, Metal2 35.82%, TopMetal2 25.14% | not filled | partition's sign-off DRC |
| Global density, top over its outline, lowest layer | same | Activ 36.93%, Metal2 35.51%, TopMetal1 38.59% | not filled | top's sign-off DRC |
| Density in any 800 um window, top | at least 25% | open: 61 windows over the notch, lowest within the outline 29.25% (Metal2) | not filled | top's DRC, `make check-density-windows` |
| Memory BIST of 18 SRAMs on the final netlist | passes | 18 of 18 pass | 18 of 18 pass | `make netlist-sim` |
| Control outputs known after reset, four states | none unknown | none, on RTL and netlist | none | same |
| Scan shift through every chain | no mismatch | 0 mismatches, 4 chains of 1051 and 8 of 2760 or 2761 | same | `make check-scan` |
| DRC and LVS | no marker | LVS clean at both levels; DRC clean but for the listed windows; the top's runs on the deck's main rules, and its extra rules in a run of their own | 0 markers, LVS clean at both levels | sign-off runs, `make signoff-top-extra` |
| Antennas with diffusions joined per metal, top | no marker | 0 markers | 0 markers | `make check-antenna` |
| Die area, partition (outline goal) | at most 1,690,000 um2 | 1,658,862 um2 | 1,658,862 um2 | sign-off goals |
| Die area, top (outline goal) | at most 11,700,000 um2 | 11,473,497 um2 | 11,473,497 um2 | sign-off goals |
| Top's cell area | | 537,282 um2 | 537,685 um2 | top's sign-off |
| Cells, partition | 17,000 estimated by the specification; 23,500 planned | 21,826 logic cells | 21,826 logic cells | sign-off size check, the plan (Sizing parameter) |
| Cells, top without partitions | 13,000 estimated by the specification; 20,600 planned | 20,281 logic cells | 20,281 logic cells | same |
| Starting utilization, partition | 53% | 53.1% | 53.1% | floorplan check |
| Channels between partitions | under 40 um | 36 and 39.36 um | same | floorplan check |
| Sample pins | on the notch's edges | all 72 touch the notch | same | floorplan and notch checks |
| Coverage, lines and branches | at least 90% | top 98.5% and 96.4%, partition 97.8% and 95.7% | same | sign-off coverage check |
| Mutants caught | 26 of 30 and 14 of 20 | top 28 and 19, partition 28 and 19 | top 28 and 19, partition 27 and 19 | sign-off mutants check |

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
    make release              # make signoff with both levels also at the release bars, the gate, then the hand-off (about 1.3 hours at 8 threads)

The project's own checks also run one by one: `check-floorplan`, `check-clock-tree-plane`, `check-flat`, `hold-paths`, `port-margins`, `check-scan`, `netlist-sim`, `power-ratio`, `ir-maps`, `check-notch`, and `check-density-windows`, which stands in for the top's density windows over the notch and reads the top's sign-off run.
Each has a failing case that must fail: `check-floorplan-bad`, `check-clock-tree-bad`, `check-clock-tree-bad-top`, `check-clock-tree-bad-flat` (the balance and spread limits of the flat tree), `check-flat-timing-bad`, `hold-paths-bad`, `port-margins-bad`, `check-scan-bad`, `netlist-sim-bad`, `power-ratio-bad`, `ir-maps-bad`, `check-notch-bad` and `check-density-windows-bad`.
`make hold-buffers` classes the top's hold buffers by the path that each one fixes.
The integration notes' tables come from `make pin-table` and `make tap-table`, whose scripts fail on input they cannot place (`pin-table-bad`, `tap-table-bad`), and `handoff-bad` shows the manifest refusing an open or absent sign-off run and a release-bar run with a failure that `signoff/pending` does not list.
`make signoff` and `make release` end with a gate (`scripts/release_gate.py`) that reads each sign-off run's `report.json` and passes a top that is open only on listed items; `release-gate-bad` shows it failing on a report with one more failed item.
`make fill-extraction` measures how the flow's extraction takes the fill and what that does to flat timing (run record Fill in the flow's extraction).
The top's DRC with the deck's extra rules, which the top's configuration and a release run leave out above 10,000 cells, runs on its own for about an hour as `make signoff-top-extra`, beside the top's sign-off run in `make signoff`.
Each level's fill is a stage of its flow (`flow/common/fill.py`, with the settings in `flow/plane/fill.json` and `flow/top/fill.json`), and `make runs/pictures/btt_top_fill_edge.png` draws the fill at a partition's edge.

`make check-antenna` runs, for 23 to 37 minutes in the recorded runs, a stricter copy of the kit's antenna deck on the merged GDS of the top, in which a diffusion protects a gate only from the metal that joins it (run record Top antennas across the partitions' edges); `check-antenna-bad` is its failing case.

Every result is rebuilt from the committed files under `build/`, which is not committed.
A stage is redone when the content of its inputs changes.
Each stage's stamp is renewed whenever make reads the Makefile, even with `-n`, so after an edit of a stage's inputs any make call marks that stage stale in the build folder that it names.

Testing
-------

The test command is

    bash .ci/run

which runs the testbench, coverage and mutants at both levels (`signoff run ... --only lock,design,bench,mutants,coverage`), the partition's flow through global placement with its constraint gate, the equivalence of the placed partition with its RTL, the early sign-off run of both levels, the floorplan check with its failing case, and the failing cases of the pin table, the hand-off manifest, the release gate, the density-window check and the antenna check.
It ends with a line `N passed, N failed`.
