Hand-off 3: the shift re-timing and the clock gates' arc
========================================================

Run handoff_2 (record scan_signoff_1) re-timed the scan ECO's hand-off views with
``make handoff-retime``. Func equalled sign-off (run signoff_scan_2) at SS, TT and FF,
but shift at FF timed 9,195 endpoints against 9,205 at SS and TT, and gave no path to
``scan_out``. This run looked for the cause, on the same hand-off folder (the rebuild
of release 1.0 moved to commit 3550dd5, sign-off verdicts PASS for both levels).

Cause
-----

The ten endpoints that FF lacked were ``in_ready``, ``out_valid``, ``scan_out[0:3]`` and
``u_tile0/scan_in[0:3]``. Sign-off's effective SDC, which the hand-off copies, gives
each port's delay a reference pin, a register's clock pin that it chooses per corner:
at SS ``u_central_file.port_data[1][23]$_DFFE_PP_/CLK``, at FF
``u_central_file.gen_entry[5].word[6]$_DFF_P_/CLK``. OpenSTA gave the second pin a
falling clock arrival and no rising one, at SS as at FF, so every port referred to it
at FF was unconstrained. Counted over the whole top at SS in shift, 3,983 of the 6,675
register clock pins had no rising arrival: the registers behind the 135 clock gates.

The kit's clock gate (``ICGx*``) puts ``when : "(ENA) + (!ENA * SE)"`` on the timing
arc from ``CLK`` to ``GCLK`` (one arc a cell, ten cells in each SEQ library). With
``scan_en`` held at 1, OpenSTA passes no rising edge through that arc. In func mode,
with ``scan_en`` at 0 and ``ENA`` free, the edge passes, which is why func agreed.
The shift figures of run handoff_2 therefore left out every register behind a gate:
9,205 endpoints were timed where 18,360 are.

Change
------

``scripts/handoff_retime.tcl`` reads the SEQ libraries from run-time copies in
``build/handoff_retime/liberty`` in which that one condition is taken off each clock
gate's timing arc; the power groups keep theirs. It stops unless each library has as
many conditioned arcs as clock-gate cells. A new check stops the run when any
edge-triggered register's clock pin (tiles and SRAMs included) lacks a rising or a
falling arrival. ``make handoff-retime-self-test`` reads the kit's files unchanged
(``RETIME_STOCK_ICG=1``) in shift at SS, and passes only if the clock check stops the
script; ``make handoff-retime`` runs it after the six re-timings.

Results
-------

``make handoff-retime`` from the working copy of this change, on the same hand-off
folder, 4 min 53 s::

    retime: all 6675 register clock pins see both clock edges
    retime func  SS  setup worst   22.4 ps  hold worst  23.6 ps  (19954 endpoints timed for setup)
    retime func  TT  setup worst  169.0 ps  hold worst  12.4 ps  (19954 endpoints timed for setup)
    retime func  FF  setup worst  228.9 ps  hold worst   2.4 ps  (19954 endpoints timed for setup)
    retime shift SS  setup worst 1128.2 ps  hold worst  23.6 ps  (18360 endpoints timed for setup)
    retime shift TT  setup worst 1104.7 ps  hold worst  12.4 ps  (18360 endpoints timed for setup)
    retime shift FF  setup worst 1091.1 ps  hold worst   2.4 ps  (18360 endpoints timed for setup)
    handoff-retime self-test: caught, 3983 of 6675 register clock pins without a clock
    edge in shift at SS with the kit's clock-gate arcs

(Lines shortened: TNS was 0.0 ps on 0 endpoints in every line.) All twelve worst
slacks equal those of run signoff_scan_2's report to the 0.1 ps: shift setup
1.128184, 1.104742 and 1.091059 ns, shift hold 0.023632, 0.012438 and 0.002442 ns.
Func is unchanged by the copies. Release 1.0's views (``make handoff-base``) were not
re-timed again.

The earlier text of the integration notes put the shift difference down to ``scan_en``
at 1 turning off the scan flops' D-pin checks in OpenSTA; that was not the cause, and
section Timing models now says what is.
