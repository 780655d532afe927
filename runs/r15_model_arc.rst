The SS model's apb_pready arc
=============================

``make check-models`` holds each hand-off timing model to the routed level
that it stands for. In run F, and again in the ``make signoff`` of a clean
checkout of commit 13068f9, the top's SS model missed one constraint of 148:
``apb_pready``'s early clock-to-output on a falling edge reads 717.24 ps
from the model and 743.57 ps from the routed top, 26.33 ps pessimistic
against the check's bound of 25 ps. The rising edge of the same arc reads
7.94 ps pessimistic, and the late arcs are within 6.2 ps. This record traces
the difference. It was read on the layout of release 1.0 (final DEF sha256
2bc7a3ca...) with the views of ``views/`` and the hand-off SPEF. No layout
or view was changed.

The arc and its table entry
---------------------------

The model gives ``apb_pready`` two ``rising_edge`` groups on ``apb_clk``,
the early one first. Its ``cell_fall`` table (template 43: clock transition
0, 80, 160 and 315.8 ps, load 0.14, 5.76, 46.08 and 92.16 fF) is read at the
check's clock transition of 28.99 ps and the port load of 4.14 fF, between
the entries 721.88 and 738.84 ps (0 ps) and 750.38 and 767.34 ps (80 ps).
That gives 744.28 ps. Both sides of the check apply the constraints' early
derate of 0.95, so the model side reads 10.18 + 0.95 x 744.28 = 717.24 ps.

The routed top's early path is::

    u_rst_apb_sync.second_stage (DFFASRHQNx1) CLK at 483.32 ps
    -> QN -> _10197_ (INVx1)
    -> _10198_ B2 (OA222x2, SL)   16.62 fF, slew 75.64 ps, 47.83 ps
    -> load_slew109892 (BUFx5)                slew 39.88 ps, 65.08 ps
    -> output121769 (BUFx2) -> apb_pready     743.57 ps

``_10198_`` is the register reset's bypass multiplexer, as synthesis mapped
it. Its inputs B2 and C2 are on one net (``_06927_``, the inverted second
stage), so they switch together.

What each side reads
--------------------

The model was written by the router's timer (``flow/handoff/timing_model.tcl``),
and the check times the routed top in OpenSTA. Both were run again on the
same netlist, parasitics, constraints and clock transition, with no driving
cell on the clock port, and each timer's delay calculation was printed for
``_10198_`` B2 to Y, falling:

.. list-table::
   :header-rows: 1

   * - reading at ``_10198_``
     - model writer's timer
     - OpenSTA
   * - table delay, slew (load 13.2 fF effective)
     - 51.44, 55.55 ps
     - 51.40, 55.47 ps
   * - inputs that switch together
     - delay -18.52 ps, slew -30.77 ps
     - not modelled
   * - early arrival at ``apb_pready``
     - 707.93 ps
     - 734.41 ps

The two timers agree on every other stage to within 1 ps, on the clock
arrival at the register (474.1 ps from the port against 472.0 ps) and on the
load. With the derates removed on both sides the difference stays at
27.7 ps, so the derate is not its cause. The model writer's own timing of
the path, 707.93 ps, matches the model's arc as the check reads it (707.06 ps
from the clock pin) to 0.9 ps. The difference is therefore the writer's
treatment of two inputs on one net switching together, which speeds the
OA222's falling output and, through its slew, the BUFx5 after it. OpenSTA,
which the check uses, does not model it.

Outcome
-------

The cause lies in the model writer, not in the project's scripts or
settings: the writer is given one corner, the constraints without port
drivers and the routed extraction, and its timing of the path equals the
model. The difference makes the model earlier than the layout on an early
arc, which is the safe side for the receiver's hold. The check's bounds
stay as they are, so the row ``check_models`` of ``signoff/pending`` stays
open, now with this cause. Probe scripts outside the project printed the
figures above; they are not part of ``make``.
