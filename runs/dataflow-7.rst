dataflow-7
==========

The layout of release 1.2: ``dataflow-5`` with the correction port held at
its pins. Commit ``5c485ce``, ``make release-1.2`` on 8 threads, 3 minutes
from the floorplan to GDS. The final DEF has the SHA-256 ``9ea806da...d955``.

.. image:: dataflow-7.png
   :width: 100%

The figure is the final layout, cells and macros with the M9 supply straps.

Changes against ``dataflow-5``
------------------------------

* During global placement a third region holds the correction buffer, the
  logic that feeds it and the correction port's own cells in the strip under
  the Z column, at the port's pins (``flow/regions_dataflow.tcl``). Its 128
  output registers moved from about (175, 15) um to (260, 12) um.
* The layout's constraints bound every output's edge at 60 ps
  (``flow/flow_dataflow.sdc``). Sign-off's constraints are unchanged.
* The ECO stage repairs the limits once more after its delay cells, and hold
  once more after that: a delay cell had left its load at 321.6 ps against
  the 320 ps slew limit, and the repair of that took hold to -1.0 ps.

With the correction region alone (no edge bound) the layout reached only
+0.7 ps after the ECO stage, on the partial-sum buffer's stores, and with the
edge bound alone +26.1 ps, with the correction buffer still west of the
roots. Four ``cor_data`` outputs and ``cor_ready`` still have their port
buffer more than 20 um from the pin. Moving every port's cell to its pin
before legalization took hold at FF to -40.9 ps after routing and left one
lane end at -0.4 ps after the ECO stage, so it was dropped.

Figures
-------

Timing at SS is setup with 5% derates and 21 ps uncertainty, and hold at FF
with 10 ps, on each layout's extraction. ``eco-2`` is release 1.1, whose hold
cells are those of ``route-8``.

======================================  ======================  ======================
figure                                  ``eco-2`` (1.1)         ``dataflow-7`` (1.2)
======================================  ======================  ======================
setup WNS at SS, flow / sign-off        +15.7 / +25.4 ps        +31.7 / +37.2 ps
hold WNS at FF, flow / sign-off         +8.2 / +7.6 ps          +3.9 / +2.5 ps
hold cells                              6,517                   1,222
their area                              535.6 um2               88.9 um2
ending at memory inputs                 798                     347
ending at lane register inputs          2,851                   314
ending at other register inputs         1,020                   80
ending at scan inputs                   588                     101
ending in logic, at clock gates         1,260                   380
on paths under 50 ps of setup at SS     178                     1
placed cells                            109,018                 108,087
routed cells                            118,133                 112,845
standard-cell area                      18,965.2 um2            18,453.5 um2
clock buffers and inverters             1,568                   1,509
insertion delay, skew (SS, nominal)     315.8, 40.9 ps          332.5, 51.0 ps
register median arrival (SS, FF)        295.7, 199.4 ps         303.1, 205.2 ps
stage balance, final database           75.8 ps                 88.0 ps
SLVT share of routed cells              10.4%                   14.3%
clone fanout                            24                      24
wire length, global / detailed route    1,198.1 / 961.4 mm      1,174.7 / 944.6 mm
overflowed edges into detailed routing  0                       7 (one track each)
router violations                       0                       0
pre-decoder, X, Z registers in regions  62.6, 24.1, 91.6%       99.3, 99.6, 99.9%
======================================  ======================  ======================

The sign-off figures of 1.2 are from ``signoff run --only slack,electrical``
on this layout, and those of the whole sign-off are in ``signoff-8``.

Each memory's clock pin against the median of the register clock pins, at SS
with nominal delays (``make clock-tree``):

===================================  =============  =============
memory                               ``eco-2``      1.2
===================================  =============  =============
X hand-off (read, write)             -16.8 ps       -11.3 ps
Z hand-off (read, write)             -5.5 ps        -13.8, -17.3 ps
X history                            +4.7 ps        -15.6 ps
Z history                            +5.4 ps        -15.8 ps
layer-1 activations                  +8.2 ps        -7.4 ps
layer-2 activations                  -12.8 ps       -8.8 ps
weights, bank 0                      +14.0 ps       -18.6 ps
weights, bank 1                      +12.4 ps       +9.7 ps
X edge store                         -13.7 ps       -9.6 ps
X root                               -5.6 ps        -12.9 ps
Z edge store                         -7.6 ps        -16.5 ps
Z root                               -9.1 ps        -18.5 ps
===================================  =============  =============

The five worst paths (``make worst-paths``, mode ``func``)::

    setup at SS                                                     1.1       1.2
    X state[2] to X edge store ce_in                                15.7
    X state[2] to X root wd_in[9]                                   16.9
    site 2 lane 0 mul1_carry[1] to mul2_sign_copy                   19.2
    X state[2] to X root wd_in[28]                                  19.6
    site 2 lane 0 mul1_carry[1] to mul2_product[15]                 20.0
    site 2 op_step[1] to site 3 op_digits[4][3]                               31.7
    site 2 op_step[1] to site 3 op_digits[7][3]                               32.1
    site 2 op_step[1] to site 3 op_digits[5][3]                               32.1
    site 8 op_step[3] to site 9 op_digits[1][3]                               34.1
    site 2 op_step[1] to site 3 op_digits[5][0]                               34.8
    X state[0] to X edge store ce_in                                          123.5

    hold at FF                                                      1.1       1.2
    requantize flips_x[71] to flips_x[79] SI                        8.2
    weights biases[377] to biases[380] SI                           8.2
    correction head_data[72] to head_data[61] SI                    8.4
    correction head_data[121] to head_data[69] SI                   8.5
    correction head_data[12] to head_data[43] SI                    8.6
    syn_data[116] to skid head_data[116]                                      3.9
    syn_data[111] to skid head_data[111]                                      4.0
    syn_data[46] to skid head_data[46]                                        4.1
    syn_data[11] to skid head_data[11]                                        4.2
    syn_valid to skid control gate enable                                     4.3

The worst setup paths of 1.2 are the operand shift from one lane site to the
next, whose step register fans out to every site's digits. The X edge store's
enable, the worst path of 1.1, has 123.5 ps. The worst hold ends are the
syndrome inputs, whose hold budget counts from the mean register arrival.

What is open
------------

* The engines' state and address registers lie farther than 50 um from their
  memories' address pins (floorplan note, section Unit regions;
  ``signoff/pending``, ``region_distances``).
* One hold cell lies on a path with under 50 ps of setup slack
  (``hold_cells_setup``).
* Seven gcell edges were one track over after global routing. Detailed
  routing closed them with no violation.
* Hold at FF is 2.5 ps in sign-off, against 7.6 ps in 1.1, since the repair no
  longer pads ends that meet its margin.
* Several ports' slacks move by more than 10 ps against 1.1 (integration
  note, section Release 1.2).
