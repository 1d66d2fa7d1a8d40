Run rtl-1: registers that synthesis changed despite keep
========================================================

Run signoff-3 failed sign-off's ``rtl`` check (final netlist against the
RTL) while ``equiv`` and ``gatesim`` passed. We ran the check alone
(``signoff run --only rtl``) on floorplan databases, which hold the same
netlist as the final layout less scan, first of the flow at commit d596c71
and then of four synthesis variants. Each run took 4 to 18 minutes.

The first run repeated the miss::

    fail outputs: 10 of 345 outputs differ from the RTL: fb_harq[0], fb_harq[1], fb_harq[2], fb_harq[3], fb_tx[0] and 5 more
    fail registers: 4422 of 19491 registers' next states differ from the RTL: fb_harq, fb_tx, fb_ue, dec0_tready, dec1_tready and 4417 more
    note: 62 registers of the RTL have no partner: u_regs.request_mask[62], ...
    note: 79 registers of the final netlist have no partner: _171630_, ...

Cause
-----

Three synthesis steps changed the register set, although every flop carried
``keep``:

- ``memory_dff`` merged the read-address register of each flop memory into
  its read port, and ``memory_map`` then built an unnamed copy of the read
  pointer. There were 44 such flops, each with the same D net as the named
  pointer (``u_report.queue_read[0]`` and ``_171671_`` both take
  ``_023785_``). The feedback queue's copy drives ``fb_ue``, ``fb_harq`` and
  ``fb_tx``, so the netlist read the queue through a register that the RTL
  does not have.
- ``wreduce`` joined the top bits of a register whose inputs are equal:
  ``request_mask[25..31]`` and ``[57..63]``, which copy byte strobes, and the
  same bits of ``grant_write_mask``.
- ``opt_dff`` replaced five registers without a reset whose next state is
  always 1 by ties: bit 0 of ``end_keep_q`` in each ingress port and bit 254
  of the grant loader's write data.

Fix
---

Synthesis now maps memories word by word before anything else
(``memory -nordff -nowiden``, since widening renamed the grant loader's
``divide_slot`` words) and splits flops into single bits before ``wreduce``
runs. The two constant registers are no longer stored in the RTL: bit 0 of a
last beat's keep is always set, and the top two bits of a merged context are
constants. Both changes leave the function as it was, except that the bits
now read their constant before the first load where they read X. The bench
passes (10 of 10).

=============================== ====== ======= ========= ============ ======
Synthesis                       Result Outputs Registers Macro inputs Flops
=============================== ====== ======= ========= ============ ======
flow of d596c71                 fail   10      4,422     1,103        19,520
read ports only, with RTL fix   fail   0       85        0            19,506
final synthesis, RTL unchanged  fail   0       96        1            19,521
final fix (commit dc2551d)      pass   0       0         0            19,497
=============================== ====== ======= ========= ============ ======

The columns give the count of items that differ. The second row had no
read registers and single-bit flops but still widened memory words, and the
widened ``divide_slot`` words found no partner. With the final fix the
check reads::

    PASS  rtl          6 of 6 items passed, 233 s

Synthesis then gives 96,379 standard cells (96,864 before) and 13,957 um2 of
cell area. This run is on the floorplan database only. The check on the
final layout is part of the next full sign-off run.
