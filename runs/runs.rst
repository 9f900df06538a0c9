Runs
====

One row per run that decided something. Timing is at SS (slow corner, max RC)
with 5% OCV and 21 ps setup uncertainty unless the record says otherwise.
Each run's record is the file of the same name in this folder. The whole
sign-off runs are recorded in ``signoff-1`` to ``signoff-5``, and
``signoff.csv`` holds the figures that the sign-off command wrote with
``--record`` on the layout of ``route-8`` (``signoff-4`` records how); it is
generated and not edited. The stage-balance runs are recorded in
``checks-1`` to ``checks-4``.
The engines' sustained-arrival runs are recorded in ``deadline-1``.
The layouts of release 1.2 are ``dataflow-1`` to ``dataflow-7``, the release
being ``dataflow-7``; ``signoff-8`` records its whole sign-off, and
``signoff-9`` the run with the release bars on the release commit.
The testbench's run time before and after it was made cheaper is recorded
in ``bench-1``, and the generic testbench on both levels in ``bench-2``.
The derivative ``cistus48`` has the layouts ``cistus48-1`` to ``cistus48-8``,
release 1.3 being ``cistus48-8``, and the whole sign-off runs ``signoff48-1``
onward; its engine deadline at 1.5 us is recorded in ``deadline-2``. The
trials of its grid rule are ``grid-1`` to ``grid-3`` and those of its
correction port ``port-1`` to ``port-4``; ``ir48-1`` and ``ir48-2`` are the
sign-off's power and IR checks on ``cistus48-6`` and ``cistus48-8``, with the
drop maps; ``slack48-1`` times ``cistus48-6`` again for the ports' slack.
``signoff48-4`` recorded release 1.3's figures, ``signoff-10`` was killed
for memory, and ``signoff-11`` is ``make signoff`` of both levels with the
release bars on the release commit.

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
   * - route-1
     - b79d9a8
     - global route, stopped (no access to the turned roots' pins)
     - --
     - --
     - --
     - --
     - --
     - --
   * - route-2
     - b79d9a8
     - detailed route
     - -8.6 (placement estimate)
     - --
     - --
     - 92 edges, free tracks
     - 0
     - --
   * - route-3
     - ad9a71d
     - GDS (memory clock skew 92 ps)
     - --
     - --
     - --
     - --
     - 0
     - --
   * - route-4
     - 92a594d
     - GDS, whole sign-off ``signoff-1``
     - 20.2
     - 0.0
     - 2.6
     - 210 edges, free tracks
     - 0
     - --
   * - route-5
     - 29c2b58
     - GDS, whole sign-off ``signoff-2``
     - 10.5
     - 0.0
     - 5.3
     - 163 edges, free tracks
     - 0
     - 20,266
   * - route-6
     - 5f5be15
     - GDS, whole sign-off ``signoff-3``
     - 27.0
     - 0.0
     - 3.8
     - 25 edges, free tracks
     - 0
     - 19,272
   * - eco-1
     - 6324440
     - GDS through the ECO after routing (nothing to repair); a damaged copy repaired
     - 27.0
     - 0.0
     - 3.8
     - 25 edges, free tracks
     - 0
     - 19,272
   * - route-7
     - acda23b
     - GDS, slack check of sign-off
     - 1.2
     - 0.0
     - 2.9
     - none into detailed routing (6 edges at the first route), free tracks
     - 0
     - 19,316
   * - checks-3
     - ed11a1d
     - placement and GDS on three placer seeds (two-stage requantizer)
     - +9.8 (default seed, after the ECO)
     - 0.0
     - +2.7
     - see the record
     - 0
     - 17,877 (placed)
   * - route-8
     - f775fe4
     - GDS, whole sign-off ``signoff-4``, and ``signoff-5`` from the release commit ``8e1ccd1``
     - +19.1
     - 0.0
     - +8.2
     - none at the first route or into detailed routing
     - 0
     - 18,964
   * - rebuild-1
     - e247577
     - GDS, release 1.0 rebuilt, final DEF equal to ``route-8``
     - +19.1
     - 0.0
     - +8.2
     - as ``route-8``
     - 0
     - 18,964
   * - eco-2
     - 4cc22bb
     - GDS through the functional ECO on the 1.0 final database and the post-route ECO; whole sign-off ``signoff-6``, and ``signoff-7`` from the release commit ``1e8f79c``
     - +15.7 (+25.4 in sign-off)
     - 0.0
     - +8.2 (+7.6 in sign-off)
     - only the ECO's 23 nets routed again
     - 0
     - 18,965
   * - dataflow-1
     - a9fbced and the working tree
     - GDS (plan A, run d); runs a to c to placement
     - +7.2 (d), -485 (b), -432 (c) at placement
     - 0.0 (d)
     - +7.5 (d)
     - see the record
     - 0
     - see the record
   * - dataflow-2
     - a9fbced and the working tree
     - placement (plan B)
     - -39.2
     - see the record
     - --
     - --
     - --
     - see the record
   * - dataflow-3
     - a9fbced and the working tree
     - GDS (plan C), runs a and b
     - +15.2 (a), +9.3 (b)
     - 0.0
     - +8.5 (a), +7.5 (b)
     - see the record
     - 0
     - see the record
   * - dataflow-4
     - a9fbced and the working tree
     - GDS (plan C, engine regions kept through the tree)
     - -7.6
     - see the record
     - +1.3
     - see the record
     - 0
     - see the record
   * - dataflow-5
     - 62aade4
     - GDS, the first candidate of release 1.2; ``signoff run --only slack,electrical``
     - +35.0 (+39.4 in sign-off)
     - 0.0
     - +3.5 (+2.7 in sign-off)
     - 3 gcell edges one track over into detailed routing
     - 0
     - 18,413
   * - dataflow-6
     - b300c79 and the working tree
     - GDS (port budgets tightened to 1.1's slacks)
     - -41.8
     - -6.46
     - -0.2
     - see the record
     - 0
     - see the record
   * - dataflow-7
     - 5c485ce
     - GDS, release 1.2; ``signoff run --only slack,electrical``, and the whole sign-off ``signoff-8`` from a clean checkout
     - +31.7 (+37.2 in sign-off)
     - 0.0
     - +3.9 (+2.5 in sign-off)
     - 7 gcell edges one track over into detailed routing
     - 0
     - 18,454
   * - signoff-8
     - 5c485ce
     - whole sign-off of release 1.2 from a clean checkout, ``SIGNOFF PASS``, 28 checks; our own checks passed
     - +37.2
     - 0.0
     - +2.5
     - as ``dataflow-7``
     - 0
     - 18,453
   * - signoff-9
     - 6cfd132
     - release bars of release 1.2 from a clean checkout beside the locked copy, ``SIGNOFF PASS``, 30 checks, the lock and the record among them
     - +37.2
     - 0.0
     - +2.5
     - as ``dataflow-7``
     - 0
     - 18,453
   * - cistus48-1
     - b64b6b2
     - global routing: no access to the turned roots' and edge stores' pins
     - +31.3 (placed)
     - 0.0
     - --
     - --
     - --
     - --
   * - cistus48-2
     - f13ecc5
     - GDS, upright roots, pins placed by the flow
     - +36.9
     - 0.0
     - +4.2
     - 0
     - 0
     - --
   * - cistus48-3
     - 58a7cfb
     - GDS, pins fixed
     - +31.4
     - 0.0
     - +4.8
     - 0
     - 0
     - 14,425
   * - signoff48-1
     - 6d8972d
     - whole sign-off on ``cistus48-3``, ``SIGNOFF FAIL`` (testbench not yet generic)
     - +38.3
     - 0.0
     - +2.4
     - --
     - 0
     - 14,425
   * - cistus48-4
     - eb2678a
     - GDS, rows beside the Z column
     - +33.5
     - 0.0
     - +4.6
     - 4 (global)
     - 0
     - 14,489
   * - cistus48-5
     - 4581d3f
     - GDS, hold repaired to 8 ps
     - +33.5
     - 0.0
     - +7.4
     - as cistus48-4
     - 0
     - --
   * - signoff48-2
     - 4581d3f
     - whole sign-off on ``cistus48-5``, 28 checks passed, ``SIGNOFF FAIL`` on the record alone (no row yet)
     - +37.7
     - 0.0
     - +5.9
     - as cistus48-4
     - 0
     - 14,502
   * - cistus48-6
     - 9d0f3d9
     - GDS, keep-outs drawn after the Z hand-off moves; the layout of record
     - +21.7
     - 0.0
     - +7.1
     - --
     - 0
     - --
   * - signoff48-3
     - 9d0f3d9
     - whole sign-off of ``cistus48-6`` from a clean checkout beside the locked copy, with ``--record``, ``SIGNOFF PASS``, 28 checks
     - +29.2
     - 0.0
     - +5.5
     - as ``cistus48-6``
     - 0
     - 14,373
   * - ir48-1
     - 58cacf3
     - power and IR checks on ``cistus48-6``: VSS 2.88% at the Z hand-off, beyond the last VSS column
     - --
     - --
     - --
     - --
     - --
     - --
   * - grid-1
     - 04fe2c1, trial
     - GDS; M5 at 1.35 um over memories beyond a supply column: VSS 2.68%, VDD 1.98%
     - +52.4
     - 0.0
     - +7.3
     - --
     - 0
     - --
   * - grid-2
     - 04fe2c1, trial
     - GDS; M5 and M6 at 1.35 um: VSS 2.70%, VDD 1.89%
     - +34.4
     - 0.0
     - +7.4
     - --
     - 0
     - --
   * - grid-3
     - d2a7d86
     - GDS; M8 straps over the memory's height and M5 at 1.35 um: VSS 2.17%, VDD 1.98%
     - -18.4
     - -0.054
     - +3.8
     - --
     - 0
     - --
   * - port-1
     - 04fe2c1, trial
     - GDS; port registers in an east strip: 10 of 130 drivers beyond 20 um
     - +36.7
     - 0.0
     - +6.9
     - --
     - 0
     - --
   * - port-2
     - 04fe2c1, trial
     - GDS; strip and output buffers at their pins: outputs within 4.4 um, engines' state registers 101 um
     - +37.2
     - 0.0
     - +8.0
     - --
     - 0
     - --
   * - cistus48-7
     - f13411e
     - GDS; grid rule with ``port-2``: VSS 2.17%, state registers 104 um; dropped
     - +40.1
     - 0.0
     - +8.1
     - --
     - 0
     - --
   * - port-3
     - ff62f29, trial
     - GDS; output buffers at their pins, no strip: 7 drivers beyond 20 um
     - +34.1
     - 0.0
     - +5.7
     - --
     - 0
     - --
   * - port-4
     - ff62f29, trial
     - GDS; output buffers and their registers at their pins: outputs within 3.9 um; DEF equal to ``cistus48-8``
     - +35.8
     - 0.0
     - +7.7
     - --
     - 0
     - --
   * - cistus48-8
     - f366098
     - GDS, the layout of release 1.3 (tag ``v1.3``)
     - +35.8
     - 0.0
     - +7.7
     - --
     - 0
     - --
   * - ir48-2
     - f366098
     - power and IR checks on ``cistus48-8``: VSS 2.17%, VDD 1.98%
     - --
     - --
     - --
     - --
     - --
     - --
   * - signoff48-4
     - 9bd4e5e
     - whole sign-off of ``cistus48-8`` from a clean checkout with ``--record``, ``SIGNOFF PASS``, 28 checks
     - +44.8
     - 0.0
     - +4.6
     - as ``cistus48-8``
     - 0
     - 14,467
   * - signoff-10
     - 9bd4e5e
     - ``make signoff``, both levels; killed for memory during ``cistus``'s checks, no verdict
     - --
     - --
     - --
     - --
     - --
     - --
   * - slack48-1
     - 02eaba4
     - slack check alone on ``cistus48-6`` rebuilt, for the ports' slack
     - +29.2
     - 0.0
     - +5.5
     - --
     - --
     - --
   * - signoff-11
     - 5a3d21f
     - ``make signoff`` of both levels with ``--release`` from a clean checkout of the release commit: ``SIGNOFF PASS`` on both (30 and 29 checks)
     - +44.8
     - 0.0
     - +4.6
     - as ``cistus48-8``
     - 0
     - 14,467
   * - checks-4
     - 571e21a
     - stage-balance report over all nine lane stages on the placed and final databases of releases 1.2 and 1.3 (layouts unchanged)
     - --
     - --
     - --
     - --
     - --
     - --
