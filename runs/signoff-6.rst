Run signoff-6: the FF session with SS beside it, stopped to fix the port budgets' reference
===========================================================================================

``make signoff`` of commit 4694919 in a fresh clone, its build folder again
holding the stages of run signoff-4 up to detailed routing, on twelve
threads. It was stopped during its FF session, and nothing of it went on to
routing.

The SS session repaired as in run signoff-5. The FF session, now with SS and
FF loaded, first read::

    before: setup -77.7 ps, tns -939.9 ps, hold -142.2 ps, tns -33345.0 ps

The SS corner of that session was then timed by hand on the SS session's
database and the session's SPEF, with both corners loaded. Its worst core
path starts at the input ``m_axi_wready``, whose budget counted from a
clock arrival of 532.6 ps, where the registers' mean at SS on the same
wires is 467.1 ps (``mean_clock_arrival core_clk`` with the SDC read after
the SPEF)::

    532.59  532.59   clock network delay (propagated)
    410.00  942.59 v input external delay
    ...
    -26.40   slack (VIOLATED)

The SDC's helper takes as reference the register nearest the mean clock
arrival, measured when the SDC is read. The ECO sessions read the SDC before
the parasitics, so the choice was made on unrouted clock nets, and on routed
wires that register lies 65.5 ps after the mean. Port budgets were
therefore 65 ps too tight for setup and as much too loose for hold in every
ECO session so far, and in the final stage's report. The worst lite-clock
path (-77.7 ps, ``scan_in[0]`` to ``u_regs.request_mask[55]/SI``) is the
two-corner reading of the lite clock that run eco-1 describes, which the FF
session leaves to a session of FF alone.

Change (commit ea1a541): the ECO and final stages read the SPEF, then the
SDC, then the SPEF again, since loads set after the parasitics are timed
only once these are read again.
