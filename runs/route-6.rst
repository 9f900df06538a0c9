route-6
=======

The layout of ``route-5`` with the scan chains put in order again by clock
leaf after the tree: commit ``5f5be15``, full flow from synthesis to GDS on 8
threads, same RTL, floorplan, placement and grid. The whole sign-off run on
this layout is recorded in ``signoff-3``.

Cause
-----

``route-5`` held 130,878 cells besides fill and taps, against 109,019 placed.
Hold repair in the tree stage had inserted 16,684 buffers at FF, nearly all
on scan inputs, and global route another 2,822. The chains were stitched after global placement, before the
tree existed, so the flop before a scan input often sat on another clock leaf.
A trace of every scan link in ``route-5`` gave::

    pairs same-leaf 7847 (buffers 127) cross-leaf 16299 (buffers 15980) other 16

A link within one leaf sees almost no skew and needs no buffer. A link across
leaves sees the leaves' skew plus 10 ps of uncertainty at FF.

Fix
---

``flow/scan_restitch.tcl`` runs in the tree stage, after the memory clock trim
and before timing repair. It traces each chain from ``scan_in`` to
``scan_out`` through the buffers that placement repair put in, groups the
flops between the chain's first and last by clock net in the order of each
net's first flop, and stitches the chain again. Buffers that fed only scan
inputs (52) are removed. Chain membership and length, both ends and the
synchronizer's order stay as placed::

    scan_restitch: links between clock nets 16299 before, 2571 after; 52 scan-only buffers removed

The first try also moved each chain's last flop. Its QN net reaches
``scan_out`` in some chains through buffers that placement repair shared with
functional loads, so moving that path rewired 75 registers of the X engine.
Sign-off's equivalence check failed on it, and our own equivalence run gave no
proof within its budget. The script now keeps both ends, and the netlist is
proved equal to the RTL.

Results
-------

=====================================  ==================  ==================
item                                   route-5             route-6
=====================================  ==================  ==================
hold buffers in the tree stage         16,684              5,054
hold buffers at global route           2,822               2,127
cells after the tree                   128,209             116,276
cells routed, without fill and taps    130,878             118,431
design area, routed (with macros)      31,762 um2 (69%)    30,768 um2 (66%)
global route overflow                  163 edges           25 edges
router violations                      0                   0
setup WNS, SS, extracted               +10.5 ps            +27.0 ps
hold WNS, FF, extracted                +5.3 ps             +3.8 ps
insertion delay, skew                  357.7 ps, 46.8 ps   351.7 ps, 40.3 ps
flow's total power (final report)      291 mW              281 mW
scan shift, 16 chains                  pass                pass
equivalence to the RTL                 proved              proved
=====================================  ==================  ==================

Setup gained 16.5 ps at SS, with the worst end now a window port's zero flag
and the lane multipliers next to it, and hold at FF lost 1.5 ps but stays met.
The cause of the setup gain was not traced.

Weaknesses
----------

* 2,571 links still cross leaves, and hold repair still adds 7,181
  buffers. Ordering the leaf groups by clock arrival would spare more, at
  the cost of longer scan wires, and was not tried.
