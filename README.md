Waterton-BTT
============

Waterton-BTT is a four-plane bunch-by-bunch tune and instability tracker for a collider ring of 192 bunch slots, of which up to 64 are filled.
Each plane keeps a 32-turn sliding DFT of eight bins for every filled bunch, finds the peak bin and sends it to the top, which interpolates the tune, tracks the peak's growth from turn to turn and flags unstable bunches.
It is implemented in IHP SG13G2 at a 120 MHz core clock as two hardened levels: the plane partition `btt_plane`, placed four times, and the top `btt_top`, with 18 SRAM macros in all.

![The routed top level](runs/pictures/btt_top_routed.png)

Both levels pass sign-off: one `make signoff` run from an empty build folder rebuilt both to GDS and gave SIGNOFF PASS for `btt_plane` (28 checks) and `btt_top` (30 checks), and every one of the project's own checks passed in the same run (`runs/make_signoff.txt`).
One figure of the specification is still missed and stays in `signoff/pending`: the top synthesizes to 20,281 logic cells, more than 1.5 times the 13,000 planned, which the locked size limit of 26,000 does not catch.

Targets and results
-------------------

Figures come from the runs named in each row; the run records are in `runs/`.
The `make signoff` run was made on commit 3c9c37d; the top's sign-off in it read the constraints of commit 6e153c6, whose one change is a guard that acts only while timing views are written.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup, slow corner, routed | slack at least 0 at 8.333 ns | +0.792 ns | `make signoff`, `runs/signoff_btt_plane.txt` |
| Partition hold, slow and fast corners | at least 0 | +0.064 ns | same |
| Top setup, timed with the partition's views | at least 0 | +0.945 ns | `make signoff`, `runs/signoff_btt_top.txt` |
| Top hold | at least 0 | +0.049 ns | same |
| Flat setup and hold, every mode, slow and fast | at least 0 | +0.663 ns and +0.049 ns | `make check-flat`, doc/verification.rst (Flat timing and clock trees) |
| Results per turn | at least 256 | 256 | bench `workload` |
| Flag latency, uncontended | at most 40 cycles | 33 cycles | bench `latency` |
| Idle standard-cell power | at most 15% of full load, no SRAM selected | 10.1%, no SRAM selected | `make power-ratio`, `runs/power.rst` |
| Partial-load standard-cell power | at most 40% of full load | 21.4% | same |
| Static drop, partition, full load | at most 0.6% | 0.09% | whole sign-off of the partition |
| Static drop, top, full load | at most 1.0% | 0.80% | whole sign-off of the top, `runs/btt_top_drop.rst` |
| Static drop at 1.25 times full load, both levels | at most 2% | 1.14% (VDD), 1.22% (VSS) | `make ir-maps`, `runs/power.rst` |
| Memory BIST of 18 SRAMs on the final netlist | passes | 18 of 18 pass | `make bist-netlist` |
| Control outputs known after reset, four states | none unknown | none, on RTL and netlist | `make xcheck` |
| Scan shift through every chain | no mismatch | 0 mismatches, 4 chains of 1051 and 8 of 2760 or 2761 | `make check-scan` |
| DRC and LVS | no marker | 0 markers, LVS clean at both levels (the top on the deck's main rules) | whole sign-off runs |
| Channel and strip congestion (review DR-7) | no overflow | 0 tracks in channels and strip | `runs/btt_top_global_route.rst` |
| Cells, partition | 17,000 planned | 21,826 logic cells | whole sign-off of the partition |
| Cells, top without partitions | 13,000 planned | 20,281 logic cells, over 1.5 times the plan, listed in `signoff/pending` | whole sign-off of the top |
| Starting utilization, partition | 53% | 53.1% | floorplan check |
| Channels between partitions | under 40 um | 36 and 39.36 um | floorplan check |
| Coverage, lines and branches | at least 90% | top 98.5% and 96.4%, partition 97.8% and 95.7% | sign-off coverage check |
| Mutants caught | 26 of 30 and 14 of 20 | 28 and 19 at both levels | sign-off mutants check |

The top's first whole run found a static drop of 6.0% and 16 off-grid markers at its supply taps; both were fixed (`runs/btt_top_signoff.rst`, `runs/btt_top_drop.rst`).
The top's DRC runs the deck's main rules only, as a release run does for a design of this size; the partition runs them all.

RTL freeze
----------

The RTL is frozen at commit 5d6d23e, the last change under `rtl/`.
Coverage is part of CI from then on.
A later RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

Documents
---------

- `doc/plan.rst`: the plan, with the derivation of throughput, latency, floorplan, drop and timing margins.
- `doc/interface.rst`: ports, registers, exact arithmetic, resets, and the outcome wherever requests meet.
- `doc/integration.rst`: what the chip must provide, pins, budgets, supply and bring-up.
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
| `scripts/` | the project's own checks: floorplan and scan targets, clock trees, flat timing, scan chains, power ratios and drop maps |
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
    make signoff              # both levels rebuilt to GDS, both sign-off runs and the project's own checks

The project's own checks also run one by one: `check-floorplan`, `check-clock-tree-plane`, `check-flat`, `check-scan`, `netlist-sim`, `power-ratio` and `ir-maps`.
Each has a failing case that must fail: `check-floorplan-bad`, `check-clock-tree-bad`, `check-clock-tree-bad-top`, `check-flat-timing-bad`, `check-scan-bad`, `netlist-sim-bad`, `power-ratio-bad` and `ir-maps-bad`.

Every result is rebuilt from the committed files under `build/`, which is not committed.
A stage is redone when the content of its inputs changes.

Testing
-------

The test command is

    bash .ci/run

which runs the testbench, coverage and mutants at both levels (`signoff run ... --only lock,design,bench,mutants,coverage`), the partition's flow through global placement with its constraint gate, the equivalence of the placed partition with its RTL, the early sign-off run of both levels, and the floorplan check with its failing case.
It ends with a line `N passed, N failed`.
