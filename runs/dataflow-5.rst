dataflow-5
==========

The first candidate layout of release 1.2: the synthesis of the 1.1 RTL,
placed and routed again on plan C (``dataflow-3``), with the pins of the 1.1
final DEF. Commit ``62aade4``, ``make release-1.2`` on 8 threads, 3 minutes
from the floorplan to GDS; the final DEF (SHA-256 ``2c2c3d82...634e``) was
the same from three builds. Its view checks showed the correction buffer west
of the roots, 62 port buffers more than 20 um from their pins and edges of up
to 232 ps at the ``cor_data`` pins, so ``dataflow-7`` replaced it.

.. image:: dataflow-5.png
   :width: 100%

The figure is the final layout, cells and macros with the M9 supply straps.

Changes against ``dataflow-4``
------------------------------

* The engine regions guide global placement alone and are dropped before
  legalization (``flow/regions_release.tcl``).
* In the ECO stage, the ends that hold repair leaves under its 5 ps margin get
  delay cells on their short path's own first net
  (``flow/hold_branch.tcl``). Nine were placed, one of them under the second
  setup margin of 25 ps, where the first (50 ps) left two lane ends under
  the margin.

A 17 um band, which keeps the rows beside the columns that a 16 um band loses
to snapping, reached only +12.4 ps at placement and -4.8 ps after routing,
with one router violation, and was dropped.

Figures
-------

Timing at SS is setup with 5% derates and 21 ps uncertainty, and hold at FF
with 10 ps, on each layout's extraction. ``eco-2`` is release 1.1, whose
hold cells are those of ``route-8``.

======================================  ======================  ======================
figure                                  ``eco-2`` (1.1)         ``dataflow-5``        
======================================  ======================  ======================
setup WNS at SS, flow / sign-off        +15.7 / +25.4 ps        +35.0 / +39.4 ps
hold WNS at FF, flow / sign-off         +8.2 / +7.6 ps          +3.5 / +2.7 ps
hold cells                              6,517                   1,258
their area                              535.6 um2               89.3 um2
ending at memory inputs                 798                     404
ending at lane register inputs          2,851                   268
ending at other register inputs         1,020                   92
ending at scan inputs                   588                     111
ending in logic, at clock gates         1,260                   383
on paths under 50 ps of setup at SS     178                     3
routed cells                            118,133                 112,247
standard-cell area                      18,965.2 um2            18,412.9 um2
clock buffers and inverters             1,568                   1,528
insertion delay, skew (SS, nominal)     315.8, 40.9 ps          321.7, 42.2 ps
register median arrival (SS, FF)        295.7, 199.4 ps         300.8, 206.0 ps
stage balance, final database           75.8 ps                 88.9 ps
SLVT share of routed cells              10.4%                   12.8%
clone fanout                            24                      24
wire length, global / detailed route    1,198.1 / 961.4 mm      1,158.5 / 927.9 mm
overflowed edges into detailed routing  0                       3 (one track each)
router violations                       0                       0
pre-decoder, X, Z registers in regions  62.6, 24.1, 91.6%       99.5, 99.0, 100%
======================================  ======================  ======================

The sign-off figures of this layout are from ``signoff run --only
slack,electrical``.

Each memory's clock pin against the median of the register clock pins, at SS
with nominal delays (``make clock-tree``):

===================================  =============  =============
memory                               ``eco-2``      1.2
===================================  =============  =============
X hand-off (read, write)             -16.8 ps       -16.9 ps
Z hand-off                           -5.5 ps        -12.8 ps
X history                            +4.7 ps        -21.3 ps
Z history                            +5.4 ps        -8.3 ps
layer-1 activations                  +8.2 ps        -17.8 ps
layer-2 activations                  -12.8 ps       -15.0 ps
weights, bank 0                      +14.0 ps       +13.2 ps
weights, bank 1                      +12.4 ps       -18.2 ps
X edge store                         -13.7 ps       -14.1 ps
X root                               -5.6 ps        +14.2 ps
Z edge store                         -7.6 ps        +7.5 ps
Z root                               -9.1 ps        -14.0 ps
===================================  =============  =============

The five worst paths (``make worst-paths``, mode ``func``)::

    setup at SS                                                     1.1       1.2
    X state[2] to X edge store ce_in                                15.7
    X state[2] to X root wd_in[9]                                   16.9
    site 2 lane 0 mul1_carry[1] to mul2_sign_copy                   19.2
    X state[2] to X root wd_in[28]                                  19.6
    site 2 lane 0 mul1_carry[1] to mul2_product[15]                 20.0
    site 3 lane 5 mul1_sum[1] to mul2_sign_copy                               35.0
    site 3 lane 5 mul1_sum[1] to mul2_product[15]                             35.0
    X entry_b[0] to X root wd_in[9]                                           36.4
    site 3 lane 1 mul1_carry[1] to mul2_sign_copy                             43.0
    site 3 lane 1 mul1_carry[1] to mul2_product[15]                           43.0
    X state[0] to X edge store ce_in                                108.1 (1.2)

    hold at FF                                                      1.1       1.2
    requantize flips_x[71] to flips_x[79] SI                        8.2
    weights biases[377] to biases[380] SI                           8.2
    correction head_data[72] to head_data[61] SI                    8.4
    correction head_data[121] to head_data[69] SI                   8.5
    correction head_data[12] to head_data[43] SI                    8.6
    site 3 lane 1 mul1_sum[15] to site 2 lane 1 acc_value[7] SI               3.5
    X word_address[12] to X edge store addr_in[4]                             4.0
    syn_data[53] to skid tail_data[53]                                        4.7
    correction tail_data[19] to head_data[19]                                 4.8
    syn_data[59] to skid head_data[59]                                        4.8

In 1.1 the X edge store's enable was the worst setup path; in 1.2 it has
108.1 ps. The worst setup paths of 1.2 are the lanes' mul1 to mul2 carry
chains, as in 1.0.

Port timing
-----------

Against the views of 1.1 (``scripts/compare_views.py``), the mean register
arrival moved by +5.3 ps at SS and +6.1 ps at FF, but the correction buffer's
128 registers stood at about (175, 15) um, west of the roots, and their
output buffers 120 to 130 um from the pins: ``cor_data[0]`` had a 232 ps edge
at 4 fF and lost 90 ps of setup slack against 1.1. ``dataflow-7`` holds the
correction buffer at the pins and bounds every output's edge.
