rebuild-1
=========

Release 1.0 rebuilt from committed files: ``make release-1.0`` in the main
checkout at commit ``e247577`` with an empty build folder, on 8 layout threads
and 4 synthesis threads. The flow ran from synthesis through the post-route
ECO to GDS in 2 minutes 42 seconds, and the target compares the final DEF with
the checksum of ``route-8``::

    release 1.0: final DEF 8007f035a021a1cb33a725a2aa86bc4f1fc7801c44ba1a309e37053b2fd869cc, equal to route-8

The same checksum came out of ``make signoff`` on a clean checkout of
``e247577``, whose sign-off ended in SIGNOFF PASS with 29 checks and the
figures of ``signoff-5``. After the post-route ECO script started to list the
nets it routes again (commit ``e2aa32e``), the rebuild gave the same
checksum again. The GDS carries time stamps and is not compared.

This database is the start of the functional ECO of release 1.1 (``eco-2``).

Worst paths
-----------

``make worst-paths RELEASE=1.0`` reads the final database with the flow's
extraction, one corner a session, in the mode ``func``. Cell names of site
``N`` are shortened to ``sN.`` (``u_predecoder.u_lanes.g_site[N].u_site.``).

Setup at SS::

    1  +19.1 ps  s2.g_lane[0].u_lane.mul1_carry[1] -> s2.g_lane[0].u_lane.mul2_sign_copy
               launch 301.8 ps through s2.u_mul1_gate, capture 266.0 ps through s2.u_mul2_gate, crpr 16.1 ps
               data 638.1 ps in 20 cells: the flop 80.6, FAx1 61.5, OA33x2 47.9; hold17732, hold17733, hold24545 85.5 ps
    2  +20.0 ps  s2.g_lane[0].u_lane.mul1_carry[1] -> s2.g_lane[0].u_lane.mul2_product[15]
               same clocks; hold17734, hold17735, hold24544 84.8 ps
    3  +23.3 ps  u_z_engine.entry_b[0] -> u_z_engine.u_root_store.u_macro/wd_in[9]
               launch 302.3 ps through u_z_engine.u_core_gate, capture 260.3 ps, memory setup 50.0 ps
    4  +23.6 ps  s4.g_lane[5].u_lane.mul1_sum[1] -> s4.g_lane[5].u_lane.mul2_product[15]
               launch 301.4 ps through s4.u_mul1_gate, capture 263.0 ps through s4.u_mul2_gate
    5  +24.0 ps  u_window_sequencer.g_port[0].column_hot[10] -> u_window.port_data[0][53]
               the flop 122.5, OR2x2 73.5, rebuffer1710 64.7; three buffers 140.0 ps

Hold at FF, every one a scan link of one cell::

    1  +8.2 ps  u_requantize.flips_x[71] -> flips_x[79]/SI       launch 188.1, capture 223.3 ps, crpr 29.7 ps
    2  +8.2 ps  u_weights.biases[377] -> biases[380]/SI           launch 178.3, capture 208.2 ps
    3  +8.4 ps  u_correction.u_buffer.head_data[72] -> head_data[61]/SI
    4  +8.5 ps  u_correction.u_buffer.head_data[121] -> head_data[69]/SI
    5  +8.6 ps  u_correction.u_buffer.head_data[12] -> head_data[43]/SI

Sign-off reads the same layout 7.4 ps better at SS (+26.5 ps in
``signoff-5``) and 0.3 ps worse at FF (+7.9 ps). Its path reports were not
kept, so we do not know whether its worst setup path is the one above.

Lead for a later job: hold buffers on a setup path
--------------------------------------------------

The worst setup path ends in three hold buffers that cost it 85.5 ps at SS
(33.0, 30.0 and 22.4 ps). hold17732 and hold17733 were put in by the repair
after the clock tree, and hold24545 by the repair after global routing; the
post-route ECO only sized hold17732 down from BUFx4 to BUFx2. They sit
between the adder cell ``_172917_`` and ``mul2_sign_copy/D``, so every one of
the 30 start registers of that pin pays for them.

The capture clock reads 35.8 ps earlier than the launch clock, but the
branches are not the cause. Early against early the ``u_mul2_gate`` branch is
9.1 ps later than the ``u_mul1_gate`` branch (266.0 against 256.9 ps), and
late against late 8.7 ps later. The gap is the 44.9 ps between the early and
late arrival at the launch pin (5% derates on about 300 ps of tree) less
those 9 ps, and path pessimism removal gives back 16.1 ps, so the clocks cost
this setup path 19.7 ps.

The short path that needed the buffers runs from ``mul1_sum[15]`` through the
sum output of the same full adder::

    mul1_sum[15]/QN  clock to output 35.0 ps, launch 170.1 ps (early, u_mul1_gate)
    _172917_/SN      11.1 ps, 216.2 ps
    hold17732, hold17733, hold24545  35.7 ps, D at 251.9 ps
    capture 216.9 ps (late, u_mul2_gate), crpr 10.6 ps, uncertainty 10 ps, hold 6.6 ps: required 223.0 ps
    slack +29.0 ps

With the buffers' delays set to zero in a session of its own (loads
unchanged), the two ends read:

===========================  ============  ============
buffers taken out            hold at FF    setup at SS
===========================  ============  ============
none                         +29.0 ps      +19.1 ps
hold24545                    +18.8 ps      +41.6 ps
hold17733 and hold24545      +5.2 ps       +71.1 ps
all three                    -6.7 ps       +102.6 ps
===========================  ============  ============

One buffer is spent for nothing (hold stays +18.8 ps without hold24545) and
two of the three are needed only because the mul2 branch is the later one by
9 ps at FF. A hold fix on the ``mul1_sum[15]`` branch of the adder's input,
or a later mul1 branch, would give this path back 50 to 80 ps. The placement
is frozen for release 1.1, so this is left for a later area and margin job.
