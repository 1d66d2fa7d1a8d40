Run ingress-1: sustained ingress rates
======================================

The plan's Ingress rate table used to give the averages of the bench run
``ingress``, whose windows hold 12 to 48 blocks and start port 1 in the same
cycle as port 0. Those averages sit above what a port sustains, because the
first blocks of a burst are taken faster, and they said nothing of port 1's
start or of four ports. This run measured the sustained rates that the plan,
the README and ``signoff/pending`` now give.

What was run
------------

The bench (Verilator) on the RTL of commit 280beee, unchanged at 7c895ed,
with case files made by the reference model's scenario code outside the
repository's case set. The conditions are those of the bench's ingress run:
the egress keeps up, the fabric, descriptor and feedback ports are always
ready, every TB's context is out of the tracker, one COMMIT grants every TB
of a window, and the first beat is offered once the loader has finished. A
copy of the bench printed, for every block's last beat, the port's beats
taken and cycles offered since the window began. Neither that print nor the
scenario code is in the repository, so this record is the account of the
run.

============== ========================================== =====================
Set            Blocks a port                              Start of the ports
============== ========================================== =====================
alone          125 one-block TBs, or one TB of 100 blocks port 0 only
beside         60 one-block TBs, or one TB of 40 blocks   port 1 from 136
                                                          cycles before to 136
                                                          after port 0 (1,053
                                                          and 1,056 bytes), 34
                                                          (240), 35 (241), 80
                                                          (64 and 8), every
                                                          cycle
four, short    30 one-block TBs of 64 or 8 bytes          same cycle, and 324
                                                          random sets within
                                                          40 cycles
four, long     32 one-block TBs, or one TB of 152 blocks  same cycle, and 23
                                                          random sets within
                                                          one block time
============== ========================================== =====================

The sustained rate is the rate over one repeat of the pattern of block
times, found from the end of the first third of each burst for as long as
every port still streams. With four ports and one TB of long blocks no
pattern repeats exactly, and the rate is taken from the 50th block on. The
lowest rate of any prefix of a burst was also taken, since a burst of that
length would give it.

Results
-------

=============================== ============ ============== ===============
Blocks offered                  Alone        Beside, lowest Four, slowest
=============================== ============ ============== ===============
1,056 bytes, one TB             132 in 134   132 in 134     0.494
241 bytes, one TB               31 in 33     31 in 33       0.492
one-block TBs of 1,053 bytes    132 in 134   132 in 134     0.491 to 0.538
one-block TBs of 240 bytes      30 in 32     30 in 32       0.486 to 0.516
one-block TBs of 64 bytes       8 in 13      40 in 72       0
one-block TBs of 8 bytes        1 in 13      5 in 66        0
=============================== ============ ============== ===============

The first two columns give the beats taken in the cycles of one repeat, and
the third a rate in beats a cycle. For the one-block TBs of 1,053 and 240
bytes with four ports, one COMMIT grants at most 32 TBs a port, too few to
settle, and the figures are the range of every port's rate over the second
half of its burst. No prefix of any burst fell below the sustained rate of
its shape, to three places. In the order of the table the lowest were
0.9852, 0.9400, 0.9852, 0.9380, 0.6173 and 0.0787 alone, and 0.9854,
0.9408, 0.9853, 0.9385, 0.5604 and 0.0786 beside port 1.

Causes
------

Alone, a port starts a block only from its idle state, which costs two
cycles a block, and a one-block TB holds the port until its lookup is
answered and its record leaves, 13 cycles for 8 or 64 bytes.

Beside port 1, the 8-byte blocks settle into 13, 13, 13, 13 and 14 cycles at
every start. The 64-byte blocks keep 13 cycles at most starts, but a port 1
that starts 8 or 21 cycles before or after port 0 settles into 13, 14, 15, 15
and 15. Beyond about 40 cycles port 0 has settled before port 1 starts, and
only the start's place within port 0's 13 cycles matters, which the sweep
covers several times over.

With four ports and long blocks, the egress's one write beat a cycle is
shared, and every port settles at the same rate. With one-block TBs of 64 or
8 bytes, one port is shut out. A print in a copy of the tracker showed why.
A miss that reaches the allocator while it is busy is dropped, and the
port's lookup is arbitrated again. With every port starting in the same
cycle on 8-byte TBs, port 2's miss was dropped 170 times while ports 0, 1
and 3 were served 30 times each, one block every 18 cycles, and port 2 took
its remaining 25 blocks only after they had stopped. Every one of the 325
short windows of each size had such a port: it finished at most 5 blocks
(64 bytes) or 7 blocks (8 bytes) while another port finished its 30.

Check of the bench on a bad input
---------------------------------

The bench's ingress entries are now the sustained rates. With the fault of
line 346 of ``rtl/tbr_ingress.v`` (one multiply step for block 0, which
closes a one-block TB a cycle later) applied to a copy, the ingress run
fails three windows::

    ERROR [ingress cycle 15839] ingress rate: port 0, 64 B one-block TBs, 1 port: 0.577 a cycle, below the 0.615 of the plan
    ERROR [ingress cycle 17598] ingress rate: port 0, 8 B one-block TBs, 1 port: 0.076 a cycle, below the 0.077 of the plan
    ERROR [ingress cycle 39402] ingress rate: port 0, 8 B one-block TBs, 2 ports: 0.075 a cycle, below the 0.076 of the plan

With the old entries four windows failed. The 64-byte window beside port 1
(384 beats in 691 cycles, 0.5557) now passes against 0.556.

Not covered
-----------

Starts of port 1 beyond the sweep rest on the argument above. The four-port
starts were sampled, not swept. Bursts longer than one COMMIT allows were
not run. Three ports streaming were not run.
