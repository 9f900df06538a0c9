route-2
=======

The first complete route, with the roots upright and the memories' clock pins
taken off the tree before it was built and hung on it afterwards, each through
a chain of one to six buffers that brought it to the registers' median
arrival at placement. Working tree on ``b79d9a8``; placement, tree and routing
in 5.5 minutes on 8 threads.

Results
-------

=====================================  =====================
item                                   value
=====================================  =====================
router violations                      0
global route overflow                  92 gcell edges by one track, all with free tracks
setup WNS at global route (estimate)   -60.4 ps
setup WNS, placement estimate          -8.6 ps
tree latency at placement              347 to 384 ps, 37 ps skew
=====================================  =====================

The worst path ran into the Z root's address pins::

    clkbuf_leaf_6_clock_trunk_3/Y (BUFx24)                         906.84
    clock_memory_u_z_engine_u_root_store_u_macro_buffer_5/Y (BUFx4f) 945.98
    ...
    clock_memory_u_z_engine_u_root_store_u_macro_buffer_1/Y (BUFx4f) 1038.24
    u_z_engine.u_root_store.u_macro/clk                            1040.52
    slack (VIOLATED)                                                 -8.58

Diagnosis
---------

The hand-made chains had been sized on estimates made before legalization.
After it, the Z root's clock came 80 ps ahead of the register that launched
its address, and its last buffer drove 25 fF with 82 ps of slew. A trial of
the tree builder with the memory pins left on the clock net put all 14 memory
pins between 352 and 374 ps, inside the registers' 350 to 385 ps.

Fix
---

The memories stay on the clock net and the tree builder balances them with
the registers. The leaves aim at 45 ps of slew at the slow corner, which took
the placement estimate of the latency from 351 to 385 ps down to 341 to 377 ps.
