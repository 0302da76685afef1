Hold of the top's timing model at SS
====================================

The check ``make check-views-timing`` (run record checks-views-timing) held
the top's SS model to flat timing of the routed top with every tile, and at
13 of the 241 connected ``kv_`` inputs of the release layout the model asked
10.2 to 16.3 ps more hold than flat timing. Every output and every setup
figure agreed within about 1 ps, and FF passed with a largest gap of 8.1 ps.
The row ``top-model-hold-ss`` in signoff/pending stands for it.

Cause
-----

The views are written in a session of the layout tool. By default its timer
takes the inputs of a gate that carry one signal as switching together.
Synthesis mapped multiplexers, those of the stream input among them, onto
AO32 cells whose A2 and A3 share a net, and 1,108 gates of the routed top
have two inputs on one net (540 of them AO32x1_ASAP7_75t_R). When A2 and A3 fall
together the output falls sooner. Flat timing, the check's probe and
sign-off's timer take each input alone.

The shortest falling path from ``kv_value[106]`` runs through two hold
buffers and two AO32 cells into ``u_centre.u_stream_input.head_value[106]``.
The session that wrote the model, with a 15 ps input slew, times the second
AO32 as follows, first with both inputs switching together and then with
each input alone:

::

   3.792   44.600   57.961  629.948 v _23230_/Y (AO32x1_ASAP7_75t_R)
           44.720    1.312  631.261 v _23231_/A2 (AO32x1_ASAP7_75t_R)
   0.556   11.326   26.286  657.547 v _23231_/Y (AO32x1_ASAP7_75t_R)

   3.792   46.669   57.961  629.948 v _23230_/Y (AO32x1_ASAP7_75t_R)
           46.792    1.312  631.261 v _23231_/A2 (AO32x1_ASAP7_75t_R)
   0.556   12.828   42.354  673.615 v _23231_/Y (AO32x1_ASAP7_75t_R)

The data then reach the register 16.5 ps sooner (202.44 ps from the port
against 218.98 ps). The model's hold table holds exactly what that session
times. At a clock slew of 0 and a data slew of 15 ps its falling entry is
377.61 ps, the register's clock arrival of 571.33 ps plus 8.72 ps of library
hold less the 202.44 ps path. The probe drives the port with a 15.1 ps slew
and looks up 377.57 ps. Flat timing gives 361.32 ps for the same figure. The
rising entry agrees with flat timing within 0.1 ps, because the shortest
rising path ends at ``skid_value[106]`` and passes no such gate.

Neither slew index nor interpolation explains the gap. The probe's clock
slew of 0 lies on the first row of the table, its data slew lies midway
between the 10 ps and 20 ps columns, and the entry at 15 ps equals the
session's figure. Clock reconvergence pessimism is 0 on both sides, since
an input's clock has no path in common with the register's. The derates are
5% on both sides.

Every one of the 13 ports has its shortest path through the A2 pin of such
an AO32. With a 15 ps input slew, the writing session's hold slack at each
port rises by 10.4 to 16.5 ps when its inputs are taken alone, within 0.7 ps
of the gap that each port had.

Fix
---

flow/top/views.tcl sources the tools' hook for the timing views
(``PNR_VIEWS_HOOK``) before it writes the model. The hook has the timer take
each input alone. The SS and FF models were written again with it from the
release layout into build/modelhold/views, and the check's recipe was run on
them with the same flat sessions (build/modelhold/checks/views_timing). The
flat port tables came out identical to the release run's.

.. list-table:: Hold slack at SS, model against flat timing (ps)
   :header-rows: 1

   * - port
     - model before
     - model after
     - flat
     - gap before
     - gap after
   * - ``kv_value[106]``
     - -384.3
     - -367.8
     - -368.0
     - -16.3
     - +0.2
   * - ``kv_value[117]``
     - -398.0
     - -381.8
     - -382.0
     - -16.0
     - +0.2
   * - ``kv_key[8]``
     - -405.4
     - -389.9
     - -390.1
     - -15.3
     - +0.2
   * - ``kv_side[9]``
     - -396.7
     - -381.2
     - -381.4
     - -15.3
     - +0.2
   * - ``kv_value[98]``
     - -353.0
     - -342.2
     - -342.4
     - -10.6
     - +0.2

::

   before  MISS kv_ in     hold     -422.4    -422.4     -16.3  kv_value[106] (16 untimed in both)
           model against flat timing at ss, within 10 ps: 1 misses
   after   kv_ in     hold     -422.2    -422.4      +0.3  kv_value[55] (16 untimed in both)
           model against flat timing at ss, within 10 ps: pass

.. list-table:: Largest gap of any port, model against flat timing (ps)
   :header-rows: 1

   * - check
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``kv_`` hold
     - -16.3
     - +0.3
     - -8.1
     - +0.1
   * - ``res_ready`` hold
     - -4.1
     - +0.7
     - -0.2
     - +0.5
   * - ``kv_`` setup
     - -0.8
     - -0.4
     - -0.4
     - -0.2
   * - any port, setup or hold
     - -16.3
     - -3.5 (``scan_en`` setup)
     - -8.1
     - -4.0 (``scan_en`` setup)

The other groups moved by less than 0.1 ps. The ``scan_en`` gaps of 3 to
4 ps were there before and have some other cause, which was not traced.

The tile's views are written in the same way. Written with each input
alone, the tile's SS model changes only in the minimum period of ``clk``
(904.74 ps against 902.48 ps) and in no arc or check of a port, so
flow/tile/views.tcl was left as it is. A new tile view would also change the
keys of every stage of the top.

Not run
-------

The TT model and the top's LEF were not written again, and the views in the
top's own build folder still come from the release run. The layout steps
still time gates with inputs on one net as switching together, so their hold
repair sees these AO32 falls up to 16 ps sooner than sign-off does. What
that costs in hold buffers was not measured. The views step stops with an
error when no hook for the views is given. That was seen once, with
``PNR_VIEWS_HOOK`` unset (build/modelhold/nohook/views_ss.log).
