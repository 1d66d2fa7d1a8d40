Run eco-1: ECO sessions on the routed database of signoff-2
===========================================================

The ECO stage (``flow/eco.tcl``, ``make eco``) was run on the routed
database of run signoff-2, on seven threads. It reads the routed wires
through OpenRCX, one corner a session: at SS it buffers the ports that meet
logic, repairs slew and setup and then hold; at FF it repairs hold; a last
session routes the nets that changed.

A first trial loaded SS and FF in one session. There the lite clock's latency
at FF was read on the slow corner's delays, and the repair chased hold misses
that sign-off does not report::

    Found 1027 endpoints with hold violations.
    final |       0 |       5 |            0 |    +0.5% | -130.296 | -1344.547 | s_axil_rdata[28]$_SDFFCE_PP0P_/D

With one corner a session the figures before repair equal sign-off's at SS,
and the repair closed both corners on the extracted wires:

============================ ================== ==================
Session                      before             after repair
============================ ================== ==================
SS, setup                    -41.5 ps           +0.2 ps
SS, hold                     -14.8 ps           +5.1 ps
FF, hold                     -39.6 ps           +5.0 ps
============================ ================== ==================

The SS session added 770 port buffers and 25 buffers for 31 slew misses,
and resized 20 cells. The FF session added 754 hold buffers. Its hold figure
reads the 1,718 nets that the SS session changed without wires.

Routing the changes did not work. The first attempt routed only the changed
nets and stopped in pin access on a cell that was not touched::

    [ERROR DRT-1231] Pin u_pair3.u_buffer_even.slot_q\[1\]\[76\]$_DFFE_PP_/SE does not have access point

The second gave the new cells a free site on each side and also routed the
nets of every cell beside a changed one (18,252 nets in all). Pin access then
passed, but the router's first iteration reported::

    Completing 30% with 1086617 violations.

and the run was stopped. The cause is not yet known. So the stage is not yet
in the chain from the routed database to the final one, and ``make signoff``
does not run it.
