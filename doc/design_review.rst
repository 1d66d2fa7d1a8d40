Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second set of cases
came from a later reading of the plan. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the
test or run that covers it. Bench runs are named by their ``+test`` argument.
The protocol models are described in the plan (Model-checked rules).

First review
------------

===== ======== ============================================ ============================================ ======================================
Row   Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ======================================
DR-1  high     A TB of four blocks NACKs while its passed   Write responses are counted per entry. No    tracker pipeline model (ownership),
               blocks still wait in the rings. A new TB     entry is freed by NACK, ACK or eviction      bench ``harq`` and ``entries``
               that takes the entry inherits the old        before that count is zero.
               responses, so its descriptor can precede
               its data.
DR-2  medium   A one-beat TB of a new context waits for     Context store beside the tracker, no shift   bench ``latency`` (one-beat blocks of
               allocation. With a wire stage and an         factor for one-block TBs. Counted from the   new TBs), figure
               eviction it reaches 19 cycles.               edge that takes the last beat to the first   ``feedback_latency_cycles``, which
                                                            edge at which ``fb_valid`` is high, such a   counted the same way
                                                            block alone gets its feedback after 18
                                                            cycles, a hit after 10. Contention is
                                                            outside the bound.
DR-3  medium   Blocks start at PDU + iP and are rarely      The goal is one full write beat a cycle      bench ``workload``, figures
               16-byte aligned, so the payload rate is      while blocks wait. The bench prints the      ``egress_bytes_per_cycle`` and
               below 16 bytes a cycle.                      payload rate beside it. A CRC-only last      ``egress_payload_bytes_per_cycle``
                                                            word is not read.
DR-4  high     A core reset in mid-burst leaves the fabric  ``rst_n`` is the ARESETn of every            bench ``resets``
               or a decoder mid-transfer, so later beats    core-clock interface, and the partners are
               are taken for the wrong burst or tag.        reset with it.
DR-5  high     The grant loader rewrites a context that is  The loader writes back or waits for the      HARQ message model, tracker pipeline
               open in the tracker, and the stale entry     entry, and every lookup waits while it       model, bench ``loader``
               drops the new TB's blocks or overwrites the  runs.
               new grant.
DR-6  high     ``desc_ready`` held low pins ACKed entries   Descriptor-pending bit per context. The      tracker pipeline model, bench
               or loses their descriptors, and feedback     entry frees, and descriptors are read from   ``backpressure``
               stops.                                       the context store. Feedback has its own
                                                            queue.
DR-7  medium   A lite reset alone clears the base address   The core uses its own copies of control      bench ``resets`` (lite reset alone,
               while the core writes PDUs.                  values, taken at commit and cleared only by  PDU addresses checked)
                                                            ``rst_n``.
DR-8  medium   A registered ``lite_phase`` puts             ``lite_phase`` drives the lite gate's        every bench run drives AXI4-Lite on the
               ``lite_clk`` one core cycle late, leaving    enable from the pin, a written exception.    chip's phase, and bench ``entries`` checks
               4 ps for the AXI4-Lite inputs.               A status bit flags a phase that does not     ``phase_error``
                                                            alternate.
DR-9  low      A clock root at the west end was said to     Rejected as stated, since port budgets       run cts-1 (insertion and
               eat the 410 ps output budgets.               count from the mean clock arrival. The root  port-register spread)
                                                            moved to the middle of the north edge to cut
                                                            OCV on the tree.
DR-10 high     With 16 entries all pinned, a port keeps     A port takes no further block until its      tracker pipeline model (deadlock),
               taking blocks of open TBs and nothing is     current block has an entry. At most eight    bench ``entries``
               ever evictable.                              entries (two a port) are pinned by blocks
                                                            in flight.
DR-11 high     M7 straps of 1.0 um are not a legal width,   Straps of 0.544 um at 4.6 um or less per     IR run with M7 feed points only, per
               and 0.544 um every 8 um drops 17.9 mV.       rail. The 2.5% is of 0.70 V at typical.      rail
DR-12 medium   Removing only M8, M9, V7 and V8 leaves V9,   Every layer above M7 is removed with each    the floorplan reads the derived LEF, the
               Pad and six vias that name removed layers.   via and via rule that names one.             GDS layer check
DR-13 none     The CRC fold algebra, the bank schedule,     None.                                        model and bench as planned
               ring capacity and block lengths were worked
               through and hold.
===== ======== ============================================ ============================================ ======================================

Second reading
--------------

===== ======== ============================================ ============================================ ======================================
Row   Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ======================================
SR-1  high     A TB is ACKed and its descriptor waits on    The loader also waits while the context's    bench ``loader``, HARQ message model
               ``desc_ready``. A new grant for the same     descriptor-pending bit is set, so the old
               HARQ process overwrites the context, and     fields are taken before the new grant.
               the descriptor reports the new TB.
SR-2  high     A backlog of two-word blocks puts every      The egress never reads one bank in two       bench ``short`` and ``workload``
               egress read on one bank, so a long block's   consecutive cycles, so every bank has a free
               third write finds its buffer full and a      cycle for writes at least every other cycle
               word is lost.                                and its buffer never fills.
SR-3  high     Rotating the SRAMs by 90 degrees turns       The macros stand upright (R0, MY, R180 or    floorplan check (macro orientation)
               their gates across those of the cells,       MX only), each pair's pins facing across a
               which a FinFET process cannot build.         channel.
SR-4  high     A block of a new transmission arrives while  Every lookup waits while the loader runs,    bench ``loader``, tracker pipeline
               the loader is still walking and hits the     hits included.                               model
               old entry, so it folds into the old TB.
SR-5  medium   A second COMMIT swaps the banks while the    A COMMIT while the loader runs returns       bench ``loader``
               loader still reads the first slot's grants.  SLVERR and does not swap. STATUS shows
                                                            ``loader_busy``.
===== ======== ============================================ ============================================ ======================================

Per-TB PDU base
---------------

The rule that a TB keeps the PDU base of the commit that started it was
reviewed in the same way, against the requirements and the plan, in a first
version with four kept bases and a base slot table beside the report unit.
That table cost about 8% more standard-cell area at synthesis (commit
c381ab7), so the slot moved into the context (bit 254) and the kept bases
became two. The rows give the findings as they
apply to the design now.

===== ======== ============================================ ============================================ ======================================
Row   Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ======================================
PB-1  high     A TB that is NACKed and never retransmitted  A grant that starts a new TB in the context   bench ``bases`` (case C)
               holds its base for good, so after the next   releases the old base. Software commits one
               buffer move every COMMIT with a new BASE is  under the current BASE for each abandoned
               refused.                                     context. The interface says so.
PB-2  medium   The last grant of a commit gives its context The slot is written into the context by the  bench ``bases`` (random BASE changes
               a new slot, and a lookup or the next COMMIT  loader before lookups resume, and the        between commits)
               acts on the old one before a side table      current slot is never taken as free, so no
               catches up.                                  late count can free it.
PB-3  medium   A retransmission grant for a TB whose        None in hardware. The grant gives the        not covered: the scheduler never
               descriptor was taken gives the context the   context its own commit's base. The repeated  sends such a grant, and no bench run
               new base, and the repeated ACK reports a     ACK writes nothing, so only the descriptor   makes one
               second descriptor at an address where no     carries the new base.
               data was written.
PB-4  medium   Held bases that survive a core reset make    ``rst_n`` clears both kept bases and their   bench ``resets`` (core reset with TBs
               every COMMIT with a new BASE refused.        counts, and the walk clears every context.   open, then a commit with a non-zero
                                                            The reset tables say so.                     BASE)
PB-5  medium   An ACK's last write drains and the loader    None needed. An ACKed entry sets its         HARQ message model, bench ``loader``
               applies a new-data grant before the pending  context's pending bit before it frees
               bit is set, so the descriptor reports the    itself, and the loader reads the bit only
               new TB.                                      after the tracker has given up the entry.
PB-6  low      A COMMIT replaces a base between the         The report unit reads the base a cycle after bench ``bases``
               descriptor's context read and its use.       the fields and releases the hold only then.
PB-7  low      Software cannot read the kept bases back to  None. Software knows the bases it committed, bench ``bases`` (case C)
               point BASE at one of them after a refusal.   and there are only two.
===== ======== ============================================ ============================================ ======================================

Protocol models
---------------

===== ======== ============================================ ============================================ ======================================
Row   Severity Failing case                                 Fix                                          Covered by
===== ======== ============================================ ============================================ ======================================
MC-1  medium   A block delivered twice in one transmission  None in hardware. Each block of a            bench ``harq`` (case E, outcome as
               counts twice, so the transmission ends       transmission is delivered once, a rule for   specified)
               early and a CBG whose block never arrived    the decoders in the specification.
               is acknowledged.
MC-2  medium   ``desc_ready`` held low while software       None in hardware. The specification states   bench ``loader`` (case H)
               reuses a context with a pending descriptor   the stall and the rule for the descriptor
               holds the loader and every lookup.           consumer. Entries never wait on it.
MC-3  high     Four ports complete one-block TBs together   The combiner reserves a place for every      bench ``backpressure`` (case I)
               while two feedback places are free, and the  fold in flight plus two.
               queue overflows.
MC-4  medium   A retransmission that leaves out a NACKed    A CBG that a retransmission does not resend  bench ``harq`` (case A)
               CBG reports that CBG as passed.              keeps its failed mark.
===== ======== ============================================ ============================================ ======================================
