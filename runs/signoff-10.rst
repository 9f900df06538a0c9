signoff-10
==========

A first ``make signoff SIGNOFF_JOBS=6`` (both levels) from a clean checkout of
``9bd4e5e`` with empty build and home folders. It rebuilt releases 1.0, 1.1
and 1.2 to the final DEFs of ``route-8``, ``eco-2`` and ``dataflow-7``, and
had passed lock, placement, size, structure, design, grid, crossings and
frozen of ``cistus`` when the kernel killed the sign-off command (out of
memory, 13.7 GB resident) while a CI run and ``signoff48-4`` shared the
machine. No verdict; the run was stopped there and made again, with the release bars,
as ``signoff-11``.
