Runs
====

One row per run that decided something. Timing is at SS (slow corner, max RC)
with 5% OCV and 21 ps setup uncertainty unless the record says otherwise.
Each run's record is the file of the same name in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - place-1
     - 4eda261
     - placement
     - -207
     - -157.3
     - --
     - --
     - --
     - 20,445
   * - place-2
     - f77b395
     - placement
     - -149
     - -36.5
     - --
     - --
     - --
     - 17,677
   * - place-3
     - 7d89cd4
     - placement
     - 16.6
     - 0.0
     - --
     - --
     - --
     - 16,856
   * - place-4
     - 8262a52
     - placement
     - 37.8
     - 0.0
     - --
     - --
     - --
     - 17,719
