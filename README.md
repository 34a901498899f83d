Waterton-BTT
============

Waterton-BTT is a four-plane bunch-by-bunch tune and instability tracker for a collider ring of 192 bunch slots, of which up to 64 are filled.
Each plane keeps a 32-turn sliding DFT of eight bins for every filled bunch, finds the peak bin and sends it to the top, which interpolates the tune, tracks the peak's growth from turn to turn and flags unstable bunches.
It is implemented in IHP SG13G2 at a 120 MHz core clock as two hardened levels: the plane partition `btt_plane`, placed four times, and the top `btt_top`, with 18 SRAM macros in all.

![The routed top level of commit 2a2017b, from `make runs/pictures/btt_top_routed.png`](runs/pictures/btt_top_routed.png)

Status
------

The current commits carry the RTL mended for five defects found in verification (run record RTL defects found in verification) on the layouts of run record Layouts of the mended RTL, with the top's TopMetal2 straps set at a phase that keeps the kit's 3.0 um from the partitions' TopMetal2 fill (rule TM2Fil.c), which the top's sign-off DRC does not judge, since it checks the top without the partitions' shapes (Sign-off, below).
One run of `make release THREADS=8` from an empty build folder on commit 2a2017b rebuilt both levels and ran every step of a release on them (run record Fill rules across the levels):

    SIGNOFF PASS btt_plane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN btt_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF FAIL btt_top (not signed off): 29 passed; failed: drc; not applicable: lock, frozen, rebuilt, faults

The lines are the partition at the release bars, the top's sign-off run and the top at the release bars.
The release's clone had no copy of the locked limits beside it, so its runs list the lock check as not applicable; run alone on the same clone with the locked limits beside it, the lock check passes at both levels.
The partition is signed off.
The top is not: its DRC fails only on the density rules of the 800 um windows that straddle the notch (rule/AFil.g2 and rule/M1Fil.h to rule/M5Fil.h), which the kit's deck counts as empty there.
No content of the block can meet them, since the worst window would reach at most 15.6% with its part inside the outline full (run record Fill of both levels).
Those rules stand in `signoff/pending` with reasons that start with `tool:`, and `make check-density-windows` stands in for them within the outline.
Release 1.4 (commit 936e6b9) is the last release, with the RTL before these mends, and release 1.1 (commit 67e3fe6) the last signed off at both levels, without fill.

| Purpose | Release | What the chip must still do |
|---|---|---|
| A filled block, every view from the filled layout, with SDF, tap currents and current-density figures | 1.4, and commit 2a2017b with the mended RTL | bring the neighbour's part of each window over the notch to at least 24.3% of Metal2, 20.1% to 23.5% of the other metals and 22.9% of Activ (24.2%, 21.1% to 23.7% and 22.9% for release 1.4), run the density rules on the whole chip, and derate the current-density limits for its own mission profile (Integration notes, Fill and density, and Power) |
| A block signed off at both levels by the sign-off command | 1.1 | fill the outline to the kit's global minimums and to 25% in any 800 um window (Integration notes, Fill and density) |

Open items:

- The top's density windows over the notch, above.
- An inverter of the partition that drives nothing (five in release 1.4): `make check-cell-loads` fails on it and the gate lists it as open, since each fix tried on release 1.3's layouts moved the top's clock tree over a flat limit (run records Plane partition, cells that drive nothing, and Layouts of the mended RTL).
- The alignment of `aclk`, within its limit but missed once on the way to these layouts, the spread of `clk` at 0.275 ns against 0.30 ns, and the clock power of the balance's leaf buffers.
- The kit's rules between the levels: the top's sign-off DRC checks the top without the partitions' shapes. `make check-fill-drc` runs the kit's filler tables on the whole GDS in `make signoff`, and `make kit-drc-windows` the main deck and the extra rules on 45 windows where the levels meet; the extra rules have not run on the whole GDS with the partitions' shapes (Sign-off, below).
- 8,704 markers of the kit's `metal1_pin_Offgrid` on Metal1 pin shapes of the kit's SRAM cells, which the kit's main deck finds on the whole GDS and the sign-off command, which takes the memories as black boxes, does not count (run record Fill rules across the levels).
- The known weaknesses in Verification (Known weaknesses), among them the fill that sign-off's extraction leaves out, the partition's TopMetal2 margin, the temperature basis of the current-density limits, scan checked by shifting and one random capture pattern, and what the timing simulation does not emulate.

Releases:

| Release | Commit | Run record |
|---|---|---|
| 1.4 | 936e6b9 | Release 1.4: the layouts of 1.3, timing simulation with SDF, every net's activity in power, top open on the listed windows |
| 1.3 | a8c9377 | Release 1.3: the layouts of 1.2, the current-density checks added, top open on the listed windows |
| 1.2 | cbeb9f8 | Release 1.2: the first from the filled layouts, top open on the listed windows |
| 1.1 | 67e3fe6 | Release 1.1: signed off at both levels, no fill |
| 1.0 | d7f9f1c | Release 1.0 |

Each release is rebuilt from its own commit, in a fresh clone with an empty build folder, by `make release THREADS=8`.

Targets and results
-------------------

Figures come from the run of `make release` on commit 2a2017b (run record Fill rules across the levels); the run records are in `runs/`.
The current-density rows hold currents to the kit's limits (its process specification, section Maximum Current Densities, for 11 years at 105 C), not to limits of the specification.

| Target | Limit | Commit 2a2017b | Run |
|---|---|---|---|
| Partition setup, slow corner, routed | slack at least 0 at 8.333 ns | +0.772 ns | partition's release-bar sign-off |
| Partition hold, every corner | at least 0 | +0.126 ns | same |
| Top setup, timed with the partition's views (fill left out) | at least 0 | +0.948 ns | top's sign-off and release-bar runs |
| Top hold | at least 0 | +0.072 ns | same |
| Flat setup and hold, every mode, slow and fast | at least +0.60 and +0.05 ns | +0.680 and +0.073 ns, with the fill | `make check-flat` |
| Flat offset of the partitions' registers from the top's, func | within 0.05 ns at the slow and the fast corner | +0.018 and -0.011 ns | same |
| Flat spread of `clk` over its sinks, slow corner | at most 0.30 ns | 0.275 ns | same |
| `aclk` against `clk`, slow and fast | within 0.05 ns | +0.014 and -0.009 ns | same |
| Flat hold at every port, every mode, both corners | at least 0.05 ns | +0.079 ns (`s_axi_rready`) | `make port-margins` |
| Results per turn | at least 256 | 256 | bench `workload` |
| Flag latency, uncontended | at most 40 cycles | 32 cycles | bench `latency` |
| Idle standard-cell power | at most 15% of full load, no SRAM selected | 10.3%, no SRAM selected; every driven net's activity from the testbench | `make power-ratio` |
| Partial-load standard-cell power | at most 40% of full load | 21.6% (full load 122.44 mW) | same |
| Idle and partial load with the typical corner's delays, glitches included | at most 15% and 40% | 8.1% and 19.1%, measured once on the layouts of release 1.4 and not on these | `make power-ratio-timed` |
| Static drop, partition, full load | at most 0.6% | 0.07% | sign-off of the partition |
| Static drop, top, full load | at most 1.0% | 0.81% | sign-off of the top |
| Static drop at 1.25 times full load, both levels | at most 2% | 1.160% (VDD), 1.203% (VSS) | `make ir-maps` |
| Current density of the supply grid at 1.25 times full load, worst wire piece or via cut, as a share of the kit's limit | at most 1.0 | partition 0.138 (Metal1), top 0.404 (TopMetal2 at a west tap) | `make check-em` |
| Average current of each signal net at its narrowest wire and fewest-cut via, as a share of the kit's limit | at most 1.0 | partition 0.144, top 0.277 | same |
| Tap current at 1.25 times full load | none; the chip's grid must carry it | at most 40.90 mA (west tap beside `u_plane2`), 169.6 mA a rail | same |
| Global density, partition, lowest layer | Activ 35%, metals 35%, TopMetal 25% | Activ 37.75%, Metal2 35.53%, TopMetal2 25.13% | partition's sign-off DRC |
| Global density, top over its outline, lowest layer | same | Activ 36.84%, Metal2 35.27%, TopMetal1 37.45% | top's sign-off DRC |
| Density in any 800 um window, top | at least 25% | open: 61 windows over the notch, lowest within the outline 28.89% (Metal2) | top's DRC, `make check-density-windows` |
| Memory BIST of 18 SRAMs on the final netlist | passes | 18 of 18 pass | `make netlist-sim` |
| Control outputs known after reset, four states | none unknown | none, on RTL and netlist | same |
| Scan shift through every chain | no mismatch | 0 mismatches, 4 chains of 1052 or 1053 and 8 of 2763 to 2765 | `make check-scan` |
| Timing simulation of the flat netlist with SDF, slow and fast corners: every bench run, the reset check, scan shift and capture | passes, no timing check violated | on these layouts all 22 bench runs, the reset check (all resets together and each alone), shift and capture pass at both corners with every SDF entry applied and no check violated; capture passes against the verdict's reference and fails against the plain run without delays (913 of 22,109 bits at each corner) on memory accesses that operation never makes, listed | `make timing-sim`, subset in `make signoff` |
| Every cell drives a load | none that drives nothing | open: 1 inverter in the partition | `make check-cell-loads` |
| DRC and LVS | no marker | LVS clean at both levels; DRC clean but for the listed windows, the top's extra rules in a run of their own | sign-off runs, `make signoff-top-extra` |
| The kit's rules between the top's metal and the partitions' fill and wires | no marker | filler tables on the whole GDS: 0 markers; main deck and extra rules on 45 windows of 100 um where the levels meet: 0 markers inside the windows; main deck on the whole GDS without density: only 8,704 `metal1_pin_Offgrid` in the kit's SRAM cells (listed) | `make check-fill-drc` (in `make signoff`), `make kit-drc-windows`, a run by hand of the kit's runner |
| Antennas with diffusions joined per metal, top | no marker | 0 markers on the GDS of release 1.4; not run on these layouts | `make check-antenna` |
| Die area, partition (outline goal) | at most 1,690,000 um2 | 1,659,301 um2 | sign-off goals |
| Die area, top (outline goal) | at most 11,700,000 um2 | 11,474,913 um2 | sign-off goals |
| Top's cell area | | 542,181 um2 | top's sign-off |
| Starting utilization, partition | 53% | 53.1% | floorplan check |
| Channels between partitions | under 40 um | 36 and 39.36 um | floorplan check |
| Sample pins | on the notch's edges | all 72 touch the notch | floorplan and notch checks |
| Cells, partition | 17,000 estimated by the specification; 23,500 planned | 21,848 logic cells | sign-off size check, the plan (Sizing parameter) |
| Cells, top without partitions | 13,000 estimated by the specification; 20,600 planned | 20,293 logic cells | same |
| Coverage, lines and branches | at least 90% | top 98.5% and 96.6%, partition 97.9% and 96.6% (96.2% by the design's own bench alone) | sign-off coverage check |
| Mutants caught, by the design's own bench alone | 26 of 30 and 14 of 20 | top 27 and 18, partition 27 and 19 | sign-off mutants check |

The sign-off size check applies 1.5 times the locked figures of 34,000 and 26,000 cells, twice the specification's estimates.
The RTL is frozen at commit 5d6d23e, and a later change needs a reason from a report, a review or a failing test, recorded in `runs/`; commit dd20fd6 mends the five defects of run record RTL defects found in verification.

Building
--------

The tools are those installed on the machine; `tools/README.rst` names them, their versions and which one runs each step.
The project also needs the sign-off command `signoff` (1.6d), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, OpenSTA, KLayout, Verilator and Yosys.

    make place-plane          # the partition: synthesis, floorplan, power grid, scan, placement
    make route-plane gds-plane views-plane
    make place-top            # the top, with the partition as a placed block
    make bench-verilator-all  # every testbench run
    make bench-extra          # the case benches of the partition, the top and the BIST status crossing
    make signoff              # both levels rebuilt to GDS, both sign-off runs, the top's extra-rule DRC and the project's own checks
    make release              # make signoff with both levels also at the release bars, the gate, then the hand-off (about 3 hours at 8 threads)
    make timing-sim           # the whole timing simulation, of which make signoff runs a subset (about 50 minutes at 8 threads)

The project's own checks run in `make signoff` and one by one: `check-floorplan`, `check-clock-tree-plane`, `check-flat`, `hold-paths`, `port-margins`, `check-scan`, `netlist-sim`, `power-ratio`, `ir-maps`, `check-notch`, `check-cell-loads`, `bench-extra`, `check-fill-drc`, `check-density-windows` and `check-em`, the last two on the sign-off runs, and beside the partition's sign-off run `timing-sim-release`, a named subset of `make timing-sim`.
Each has a failing case that must fail, named after it with `-bad` (`check-em-bad` scales every current eight times, `timing-sim-bad` runs a short clock, an SDF without one partition and broken capture unloads), `bench-extra-bad` runs each case bench on the RTL with its own fix reverted, and `check-em-cases`, `check-cell-loads-bad`, `pin-table-bad`, `tap-table-bad`, `handoff-bad` and `release-gate-bad` fail on written inputs that need no layout.
`make check-antenna` runs a stricter copy of the kit's antenna deck on the top's GDS (23 to 37 minutes), and `make signoff-top-extra` the deck's extra rules on it (about an hour), beside the top's sign-off run in `make signoff`.
`make check-fill-drc` (in `make signoff`, about 3 minutes) runs the kit's filler tables on the top's whole GDS with the partitions' fill, and `make kit-drc-windows` (about 12 minutes) the kit's main deck and extra rules on 100 um windows of that GDS where the levels meet; `check-fill-drc-bad` and `kit-drc-windows-bad` run a strap 2.86 um from a placed cell's fill and must fail.
`make pin-table tap-table` rebuild the integration notes' tables, and `make fill-extraction` measures how the flow's extraction takes the fill.

Every result is rebuilt from the committed files under `build/`, which is not committed.
A stage is redone when the content of its inputs changes.

Sign-off
--------

The machine's `signoff` command (1.6d) is the project's sign-off, and only its SIGNOFF PASS is signed off; `signoff/` holds its configurations, the locked limits and the pending list.
Where it cannot serve the design, the item stays open or is checked beside it, as follows:

- The kit's density deck counts the notch as empty in the top's 800 um windows. Those six rules stand in `signoff/pending` with reasons that start with `tool:`, and `make check-density-windows` holds each flagged window to 25% within the outline.
- The top's DRC checks a copy of the top's layout without the partitions' shapes: a partition enters as a black box whose own run passed, so no rule between the top's metal and a partition's fill or wires is judged. `make check-fill-drc` runs the kit's filler tables on the whole GDS in `make signoff`, and `make kit-drc-windows` the main deck and the extra rules on windows where the levels meet. Nothing fails under that item now, so it has no row in the pending list (run record Fill rules across the levels).
- At over 10,000 cells the command leaves the kit's extra rules out of a release run; `make signoff-top-extra` runs them on the top, with the partitions as black boxes.

Testing
-------

The test command is

    bash .ci/run

which runs the testbench, coverage and mutants at both levels (`signoff run ... --only lock,design,bench,mutants,coverage`), the case benches and their failing cases, the partition's flow through global placement with its constraint gate, the equivalence of the placed partition with its RTL, the early sign-off run of both levels, the floorplan check with its failing case, and the failing cases that need no layout.
It ends with a line `N passed, N failed`.

Documents
---------

- `doc/plan.rst`: the plan, with the derivation of throughput, latency, floorplan, drop and timing margins.
- `doc/interface.rst`: ports, registers, exact arithmetic, resets, and the outcome wherever requests meet.
- `doc/integration.rst`: what the chip must provide, the outline and notch, pins by edge, supply taps and their currents, budgets, scan, BIST over JTAG, bring-up and the hand-off.
- `doc/verification.rst`: the testbench runs, coverage, mutants and known weaknesses.
- `doc/design_review.rst`: the findings of the plan's reviews and the test or run that covers each.
- `runs/`: the runs table (`runs/runs.csv`), a record of each run that decided something, the release records, pictures and sign-off excerpts.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers and the coefficient package, `plane/` the partition, `top/` the top |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | one Tcl script per layout stage and level, with its settings |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks, and the generators of the integration tables and the hand-off manifest |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools, with their versions |
| `tests/` | test inputs that the project writes (`tests/cases/`) and the model check |
