Release run
===========

``make signoff SIGNOFF_FLAGS=--release`` was run on commit affe1c4, the
commit that holds the record of ``make_signoff_2`` and the figures it wrote
to ``runs/signoff.csv``. The checkout was a fresh clone placed beside the
locked limits, so the lock check ran at both levels, with ``build/`` linked
to a new, empty folder under ``/var/cache``. It was started detached at
18:18:28 and ended at 21:38:58 after 12,030 s::

    SIGNOFF PASS arf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS arf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` each level's run compares its main figures with
``runs/signoff.csv`` (within 2% of each figure, and 2% of the period for the
slacks) and allows no open item. Both record checks passed, and
``signoff/pending`` is empty.

.. list-table:: steps (``build/signoff/status``)
   :header-rows: 1

   * - step
     - verdict
     - wall time
     - ``make_signoff_2``
   * - four-state
     - PASS
     - 2 s
     - 2 s
   * - lane-views
     - PASS
     - 5,529 s
     - 5,327 s
   * - lane-signoff
     - PASS
     - 1,785 s
     - 1,880 s
   * - floorplan
     - PASS
     - 26 s
     - 29 s
   * - top-eco
     - PASS
     - 4,049 s
     - 4,674 s
   * - top-signoff
     - PASS
     - 2,345 s
     - 2,658 s
   * - checks
     - PASS
     - 281 s
     - 457 s
   * - scan-lane
     - PASS
     - 65 s
     - 98 s
   * - scan-top
     - PASS
     - 422 s
     - 448 s
   * - flat-timing
     - PASS
     - 107 s
     - 170 s

The wall times differ with the load of the machine. The lane's views ran
beside a CI run and a trial of ``make handoff`` on the earlier build, both
at the lowest scheduling priority.

Repeat of the recorded run
--------------------------

Threads are pinned (8 for the lane's flow, 11 for the top's), and the run
rebuilt the same databases. The lane's base and ECO databases, its netlist
and its four views, and the top's routed, finished and ECO databases and its
netlist, are byte for byte those of ``make_signoff_2``. Every figure in both
levels' ``report.json`` is the same, apart from the wall time of the RTL
simulation. The lines of the floorplan, routed clock and layout checks, both
scan flushes and flat timing are the same, line for line.

The figures are those of ``make_signoff_2``:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at SS (sign-off)
     - +11.6 ps, ``map_active[188]``
     - +12.1 ps, the bridge's read path
   * - hold, worst of SS and FF, func and shift
     - +5.3 ps at FF, ``map_active[230]``
     - +8.7 ps at FF in shift, +10.0 ps in func
   * - map link setup at SS
     - \-
     - +22.7 ps in sign-off, +89.6 ps in flat timing
   * - flat timing, func and shift
     - \-
     - setup +12.1 ps at SS, hold +19.1 ps at SS and +7.0 ps at FF
   * - cells in synthesis
     - 29,519
     - 16,033
   * - cell area
     - 4,149.7 um2
     - 2,905.0 um2
   * - power, workload at TT
     - 42.16 mW
     - 171.99 mW, lanes included
   * - IR drop, VDD and VSS
     - 0.62%, 0.54%
     - 1.09%, 1.16%
   * - core-domain skew, SRAM pins included
     - 48.8 ps at SS, 42.7 ps at FF
     - 92.8 ps at SS, 71.1 ps at FF
   * - insertion delay at SS
     - 263.1 ps
     - 440.7 ps
   * - tap arrivals
     - \-
     - 0.5 ps at SS, 0.3 ps at FF
   * - hold cells, share of cell area
     - 6.04%
     - 3.59%
   * - mutants, lines, branches
     - 93% and 80%, 98.76%, 97.95%
     - 90% and 85%, 99.54%, 98.59%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - scan chains flushed
     - 4 of 4
     - 19 of 19

Hand-off
--------

``make handoff`` was run from this build right after the run, in 5 min 9 s.
Its manifest names the commit and both sign-off runs::

    commit: affe1c402684af923b28295a846c928d15d95e3c
    sign-off arf_lane: PASS with the release bars (build/signoff/arf_lane/report.json)
    sign-off arf_top: PASS with the release bars (build/signoff/arf_top/report.json)

The hand-off had been tried on the build of ``make_signoff_2``, whose
databases are the same. Against it, the LEF, the netlists, the SDC, the lane's
Liberty and the top's FF Liberty are byte for byte the same. The SPEF files
differ in their date line. The GDS files are the same in every record but
the library and structure headers, which hold the dates (a one-off
comparison of the GDS records of both levels). The top's SS Liberty lists
the timing groups of ``ahb_hresetn`` and ``scan_en``, which each have checks
against both clocks, in the other order, with the same values.

The excerpts in ``runs/make_signoff_3_excerpts.txt`` are the check lines of
both sign-off runs and the summary lines of the project's own scripts, taken
with ``grep`` from the logs in ``build/signoff/``.

Not checked
-----------

- ``make view-compare`` is not part of ``make signoff`` and was not run on
  this build. On the development build it failed on hold at the lane
  outputs, where the lane's views are optimistic (R-16). Flat timing passed
  here.
- The SRAM's timing rests on its typical view with a 10% derate.
- The three SPEF files of each level are the same file, since one set of RC
  rules serves every corner.
