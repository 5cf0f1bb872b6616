Runs
====

Every run that decided something is listed here, failed ones too, with a
record of its cause and fix. Slack is at SS for setup and FF for hold, in ps,
from the flow's own reports (placement-estimated parasitics before routing).
Overflow and DRC count are blank where the run stopped before routing. Area is
utilization by the plan's basis (standard cells over the core less macros).

====  =========  =========  ========  =======  =======  =====  ========  =====  ======  ======================================
run   level      commit     stage     WNS      TNS      hold   overflow  DRC    util    record
====  =========  =========  ========  =======  =======  =====  ========  =====  ======  ======================================
1     hpr_slice  aa0fce6    placed    -71      n/a      n/a                     57.6%   `Full adders in the slice`_
2     hpr_slice  592cfe2    placed    +6.5     0        n/a                     59.6%   `Full adders in the slice`_
3     hpr_top    aa0fce6    placed    -463     n/a      n/a                     n/a     `Port buffers of the top`_
4     hpr_top    2788454    placed    +2.5     0        n/a                     n/a     `Port buffers of the top`_
5     hpr_top    54e3e19    placed    -124     n/a      n/a                     17.7%   `Scan outputs across the top`_
6     hpr_slice  6a91af5    placed    -4.2     -18.0    -11.1                   59.5%   `Placement of both levels`_
7     hpr_top    6a91af5    placed    -14.2    -21.7    -8.3                    17.7%   `Placement of both levels`_
8     hpr_slice  6a91af5    clock     -44.1    -1898    +6.1                    64.0%   `Clock gate enables`_
9     hpr_slice  f716f1a    clock     +0.4     0        +6.0                    61.8%   `Clock gate enables`_
====  =========  =========  ========  =======  =======  =====  ========  =====  ======  ======================================

Full adders in the slice
------------------------

The first placement of the slice missed the clock by 71 ps at SS. The worst
paths ran through chains of ``FAx1`` cells that synthesis had chosen for the
ingress carried-word sums and the egress checksum. Each full adder is slow at
SS with its carry output loaded by the next one. The full adder was barred in
synthesis (commit 592cfe2), which then built the sums from faster gates, and
the slice met the clock with 6.5 ps to spare at 59.6%.

Port buffers of the top
-----------------------

The top's first placement missed by 463 ps. Links of slices 2 and 3 to the
south edge, and of slices 0 and 1 to the north edge, cross the other row's
slice, and repair strung up to 24 buffers around the slice's outline because
it saw no room over it. The fix (commit 2788454) puts the port buffers in
before global placement, keeps one ``BUFx12f`` for each crossing link in the
strip at its port, and leaves that wire to the router on M7 over the slice.
Timing-driven placement then sized the port buffers up and overflowed the
strips, so the top is placed by wire length. The top met the clock with 2.5 ps
to spare.

Scan outputs across the top
---------------------------

With the chains stitched, the north slices' ``scan_out`` paths run about
300 um to the south edge, and the top missed by 124 ps. The slice's scan
outputs were sized for a 5 fF load like other ports (commit 54e3e19) and the
chains were stitched out and back from the scan pins, so that both ends of a
chain lie at the pins (commit 44b5675). The top's worst slack went to
-14.2 ps.

Placement of both levels
------------------------

At commit 6a91af5 both levels place within the 5% target (-35 ps). The
slice's worst paths were the egress payload rotation (17 cells) and the
ingress carried-word sum (22 cells). ``signoff run --early`` on both placed
DEFs gave PARTIAL with lock, placement, exceptions, constrained and sdc
passing.

====================  ====================  ====================
figure                hpr_slice             hpr_top
====================  ====================  ====================
cells at synthesis    47,229                16,609
placed cells (taps)   59,931 (6,658)        48,107 (9,238)
die                   157.25 x 181.44 um    451.01 x 380.16 um
LVT / RVT / SLVT      21.0 / 75.3 / 3.7%    30.0 / 52.6 / 17.4%
====================  ====================  ====================

Clock gate enables
------------------

The slice's first clock tree missed setup by 44 ps (TNS -1898 ps). The worst
endpoints were the enables of the egress clock gates, reached from
``buf_rx_valid`` and ``port_tx_ready`` through up to five cells. A clock
gate's own clock arrives about 135 ps before its flops' clocks, so its enable
has that much less time than a flop's data. The RTL was changed so that every
gate enable comes from registers with at most a few cells after them: the
links' ready and valid now select data at the input and output registers
instead of stopping the clocks, the static management inputs are registered
once in the slice, and the two deepest stages were split differently (commits
55634e2 to f716f1a). The same flow then gave +0.4 ps setup and +6.0 ps hold
after the tree. That run was made in a separate build folder and its database
is not the one that the flow's reports show; the next run rebuilds the slice
from this RTL.
