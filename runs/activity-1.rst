activity-1
==========

The memory check of our own workload run, ``make memory-activity``, at commit
``90ef3d4``, on the RTL of release 1.1 (the patched copy in ``build/eco/rtl``)
and, as its negative run (``make memory-activity-negative``), on the RTL of
release 1.0 in ``rtl/``.

The run is the testbench's workload (55 rounds, 4 windows of each engine)
with the clock-gate probes and a probe on every macro port and on each
engine's edge store. It fails on any access while the block is idle (the
locked testbench allows edge reads there), and on any edge read in a cycle
where the engine issues no fetch, clears its store or is in ``IDLE`` or
``COMMIT``. It prints the edge reads of each engine.

Results
-------

Release 1.1::

    BENCH PASS
    MEMORY probe counts equal the models' own at 12 of 12 macros
    MEMORY_QUIET PASS

Release 1.0, where the testbench itself passes and every fault is the probe's::

    FAULT memory: 798 accesses of fakeram_256x64 while the block is idle
    FAULT memory: 2098 edge store reads of engine X outside a fetch
    FAULT memory: 19918 edge store reads of engine Z outside a fetch
    MEMORY_QUIET FAIL 3 faults

==========================  ========  ========  ========  ========
edge reads, workload        X, 1.0    X, 1.1    Z, 1.0    Z, 1.1
==========================  ========  ========  ========  ========
whole run                   14,261    12,163    26,643    6,725
a window (4 a run)          3,565.2   3,040.8   6,660.8   1,681.2
a round (55 a run)          259.3     221.1     484.4     122.3
outside a fetch             2,098     0         19,918    0
  of them in ``IDLE``       2,097     0         19,916    0
  of them in ``COMMIT``     1         0         2         0
==========================  ========  ========  ========  ========

The reads inside fetches are equal in both releases, so the patch takes away
only the reads that no fetch uses. In 1.0 the Z engine waits longer between
windows than the X engine in this run, so it loses more. Our clock-gate
check (``make gate-activity``) gives the same 25 figures on both releases.

What the check leaves out
-------------------------

* Only the release 1.0 RTL is kept as a bad input, and it trips the idle
  check only on the edge stores. Broken copies of the 1.1 RTL with the root
  store enabled in ``IDLE``, a hand-off read enable tied high or an unknown
  weight-bank enable also failed it, but they are not kept.
* The rule for edge reads reads the engine's own ``fetch_issue`` and state,
  so a fetch that never ends while the engine works would pass. The read
  address is not checked.
* The edge reads are printed, not bounded, because they depend on the defects.
* The idle check covers the 399 idle cycles at the end of the run. Accesses
  between windows in mid-run are judged only by the edge-read rule.
* It runs on RTL only, since it binds into the engine.
