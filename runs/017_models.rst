017 Timing models timed again on the block
==========================================

The review of release 1.0 found the Liberty models' output arcs 16 to 36 ps early at SS
against the block's own timing (measured on run 012), which a chip timing against them
would not see. ``checks/model_arcs.tcl`` and ``checks/model_arcs.py`` now compare every
port arc of both models with the block's own timing on the same layout and extraction,
at 80 ps of slew and 5 fF beyond each output's pin capacitance, and
``checks/view_sdc.*`` repeats the comparison of the views' SDC files with
``constraints/`` at every endpoint. Both run in ``make signoff`` (*Project checks*).

Cause
-----

The early outputs did not come from the output wire, which the model carries in full:
for ``if_req_ready`` the block's 750.50 ps include 10.25 ps of wire, and 750.50 / 1.05 is
the model's 714.75 ps. The router writes the clock-to-output arcs without the SDC's
derates. At SS every output's latest arrival in the model was 0.951 to 0.954 of the
block's (1/1.05 is 0.952), and every earliest arrival 1.051 to 1.053 of it (1/0.95), so
the earliest arrivals were 10 to 29 ps late, which is optimistic for hold at the chip.
The check found two more faults: the setup tables counted too little of the data pin's
slew (exact at 0 ps, up to 5.45 ps optimistic at 80 ps on ``op_req_va[39]``), and the
setup arcs of ``rst_n`` and ``ring_rst_n`` took off the capture clock latency that their
``set_max_delay -ignore_clock_latency`` bound ignores (238 ps and 96 ps optimistic at
SS). The hold tables agreed within the model's 0.005 ps rounding.

Fix
---

``flow/views.tcl`` keeps the router's pins, pin loads, indices, transitions and clock
tree paths, and times the block again, in the same one-corner session, at every index
point of every setup, hold and clock-to-output table. Between index points it also times
the middle of each slew interval, the sixteenths of each load interval and the 5 fF
load, moves each table point to the safe side by the largest gap to the interpolated
table in its neighbouring cells, and rounds to the safe side. The reset inputs' setup
arc is the block's share of the 1,111 ps bound. A model session takes about 70 s a
corner, against 25 s. Two SS builds were equal byte for byte.

Results on the release 1.0 layout (run 013)
-------------------------------------------

``make views own-model_arcs own-view_sdc own-model_budget own-lef_stack`` into a
separate views folder:

=====================  ====================================  ==========================================
kind (SS ; FF)         release 1.0 models                    new models, least / largest pessimism
=====================  ====================================  ==========================================
setup, data ports      up to 5.45 ; 5.49 ps optimistic       0.004 / 1.113 ps ; 0.003 / 0.758 ps
setup, reset ports     ``rst_n`` 238.1 ; 155.0,              included above
                       ``ring_rst_n`` 96.3 ; 60.1 optimistic
hold                   within the 0.005 ps rounding          0.030 / 0.211 ps ; 0.022 / 0.146 ps
latest clock-to-out    10.5 to 37.4 ; 5.9 to 20.8 ps early   0.031 / 0.577 ps ; 0.022 / 0.335 ps
earliest clock-to-out  10.1 to 29.0 ; 5.8 to 17.2 ps late    0.002 / 0.694 ps ; 0.001 / 0.315 ps
=====================  ====================================  ==========================================

::

    model_arcs 5128 arcs at 80 ps and 5 fF, 0 failed PASS
    view_sdc func, shift: 0 differences PASS   (func 18,434 setup and 18,424 hold endpoints, shift 18,442 and 18,432)

The old models failed the same check on 3,987 arcs. The bad case of each target failed
as intended: the SS model with the rising clock-to-output tables of ``if_req_ready`` at 0
on ``FAIL ss if_req_ready max rise against clk`` alone, and the written ``func`` SDC with
100 ps of input delay on ``rst_n`` on ``FAIL func setup u_core_reset_sync.stage1$_DFF_P_/D``
alone. Reading both new models in OpenSTA with propagated clocks gave all 5,128 values
within 0.0008 ps of the check's reader. One-off runs of the check at 30, 60 and 120 ps
and at 2, 12 and 30 fF at SS, and at 60 ps and 30 fF at FF, also passed. On release 1.1's
layout the check passed with the same count and a largest pessimism of 1.117 ps
(``make own-model_arcs RUN=eco``).

With the models no longer early, the least port-budget margin is 130.4 ps (``l2_`` at
SS, release 1.1), where the early models gave 150.4 ps.

Not checked
-----------

The generator and the check time the block with the same router and method, so an error
shared by both would pass; the OpenSTA reading above only checks the reader. Output
transitions, clock tree paths and pulse-width arcs are the router's and were not
compared. The make target reads the models at one condition. The SDC comparison runs at
SS with ideal clocks only.
