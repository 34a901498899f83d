Activity runs in the simulator
==============================

The power ratios and the drop maps take their activity from three windows of the bench run on the flat final netlist (full load, idle and partial load, three turns each).
These runs used to be built in Verilator, with cell models derived from the typical Liberty, and started from a random two-state state (``+verilator+rand+reset+2``).
They now run in the simulator, with the kit's own cell models and their specify blocks off, so the Liberty-derived models and ``scripts/cell_models.py`` were removed.
The simulator compiles at the start of every window, and no build step of its own is left.
Its command and options are in ``tools/bench.mk`` (``simulate_activity``).

Inputs and commands
-------------------

Both runs read the final netlists, views and DEF files of commit d74d8bb, and the top's slow extraction at a capacitance scale of 1, as in ``runs/power.rst``, so that only the activity differs.
Given the Verilator dumps, ``scripts/power_ratio.tcl`` reproduced the earlier figures on these inputs to the last digit.
The new run was ``make power-ratio``, then ``make power-ratio-bad`` and ``make ir-maps``, with ``POWER`` and ``BUILD`` set to a scratch copy of those inputs, ``THREADS=4`` and ``ACTIVITY_THREADS=4``, on the working tree above d74d8bb.
An earlier attempt was discarded, because the final layouts were rebuilt between its full-load and idle windows, so its dumps came from two different netlists.

Start state
-----------

The design runs in two states from a random start, as silicon powers up.
A start from X was tried on the same windows.
In idle, 245,830 of the 982,510 dumped nets stayed unknown through the whole window.
At full load, 24,639 nets were unknown at the start of the window, and 130,800 changes to or from X followed within it.

OpenSTA counts each change to or from X as half a transition, as a single inverter with a dump of 0, X and 1 showed.
The two-state dumps hold no unknown value at all.
From X the standard cells came to 119.58 mW at full load and 12.01 mW in idle, so the ratios would still pass, but the unknown nets make that activity partly invented.

The simulator writes every signal as x at ``$dumpoff``, which Verilator does not, and writes the timescale as ``1 ps``.
The cut at the end of each window now stops before the ``$dumpoff`` block.

Results
-------

.. list-table::
   :header-rows: 1

   * - Window
     - Verilator: design, SRAMs, standard cells (mW)
     - Simulator: design, SRAMs, standard cells (mW)
     - Verilator ratio
     - Simulator ratio
     - Limit
   * - Full load
     - 159.702, 40.307, 119.394
     - 159.809, 40.294, 119.515
     -
     -
     -
   * - Idle
     - 12.026, 0.004, 12.022
     - 12.026, 0.004, 12.022
     - 10.1%
     - 10.1%
     - 15%
   * - Partial load
     - 26.351, 0.775, 25.575
     - 26.322, 0.764, 25.558
     - 21.4%
     - 21.4%
     - 40%

Every dump annotates all 502,103 pins, every run ends with BENCH PASS, and no SRAM is selected in the idle window.
``make power-ratio-bad`` still fails as it must, with ``FAIL a memory is selected in the idle window`` and ``FAIL idle power over its limit`` (idle at 100.0% of full load).
``make ir-maps`` read the new full-load dump and gave 1.00 mV and 1.42 mV in the partition and 12.70 mV and 13.20 mV at the top, against 1.01, 1.42, 12.70 and 13.20 mV before, and passes.

The bench draws its sample noise, bunch phases and result stalls with ``$urandom`` from its ``+seed``, and the language leaves the generator to the tool.
From the same seed the simulator draws other numbers than Verilator (the first ``$urandom`` after seeding with 1 is 1569923319 in one and 3072460589 in the other), so the full-load and partial-load data differ, and with them the switching in the datapath, by about 0.1%.
The idle run has no samples, so its activity is the same to the last digit.

Durations
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Verilator (s)
     - Simulator (s)
   * - Build
     - 606 (3 threads)
     - none
   * - Full-load window, 201 us of bench time
     - 25
     - 1,042
   * - Idle window, 47 us
     - 4
     - 48
   * - Partial-load window, 66 us
     - 5
     - 95
   * - Activity in all
     - 640
     - 1,185
   * - Power ratios
     - 211
     - 255

The simulator's figures are the wall time of each make call with 4 threads, compile and dump cut included.
Verilator's are its own build and run times from the logs of the earlier run, and the ratio time is that of the reproduction above.
A start from X ran the full-load window in 147 s, since the simulator runs a design in two states at a slower pace.
The simulator's dumps are larger (691 MB at full load against 198 MB), since it names more nets.

Not covered
-----------

Only the top's slow extraction at a scale of 1 was used, as in ``runs/power.rst``, and no other parasitics of the top were tried.
The dumps are cut from runs without delays, so glitch power is left out, as before.
