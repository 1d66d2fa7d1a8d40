Run eco-5: slew repair on twice the wire RC, and buffers for slow loads of routed wires
=======================================================================================

Trials of the ECO main session of commit 374a002 on the detailed-route
database of run signoff-9, in a clone whose build folder was a copy of that
run's, with ``make build/eco/lite/tbr.odb THREADS=3``. The machine was shut
down while the endpoint sessions ran, and the clone was lost; what follows
is what the session logs had shown by then.

Wire RC for the whole session (rejected)
----------------------------------------

With twice the platform's wire resistance and capacitance for every
estimate of the session, the setup repair worked on nets that it read as
twice their real load: setup in the session went from -138 ps before
``repair_timing`` to -456 ps after it. The factor therefore applies only to
``repair_design`` and the step below, and the platform's figures come back,
with the SPEF of the routed wires read again, before the setup repair.

Factor for the slew repair only (commit 374a002)
------------------------------------------------

- ``repair_design`` at twice the wire RC buffered 91 nets.
- The step for slow loads of routed wires found 5 nets over the margin
  (256 ps, 80% of the 320 ps limit), all of them clock nets, and put a
  BUFx12 at the centre of each net's slow loads.
- The session changed 428 nets and read setup +11.3 ps and hold -106.5 ps
  in its own reading, worst of SS and FF, before the endpoint sessions.

The endpoint sessions, routing and sign-off of this change are run
signoff-10.

The endpoint step of the same commit puts its cells at the nearest input
of the hold path whose SS room meets the FF need, and skips an endpoint
whose hold path runs through an input already planned for a worse
endpoint, leaving it to the second session's reading. Taking the path's
pins and their properties in one loop over the path ends crashed OpenROAD
(segmentation fault in the property lookup, since each timing query frees
the path ends), so the pins of all paths are taken first and their
properties read afterwards. The clock property of an input port crashes it
as well, so the walk back along a path stops at a port before reading it
(commit a7dbe27); paths launched at ports, such as those of the shift mode
below, had crashed it.

Shift mode (commit a7dbe27)
---------------------------

A shift step reads the scan shift SDC on the first endpoint session's
database and writes the endpoints under the hold margin with the inputs of
their hold paths; the second endpoint session plans them after its own,
with their room in the functional mode. As a test of the two steps only,
they were run on the clock tree database of run signoff-10 with placement
estimates in place of extracted wires: the shift step found 3,681 endpoints
under the margin in 23 s, mostly scan inputs, whose functional room read
about 700 to 800 ps, and register-file and SRAM data inputs with 130 to
650 ps of room on their paths' inputs. That database has had no hold repair,
so the count says nothing about the ECO database, where the functional
sessions have already delayed most of these paths.
